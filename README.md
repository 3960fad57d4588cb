# Moldingplane-EQS

`eqs` is the TSN egress queue scheduler of an eight-port 25GbE switch chip. It takes
64-bit frame descriptors from the packet buffer on one link, filters them per stream
(256-entry stream table, four stream-gate schedules for cyclic queuing and forwarding),
queues them in eight classes per port, and returns them on eight 32-bit transmit links
in the order that each port's gate control list, its credit-based shapers and strict
priority allow. Dropped descriptors go back on a drop return link. It is one flat level
in ASAP7 at 800 MHz, laid out as an L around a corner of the packet buffer, with ten
SRAMs and three clocks.

![routed layout](runs/img/rel-8_final.png)

The final layout of run rel-8, this commit's RTL and flow, with its wires. Release 1.0's
final layout is runs/img/rel-5_final.png (its own, drawn by the same script, is byte for
byte the same file), and the placed layout of place-4 is runs/img/placed.png.

## Targets and results

This commit's layout is run rel-8 (runs/rel-8.rst): `make gds`, `make views` and `make
signoff SIGNOFF_ARGS=--record THREADS=14` of d6c40aa, whose RTL, constraints and flow are
this commit's. Its `signoff run` in both modes at every corner ended in **SIGNOFF OPEN**:
28 checks passed, and `size` is open, a miss of the specification's cell estimate listed in
`signoff/pending` (below). SIGNOFF OPEN is not a sign-off. Our own checks passed on its
final database.

Release 1.0 is commit 4ccdd43, on the RTL before the mends of the Status section: `make
signoff SIGNOFF_ARGS=--release THREADS=14` in a clean checkout of it, from an empty build
folder, one uninterrupted run through every stage to the GDS, the views, the whole `signoff
run` in both modes at every corner and our own checks (runs/release-1.0.rst). It ended in
SIGNOFF PASS with `signoff/pending` empty, and every own check passed.

The figures below are rel-8's unless a row names another run. The bench, coverage and
mutant figures are the same in rel-8's sign-off and in ci-7 (`make ci` in a clean checkout
of 0cf2aef, the same RTL and bench). runs/README.rst has the table of runs, and the run
records say how the flow reached these results. rel-8's figures are the record,
`runs/signoff.csv`, with which sign-off's `record` check compares. The tree and timing
figures rest on the SRAMs' typical-only views (10% derate) and are estimates to that
extent.

| Target (SS, 0.63 V, 100 C; hold also at FF) | Limit | Measured | Run |
|---|---|---|---|
| clk_core period, setup and hold | 1.25 ns; slack not negative | met: sign-off setup +29.4 ps at SS (+214.3 at TT, +302.2 at FF), hold +5.96 ps at FF, func mode; shift mode setup at least +144.0 ps (`scan_en` at SS), hold +5.96 ps at FF; the ECO stages made 6 slew swaps and put in 3 delay cells and 63 slew buffers. rel-3 missed setup by 25.94 ps (design review C11) | rel-8, `signoff run` |
| Accepted descriptors per 1,000 cycles | at least 995 | 999 | rel-8 and ci-7, `signoff run` (bench, workload) |
| Issued descriptors per 1,000 cycles, one port | at least 495 | 500 | rel-8 and ci-7, `signoff run` (bench, workload) |
| Descriptor in to first beat | at most 10 cycles | 8 | rel-8 and ci-7, `signoff run` (bench, workload and stop_wake) |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (29 of 30 and 19 of 20 before the tests for mutants 17 and 91 of the new start searches) | rel-8 and ci-7, `signoff run` (mutants); CI runs the same check |
| Line and branch coverage | 90% from RTL freeze | 99.5% of lines (1,025 of 1,030), 99.4% of branches (514 of 517) | rel-8 and ci-7, `signoff run` (coverage); CI runs the same check |
| Cells | about 52,000 (the size check allows 78,000) | missed: 138,311 at synthesis (118,874 without ABC's buffers), 21,851 flops, 287 clock gates, by unit in the plan's Size section; sign-off's size check counts 118,870 on the final netlist, buffers and ties aside; listed in `signoff/pending` | rel-8, synthesis and `signoff run` (size) |
| SLVT share of cells | at most 32% | 9.3% of cells (12,609 of 135,149; 8.4% of area), SLVT clock cells included | rel-8 final database, `scripts/clock_checks.tcl` |
| clk_core flops behind a regional gate | at least 85% | 85.4% (18,533 of 21,714); release 1.0's RTL had 86.9% (18,473 of 21,248) | rel-8 final database, `scripts/trunk_report.tcl` |
| Utilization over the L at the start | 54% (the floorplan check allows 1.5 points either way) | missed: 56.4% (24,467 of the L core's 43,374 um2), port tiles 52.8 to 54.5%, shared region 62.3%, listed in `signoff/pending`; the outline is the limits' die area goal, so the tiles cannot grow. 59.5% over the L after routing (shared region 64.1%). Release 1.0's RTL read 54.1% (place-4) | rel-7a (the same placement as rel-8) at the start, rel-8 final database, place-4; `scripts/check_floorplan.tcl` |
| Insertion delay, skew per clock | 350 ps, 80 ps | met: clk_core 319.6 / 74.7 ps at SS and 219.5 / 55.3 ps at FF on extracted wires, gates at 138.1 to 152.7 ps at SS (the clock nets above the leaves on M6 and M7, design review C12). clk_ptp 139.2 / 7.7, clk_cfg 143.2 / 9.6 ps at SS. Sign-off's clocks check: port registers at most 28.3 ps from the mean (limit 62.5); clock slew at TT at most 52.0 ps (limit 60) | rel-8 final database with sign-off's extracted wires, `scripts/trunk_report.tcl` and `signoff run` (clocks) |
| Regional gate enables with the propagated clock | closed | closed at every gate on extracted wires: setup at least +753.8 ps (SS, port 1), hold at least +141.2 ps (FF, port 4) | rel-8 final database, `scripts/clock_checks.tcl` with sign-off's SPEF |
| Time-bus bit-to-bit skew at the first synchronizer | at most 500 ps | 87.7 ps at SS, 39.1 ps at FF on extracted wires | rel-8 final database, `scripts/clock_checks.tcl` |
| Static IR drop per rail | at most 3% | 2.03% (12.8 mV) on VDD, 1.69% (10.7 mV) on VSS, 39.91 mW at SS on the workload (estimates: the SRAMs' views are typical only) | rel-8, `signoff run` (ir, power) |
| DRC, LVS | clean | met: LVS 0 shorts, 0 opens, every n-well tapped; sign-off's DRC 0 judged markers on its own draw (141 of 703 windows); routing 0 opens, 0 shorts, 0 router violations. rel-3 had 16,365 untapped n-wells (C10) and 2 M6.W.3 markers (C13) | rel-8, `signoff run` |
| Slew and capacitance on extracted wires | Liberty limits (0.32 ns) | met: 0 pins over at every corner in both modes (worst 0.293 ns at SS), capacitance within its limits (worst 17.5 of 23.0 fF at FF), no port without a buffer. rel-4 had 31 pins at SS over the limit (design review C16), and rel-7 88 at FF (runs/rel-8.rst) | rel-8, `signoff run` (electrical) |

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
are rel-8's, and its sign-off's `rebuilt` check passed on them; its LEF is release 1.0's
byte for byte, since outline and pins are unchanged. doc/integration.rst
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

This commit is not signed off: rel-8's sign-off is SIGNOFF OPEN on the cell count alone.
Release 1.0, commit 4ccdd43, is signed off: `make signoff SIGNOFF_ARGS=--release
THREADS=14` of it, from a clean checkout and an empty build folder in one uninterrupted run,
ended in SIGNOFF PASS with `signoff/pending` empty, and our own checks passed
(runs/release-1.0.rst).

Since release 1.0 the RTL mends seven faults that its ports showed, each with a test that
fails on release 1.0's RTL and passes now (tests/README.rst):

- One list's start search held back the start of every other list with a past base, and
  the same for schedules. Each list and schedule now has a search of its own.
- A held drop link stopped descriptors already taken for the transmit links. `desc_ready`
  now falls before a take while seven descriptors could need the drop link.
- `SCHED_CYCLE` and `SCHED_BASE_*` written while a schedule ran gave a phase that followed
  neither setting. These writes are now refused, like a running list's registers.
- The guard passed frames past a close at the end of a list, and past the close of an entry
  longer than 1,023 ticks. The list tracker's read-ahead pointer now moves its index, base
  and reach together, and restarts when it stands at the end of an entry that ends.
- A class's third descriptor in a row missed its commit slot. The port input register now
  writes to the ring in its own cycle while the landing buffer is empty, and a refilled
  entry gets its guard bit as it enters the head cache.
- The shapers stopped while time was not valid. They now count ticks of their own then.

The shift-mode constraints now clock every register behind a clock gate, and CI judges
them as it judges the functional ones. The limits hold the specification's estimate of
52,000 cells, and the floorplan check holds the start to 54% in both directions. The design
misses both (below).

These changes went through a new layout. rel-7 (runs/rel-7.rst), a clean checkout of
91c3f53 through the whole flow, passed sign-off's timing in both modes at every corner but
left 88 pins over the slew limit at FF. All of them lay on two nets that the ECO route's
own `repair_design` had made, which had no extracted wire when the stage judged slew. The
ECO route now splits such nets by location (d6c40aa). rel-8 (runs/rel-8.rst) is rel-7's
run continued from the ECO route with that change, on a placement that synthesis and
placement gave again hash for hash. It reached the GDS with 0 pins over the slew limit, and
its `signoff run --record`, with the views built, ended in SIGNOFF OPEN with 28 checks
passing and only `size` open. The flow's ECO stages are part of every run, so no ECO script
or patch is tied to one database.

Open:

- The cell count misses the specification's estimate: 138,311 cells at synthesis against
  52,000, where sign-off's size check allows 78,000 (`signoff/pending`, the plan's Size
  section).
- The start misses 54%: the mended RTL reads 56.4% over the L at the start (rel-7a), 62.3%
  in the shared region, since the outline is the limits' die area goal and cannot grow
  with the cells (`signoff/pending`, the plan's Measured outline section).
- No release run has been made of the current RTL: `--release` refuses an open item, so
  the cell count keeps this commit from SIGNOFF PASS. rel-8 ran in rel-7's build folder,
  not from an empty one.
- There is no timing model of the shift mode; the shift mode is timed only on the block's
  own database (views/README.rst).
- 2,859 synthesized cells drive no flop, SRAM or port: nodes that the RTL's `keep` holds
  (the plan's Size section). They stay in the layout.
- The shapers' own tick while time is not valid comes from clk_core, so it is 8 ns only
  while clk_core runs at 800 MHz.
- A descriptor waits in the landing buffer behind earlier descriptors of other classes of
  its port, so a lower class that arrived first can still take a commit slot ahead of it.
- The SRAMs have only typical timing views and abstract layouts, so timing through them and
  the power and IR figures are estimates (a 10% derate stands in for their slow corner).
