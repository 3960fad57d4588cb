# Moldingplane-EQS

`eqs` is the TSN egress queue scheduler of an eight-port 25GbE switch chip. It takes
64-bit frame descriptors from the packet buffer on one link, filters them per stream
(256-entry stream table, four stream-gate schedules for cyclic queuing and forwarding),
queues them in eight classes per port, and returns them on eight 32-bit transmit links
in the order that each port's gate control list, its credit-based shapers and strict
priority allow. Dropped descriptors go back on a drop return link. It is one flat level
in ASAP7 at 800 MHz, laid out as an L around a corner of the packet buffer, with ten
SRAMs and three clocks.

![routed layout](runs/img/rel-5_final.png)

The final layout of release 1.0 with its wires. The picture was drawn from rel-5's final
database (runs/img/rel-5_final.png); release 1.0's, drawn by the same script, is byte for
byte the same file. The placed layout of place-4 is runs/img/placed.png.

## Targets and results

Release 1.0 is commit 4ccdd43: `make signoff SIGNOFF_ARGS=--release THREADS=14` in a clean
checkout of it, from an empty build folder, one uninterrupted run through every stage to the
GDS, the views, the whole `signoff run` in both modes at every corner and our own checks
(runs/release-1.0.rst). It ended in **SIGNOFF PASS** with `signoff/pending` empty, and every
own check passed. The figures below are release 1.0's unless a row names another run.

RTL freeze is at commit 22e76c5 (`SHAPED_CLASSES` 2): no RTL file has changed since, and
every figure below comes from that RTL. The runs that led there: full-1 was `make signoff`
in a clean checkout, resumed in its folder after each flow fix (runs/full-1.rst). full-4
was `make signoff` of commit 6c08b7a from an empty build folder, run once without a change
through the whole `signoff run` and our own checks (runs/full-4.rst). r1 and r2 took the
current flow (fences, the flow-built clock tree, SRAMs on the track grid) to the tree stage
and to global route (runs/tree-1.rst). rel-3 (flow of 05feed0) and rel-4 (flow of f3b81ab)
were `make signoff` in clean checkouts through the whole `signoff run` (runs/rel-3.rst,
runs/rel-4.rst). rel-5 was `make signoff SIGNOFF_ARGS=--record` of b170aa5 from an empty
build folder in one uninterrupted run (runs/rel-5.rst); its figures are the record,
`runs/signoff.csv`, that release 1.0's `record` check compares with. rel-6, the same flow
from a clean checkout of 1c81bc2, ended in SIGNOFF PASS in two commands in one folder
(runs/rel-6.rst). Release 1.0 repeated rel-5 and rel-6: every figure that the flow prints,
the committed views byte for byte, and all but the RTL simulation's run time among
sign-off's figures.
runs/README.rst has the table of runs.
The bench, coverage and mutant figures are release 1.0's `signoff run`; CI runs the same checks.
The tree and timing figures rest on the SRAMs' typical-only views (10% derate) and are
estimates to that extent.

