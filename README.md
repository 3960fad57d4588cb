# Moldingplane-EQS

`eqs` is the TSN egress queue scheduler of an eight-port 25GbE switch chip. It takes
64-bit frame descriptors from the packet buffer on one link, filters them per stream
(256-entry stream table, four stream-gate schedules for cyclic queuing and forwarding),
queues them in eight classes per port, and returns them on eight 32-bit transmit links
in the order that each port's gate control list, its credit-based shapers and strict
priority allow. Dropped descriptors go back on a drop return link. It is one flat level
in ASAP7 at 800 MHz, laid out as an L around a corner of the packet buffer, with ten
SRAMs and three clocks.

![routed layout](runs/img/routed.png)

The routed layout of full-4 (runs/img/routed.png); the placed one of place-4 is
runs/img/placed.png.

## Targets and results

RTL freeze is at commit 22e76c5 (`SHAPED_CLASSES` 2): no RTL file has changed since, and
every figure below comes from that RTL. The flow run is the Makefile's, 8 threads, in
one folder: place-4 (placement), cts-2 (tree and repair) and grt-1 (global route), then
route-1 and route-2 (detailed route, not finished). full-1 was `make signoff` in a clean
checkout, resumed in its folder after each flow fix (runs/full-1.rst). full-4 is `make
signoff` in a clean checkout of commit 6c08b7a, run once from an empty build folder without
a change: every stage to the GDS, the whole `signoff run` in both modes and our own checks
(runs/full-4.rst). r1 and r2 took the current flow (fences, the flow-built clock tree, SRAMs on
the track grid) to the tree stage and to global route (runs/tree-1.rst). runs/README.rst has the
table of runs.
The bench, coverage and mutant figures are from the clean-checkout CI run of commit 62b8525.
The tree and timing figures rest on the SRAMs' typical-only views (10% derate) and are
estimates to that extent.

| Target (SS, 0.63 V, 100 C; hold also at FF) | Limit | Measured | Run |
|---|---|---|---|
| clk_core period, setup and hold | 1.25 ns; slack not negative | met with the ECO stage with new cells: sign-off on full-5's database, both modes, every corner, setup +17.0 ps (SS), hold +5.1 ps (FF). Without it, on full-4's: setup +16.9 ps, hold -3.37 ps at FF, 1 endpoint in port 1's queue head. The flow's own figures in that run: placed +9.1 ps (ideal clocks); tree -5.6 / -135.1 ps; global route -31.5 / -1.6 ps; routed, after the flavour-swap ECO, +16.9 / -3.37 ps. full-1's sign-off: setup -16.1 ps, hold -2.55 ps | full-5 and full-4 (`make signoff`); full-1 |
| Accepted descriptors per 1,000 cycles | at least 995 | 999 | bench, workload |
| Issued descriptors per 1,000 cycles, one port | at least 495 | 500 | bench, workload |
| Descriptor in to first beat | at most 10 cycles | 8 | bench, workload and stop_wake |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 with the tests of 5188903 (26 of 30 and 19 of 20 before them) | `signoff --only design,bench,mutants` on 5188903's bench; CI runs the same check |
| Line and branch coverage | 90% from RTL freeze | 99.2% of lines, 99.2% of branches | `signoff --only coverage,mutants` on the frozen RTL; CI runs the same checks |
| Cells | plan 128,000, ceiling 256,000 | 128,133 at synthesis (111,767 without ABC's buffers), 21,385 flops, 277 clock gates, by unit in doc/plan.rst (Size); sign-off's size check passes | synthesis of the frozen RTL |
| SLVT share of cells | at most 32% | 9.2% of cells (12,333 of 134,134; 8.7% of area) after the routed-database ECO, SLVT clock cells included | full-4 final database, `scripts/clock_checks.tcl` |
| clk_core flops behind a regional gate | at least 85% | 86.9% (18,473 of 21,248) | full-4 final database, `scripts/trunk_report.tcl` |
| Utilization over the L at the start | 54% | 54.1% (23,460 of the L core's 43,374 um2); ports 1 to 5 61 to 64%, port 6 52%, port 0 40%, port 7 31%, shared 51%. After routing (fill and decap left out): 59.3%, port 7 34.3% to port 4 70.1% | place-4 and full-4 final database, `scripts/check_floorplan.tcl`; with the fences (run r1, legalized): 54.4%, ports 52.2 to 53.5%, shared 56.9% |
| Insertion delay, skew per clock | 350 ps, 80 ps | clk_core 572.7 / 256.2 ps at SS, 406.8 / 188.0 ps at FF (missed): port 7 spreads 256.2 ps and port 1 143.0 ps, the other regions 72 to 90 ps; clk_ptp 134.7 / 3.9, clk_cfg 140.3 / 7.7 ps at SS. Sign-off's clocks check: port registers up to 140.2 ps from the mean (at most 62.5), 4 clock pins over 60 ps of slew at TT, all in port 7 | full-4 final database with sign-off's extracted wires (runs/full-4_trunk.txt). The flow since 556b153 (fences, matched trunk, flow-built leaf trees) reads clk_core 353.0 / 72.4 ps at SS and 251.2 / 59.9 ps at FF at the tree stage (run r1), and 353.7 / 71.7 and 248.8 / 55.9 ps at global route (run r2), both on placement wires (runs/tree-1.rst); not yet routed in detail |
| Regional gate enables with the propagated clock | closed | closed at every gate on extracted wires: setup at least +738.4 ps (SS, port 1), hold at least +162.4 ps (FF, shared) | full-4 final database, `scripts/clock_checks.tcl` with sign-off's SPEF |
| Time-bus bit-to-bit skew at the first synchronizer | at most 500 ps | 136.6 ps at SS, 56.8 ps at FF on extracted wires | full-4 final database, `scripts/clock_checks.tcl` |
| Static IR drop per rail | at most 3% | VDD 1.74% (11.0 mV), VSS 1.43% (9.0 mV), at the 84 feed points, 45.1 mW at SS on the workload | full-4, `signoff run` (ir, power) |
| DRC, LVS | clean | missed: sign-off's DRC judged 3 markers on 141 of 703 windows (two M6 bends and a V4 spacing at port 5's SRAM pin column); LVS 5 shorts and 2 opens, all on wires at SRAM pin columns; its routing check holds the router's 167 violations, every one within 2 um of an SRAM (full-1: 1,733, 1,614 of them under the M5 straps at port 0's and port 6's columns, cut since) | full-4, `signoff run`; runs/full-4_route_drc.txt |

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
final database to `build/flow/results/6_final.gds`. The ECO has two stages: flavour swaps
for setup and hold that move no wire (`flow/eco.tcl`), then new cells (`flow/eco_route.tcl`):
delay cells on the pins that still miss hold and slew repair, legalized with every other
cell locked, and only the nets that they touch routed again. Every port gets its buffer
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
are full-5's. doc/integration.rst tells chip integration how to place, clock, power and
verify the block.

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

The design is not signed off. RTL freeze is declared at commit 22e76c5: the RTL, the
testbench and its figures stand as they are, coverage runs in CI, and later changes go
through the flow and constraints only.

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
(runs/tree-1.rst, runs/pin_escape.rst). Run r2 took that flow to global route: no
overflow, setup -27.1 ps and hold +6.0 ps on global-route parasitics, clk_core 353.7 ps of
insertion and 71.7 ps of skew at SS on placement wires. It has not been routed in detail,
so full-4 and full-5 remain the latest routed and signed-off figures. Run rel-2 (`make signoff` in a clean
checkout of dfeecb1, runs/rel-2.rst) then took it through detailed routing: the trunk report
passed at the tree stage (clk_core 347.5 / 65.5 ps at SS on placement wires, 5 port registers
outside their tiles), global route had no overflow, and the router, with no iteration cap,
converged to 0 violations after iteration 7 in 83 minutes. The routed database read setup
+1.31 ps and hold -14.90 ps; the ECO route put 12 delay cells on hold endpoints and then
stopped in its detailed route with DRT-1231 (one flop's SE pin beside them without an access
point), twice, so rel-2 has no final database and no sign-off result. The hand-off views
(`make views`), the integration notes and the test work of the hand-off are in.

Open (each with its figure in `signoff/pending`):

- The ECO route's DRT-1231 (design review C8), then extraction and sign-off of the new
  flow: a clean-checkout `make signoff` of the current commit, which the release waits for.
- clk_core insertion at SS is 3 to 4 ps over 350 ps on placement wires at the tree
  and global-route stages (r1, r2), and 349.5 ps at the tree stage with the second
  clock gates placed halfway to their registers (p5); the routed trunk on M6 and M7
  at double width should read less, which only extraction will show.
- Routing at the SRAM pins (full-4, full-5: 150 to 170 router violations, shorts,
  opens and DRC markers at the pin columns). The cause is found (pins 6 nm off their
  M4 tracks) and the SRAMs now stand on the track grid, which routed clean in a
  cut-out; rel-2 routed the die with it to 0 router violations, which sign-off's LVS
  and DRC have not yet judged.
- full-5's three slew misses at the scan-out buffers: the ports are now buffered at
  legalization, not yet through sign-off.
- The flow does not yet repeat exactly from global route on (design review C6), so the
  committed views differ from a new run's until the release run refreshes them.