| Target (SS, 0.63 V, 100 C; hold also at FF) | Limit | Measured | Run |
|---|---|---|---|
| clk_core period, setup and hold | 1.25 ns; slack not negative | met: sign-off setup +32.1 ps at SS (+199.3 at TT, +289.6 at FF), hold +7.39 ps at FF, both modes; the ECO stages made 3 flavour swaps and put in 1 delay cell and 38 slew buffers. rel-3 missed setup by 25.94 ps (design review C11) | release 1.0, `signoff run` |
| Accepted descriptors per 1,000 cycles | at least 995 | 999 | release 1.0, `signoff run` (bench, workload) |
| Issued descriptors per 1,000 cycles, one port | at least 495 | 500 | release 1.0, `signoff run` (bench, workload) |
| Descriptor in to first beat | at most 10 cycles | 8 | release 1.0, `signoff run` (bench, workload and stop_wake) |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (26 of 30 and 19 of 20 before the tests of 5188903) | release 1.0, `signoff run` (mutants); CI runs the same check |
| Line and branch coverage | 90% from RTL freeze | 99.2% of lines (1,017 of 1,025), 99.2% of branches (512 of 516) | release 1.0, `signoff run` (coverage); CI runs the same check |
| Cells | plan 128,000, ceiling 256,000 | 128,133 at synthesis (111,767 without ABC's buffers), 21,385 flops, 277 clock gates, by unit in doc/plan.rst (Size); sign-off's size check passes | release 1.0, synthesis of the frozen RTL |
| SLVT share of cells | at most 32% | 7.0% of cells (8,947 of 127,674; 6.6% of area), SLVT clock cells included | release 1.0 final database, `scripts/clock_checks.tcl` |
| clk_core flops behind a regional gate | at least 85% | 86.9% (18,473 of 21,248) | release 1.0 final database, `scripts/trunk_report.tcl` |
| Utilization over the L at the start | 54% | 54.1% (23,460 of the L core's 43,374 um2); ports 1 to 5 61 to 64%, port 6 52%, port 0 40%, port 7 31%, shared 51%. With the fences (run r1, legalized): 54.4%, ports 52.2 to 53.5%, shared 56.9%. After routing (fill and decap left out, SRAMs in): 57.4% over the L, ports 55.8 to 57.0%, shared 58.6% | place-4 at the start; release 1.0 final database after routing; `scripts/check_floorplan.tcl` |
| Insertion delay, skew per clock | 350 ps, 80 ps | met: clk_core 322.1 / 76.7 ps at SS and 221.9 / 56.6 ps at FF on extracted wires, gates at 140.5 to 157.5 ps (the clock nets above the leaves on M6 and M7, design review C12). clk_ptp 138.9 / 8.2, clk_cfg 144.0 / 10.9 ps at SS. Sign-off's clocks check: port registers at most 29.3 ps from the mean (limit 62.5); clock slew at TT at most 46.8 ps (limit 60) | release 1.0 final database with sign-off's extracted wires (the report equals runs/rel-5_trunk_final.txt), `signoff run` (clocks) |
| Regional gate enables with the propagated clock | closed | closed at every gate on extracted wires: setup at least +659.5 ps (SS, port 2), hold at least +133.8 ps (FF, shared) | release 1.0 final database, `scripts/clock_checks.tcl` with sign-off's SPEF |
| Time-bus bit-to-bit skew at the first synchronizer | at most 500 ps | 71.5 ps at SS, 31.1 ps at FF on extracted wires | release 1.0 final database, `scripts/clock_checks.tcl` |
| Static IR drop per rail | at most 3% | 2.04% (12.8 mV) on VDD, 1.70% on VSS, 42.23 mW at SS on the workload (estimates: the SRAMs' views are typical only) | release 1.0, `signoff run` (ir, power) |
| DRC, LVS | clean | met: LVS 0 shorts, 0 opens, every n-well tapped; sign-off's DRC 0 judged markers on its own draw (141 of 703 windows) and, in rel-5, on two more draws (`--seed 2` and `--seed 3`, `--only drc` with their own `--out`, 0 judged markers each) of a GDS whose records equal release 1.0's but for their dates; routing 0 opens, 0 shorts, 0 router violations. rel-3 had 16,365 untapped n-wells (C10) and 2 M6.W.3 markers (C13) | release 1.0, `signoff run`; rel-5, the two seed draws |
| Slew and capacitance on extracted wires | Liberty limits (0.32 ns) | met: 0 pins over at every corner in both modes (worst 0.2815 ns at SS), capacitance within its limits, no port without a buffer. rel-4 had 31 pins at SS over the limit (design review C16) | release 1.0, `signoff run` (electrical) |

## Test command

`make ci` (what `.ci/run` calls): the sign-off command's `lock,design,bench,coverage,mutants`
checks on the RTL, the four-state check in Icarus, the unit benches, the flow through
placement with its checks (no unconstrained endpoint, no unmatched constraint, legal
macros, every supply connected), `signoff run --early` on the placed database, the
floorplan and scan check, and a self-test in which each of our own checks fails on a
bad input (the scan shift and the four-state run on a netlist get a database with a cut
chain, a cut scan enable and an undriven output). It also reads the committed views back into a
small top (`make views-test views-selftest`). CI takes about 42 minutes.

## Building and signing off

`make gds` takes the RTL through synthesis, floorplan, placement, the clock trunk and
trees, repair at SS and FF, global and detailed routing, the routed-database ECO and the
final database to `build/flow/results/6_final.gds`. The ECO has three stages: flavour swaps
for setup and hold that move no wire (`flow/eco.tcl`), then new cells (`flow/eco_route.tcl`):
delay cells on the pins that still miss hold and slew repair, legalized with every other
cell locked, the nets that they touch given new guides and the whole die routed again from
its guides (design review C8), then the flavour swaps once more on those wires
(`flow/eco_final.tcl`). Every port gets its buffer
beside its pin at legalization, the scan ports included, before the wires to them are
repaired. Each stage reruns only when the content of
its inputs changes. `make signoff` adds the whole `signoff run` and our own checks on the
final database:

| Own check | Script | What it reads |
|---|---|---|
| Scan shift through every chain | `scripts/scan_shift.sh` | netlist and chains of the final database (Verilator) |
| No control output unknown after reset | `scripts/xcheck_netlist.sh`, `scripts/xcheck.sh` | final netlist and RTL (Icarus) |
| Insertion and skew per region, gated share | `scripts/trunk_report.tcl` | final database with sign-off's SPEF, SS and FF in separate sessions |
| Time-bus skew, enable timing at each gate, SLVT share | `scripts/clock_checks.tcl` | final database, with sign-off's SPEF when present |
| Utilization over the L and per region, pins, macros, chains, SRAM pin columns clear of the M5 straps, layers | `scripts/check_floorplan.tcl` | placed or final database and the flow's settings; a routed database's layers from a DEF that it writes |

Each fails when it cannot run, and each is shown failing on a bad input (`make selftest`
in CI, and `make selftest-clock` within `make signoff`, since the clock checks need a built
tree).

## Hand-off views

`make views` writes the block's hand-off views from the final database into
`build/flow/views/`, each in a stage of its own that reruns only when its inputs change:
the routed database and the GDS, the LEF abstract of the L with the notch free, timing
models of the func mode at SS, TT and FF (one corner a session), the final netlist with and
without fill, tap and decap cells, SPEF at each corner, both modes' constraints as the timer
writes them, and the trunk report at SS and FF. The text views are committed in `views/`,
whose README describes them; sign-off's `rebuilt` check holds each equal to the one just
built, and `make views-update` copies a new build there. `make views-test` reads the LEF
and each model back into a small top and times one path through each interface, and
`make views-selftest` shows it failing on bad views (both run in CI on the committed
views). `make signoff` builds the views and runs the read-back test. The committed views
are rel-5's; rel-6 and release 1.0 built each of them again byte for byte. doc/integration.rst
tells chip integration how to place, clock, power and verify the block.

## Tools

The project needs the installed tools: OpenROAD and OpenROAD-flow-scripts (synthesis
only), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 and the
machine's `signoff` command, which is the project's sign-off and judges every result.
Only `signoff run` results that end in SIGNOFF PASS count as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | `interface.rst` (ports, formats, registers, what happens where requests meet), `plan.rst` (the specification's architecture, clocking, floorplan and derived budgets), `design_review.rst`, `integration.rst` |
| `rtl/` | SystemVerilog, one module a file; `files.f` lists them |
| `model/` | Python reference model; writes the directed cases into `tests/cases/` |
| `tests/` | top-level testbench `eqs_tb.sv`, four-state check, unit benches, self-test inputs |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), arranged by clock and interface |
| `flow/` | synthesis configuration and our own Tcl stages |
| `scripts/` | own checks and small generators |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table and run records |
| `views/` | committed text views of the block for chip integration (`make views`) |

## Status

Release 1.0 is commit 4ccdd43, signed off: `make signoff SIGNOFF_ARGS=--release THREADS=14`
of it, from a clean checkout and an empty build folder in one uninterrupted run, ended in
SIGNOFF PASS with `signoff/pending` empty, and our own checks passed (runs/release-1.0.rst).
RTL freeze is declared at commit 22e76c5: the RTL, the testbench and its figures stand as
they are, coverage runs in CI, and later changes go through the flow and constraints only.

Closed: the specification (`doc/`), the reference model, the full-size RTL, the testbench
with all twelve runs passing, coverage and the mutant draw in CI, the constraints for
both modes, and the flow from synthesis to a routed GDS. full-4 (`make signoff` in a clean
checkout of 6c08b7a, one uninterrupted run, runs/full-4.rst) took the design through every
stage and ran `signoff run` whole in both modes at every corner: SIGNOFF FAIL, with 20
checks passing (equivalence, gate-level simulation, crossings, power, IR drop at 1.74%,
grid, coverage, mutants among them), setup met, and every miss a row of `signoff/pending`.
Our own checks ran on its final database, and each is seen failing on a bad input.

Since then the flow fences each port's cells into its tile, builds the clock trunk as
matched chains and the leaf trees itself, stands the SRAMs on the M4 track grid and the
shared region's SRAMs against the west edge, and buffers every port at legalization
(runs/tree-1.rst, runs/pin_escape.rst). rel-3 (runs/rel-3.rst) took that flow through
sign-off and failed on its ECO route and its routed trunk (design review C9 to C12). rel-4
(runs/rel-4.rst), with the clock nets above the leaves on M6 and M7, a leaf buffer for each
SRAM, an ECO route that routes the whole die again and flavour swaps after it, failed only on
slew at three nets (C16). rel-5 (runs/rel-5.rst) was `make signoff
SIGNOFF_ARGS=--record` in a clean checkout of b170aa5, one uninterrupted run from an empty
build folder, with the ECO route buffering every load within 15% of the slew limit: SIGNOFF
OPEN, 28 checks passing and only `rebuilt` open, since that commit carried rel-4's views.
rel-6 (runs/rel-6.rst), in a clean checkout of 1c81bc2 with rel-5's views committed and
nothing pending, built every stage and view from an empty build folder, and `signoff run
--release` in that folder then ended in **SIGNOFF PASS**: 30 checks passing (`rebuilt`,
`record` and `faults` among them), setup +32.1 ps and hold +7.39 ps, no pin over the slew
or capacitance limits, the clock trunk within its targets on extracted wires (322.1 / 76.7
ps at SS), clock slew at TT 46.8 ps, LVS and DRC clean, routing and parasitics clean, IR
drop 2.04%; our own checks all pass. The flow repeated rel-5 exactly (design review C6).

Release 1.0 (runs/release-1.0.rst), `make signoff SIGNOFF_ARGS=--release` of 4ccdd43 from a
clean checkout and an empty build folder, ran every stage, the views, the whole `signoff
run` and our own checks in one command without a stop, and ended in SIGNOFF PASS with the
figures of rel-5 and rel-6. The release run carries `--release` alone: signoff refuses
`--record` together with `--release`, and a release's `record` check compares its figures
with the record written in a run of its own, here rel-5's `runs/signoff.csv` (18 of 18
figures within 2%). The Makefile stops at once on that pair of arguments.

Open (`signoff/pending` is empty; nothing is waived):

- There is no timing model of the shift mode; the shift mode is timed only on the block's
  own database (views/README.rst).
- 1,974 synthesized cells drive no flop, SRAM or port: nodes that the RTL's `keep` holds
  (doc/plan.rst, Size). They stay in the layout.
- The SRAMs have only typical timing views and abstract layouts, so timing through them and
  the power and IR figures are estimates (a 10% derate stands in for their slow corner).
