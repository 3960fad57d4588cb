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

The routed layout of full-1 (runs/img/routed.png); the placed one of place-4 is
runs/img/placed.png.

## Targets and results

RTL freeze is at commit 22e76c5 (`SHAPED_CLASSES` 2): no RTL file has changed since, and
every figure below comes from that RTL. The flow run is the Makefile's, 8 threads, in
one folder: place-4 (placement), cts-2 (tree and repair) and grt-1 (global route), then
route-1 and route-2 (detailed route, not finished). full-1 is `make signoff` in a clean
checkout, resumed in its folder after each flow fix, through detailed routing, the
routed-database ECO, the GDS, the whole `signoff run` and our own checks
(runs/full-1.rst). runs/README.rst has the table of runs.
The bench, coverage and mutant figures are from the clean-checkout CI run of commit 62b8525.
The tree and timing figures rest on the SRAMs' typical-only views (10% derate) and are
estimates to that extent.

| Target (SS, 0.63 V, 100 C; hold also at FF) | Limit | Measured | Run |
|---|---|---|---|
| clk_core period, setup and hold | 1.25 ns; slack not negative | sign-off on full-1's routed database: setup -16.1 ps at SS (9 endpoints, tx_ready[0] into port 0), hold -2.55 ps at FF (4 endpoints in port 7), both modes (missed). Earlier, on estimates: placed +2.3 ps (ideal clocks); after the tree and repair setup +7.4 ps, hold -85.3 ps; at global route setup +1.3 ps, hold +7.3 ps (SS and FF, scan paths included). Clean checkout: placed +9.4 ps; tree -5.6 / -135.1 ps; global route +1.9 / +1.4 ps; routed, after the flavour-swap ECO, +1.95 / -2.55 ps | full-1 (`signoff run`); place-4, cts-2, grt-1 |
| Accepted descriptors per 1,000 cycles | at least 995 | 999 | bench, workload |
| Issued descriptors per 1,000 cycles, one port | at least 495 | 500 | bench, workload |
| Descriptor in to first beat | at most 10 cycles | 8 | bench, workload and stop_wake |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | CI, `signoff --only mutants` |
| Line and branch coverage | 90% from RTL freeze | 99.2% of lines, 99.2% of branches | `signoff --only coverage,mutants` on the frozen RTL; CI runs the same checks |
| Cells | plan 52,000, ceiling 104,000 | 128,133 at synthesis (111,767 without ABC's buffers), 21,385 flops, 277 clock gates; sign-off's size check passes | synthesis of the frozen RTL |
| SLVT share of cells | at most 32% | 9.2% of cells (12,277 of 134,080; 8.7% of area) after the routed-database ECO, SLVT clock cells included | full-1 final database, `scripts/clock_checks.tcl` |
| clk_core flops behind a regional gate | at least 85% | 86.9% (18,473 of 21,248) | full-1 final database, `scripts/trunk_report.tcl` |
| Utilization over the L at the start | 54% | 54.1% (23,460 of the L core's 43,374 um2); ports 1 to 5 61 to 64%, port 6 52%, port 0 40%, port 7 31%, shared 51%. After routing (fill and decap left out): 59.3%, port 7 34.3% to port 4 70.1% | place-4 and full-1 final database, `scripts/check_floorplan.tcl` |
| Insertion delay, skew per clock | 350 ps, 80 ps | clk_core 593.9 / 273.3 ps at SS, 420.9 / 199.4 ps at FF (missed); clk_ptp 134.8 / 4.1, clk_cfg 143.4 / 7.2 ps at SS. Sign-off's clocks check: port registers up to 154.3 ps from the mean (at most 62.5), 4 clock pins over 60 ps of slew at TT, all in port 7. Earlier, on placement parasitics: cts-2 557.8 / 232.4 ps at SS | full-1 final database with sign-off's extracted wires (runs/full-1_trunk.txt); cts-2 |
| Regional gate enables with the propagated clock | closed | closed at every gate on extracted wires: setup at least +736.2 ps (SS, port 1), hold at least +163.4 ps (FF, port 2) | full-1 final database, `scripts/clock_checks.tcl` with sign-off's SPEF |
| Time-bus bit-to-bit skew at the first synchronizer | at most 500 ps | 125.6 ps at SS, 52.2 ps at FF on extracted wires | full-1 final database, `scripts/clock_checks.tcl` |
| Static IR drop per rail | at most 3% | VDD 1.74% (10.9 mV), VSS 1.43% (9.0 mV), at the 84 feed points, 45.1 mW at SS on the workload | full-1, `signoff run` (ir, power) |
| DRC, LVS | clean | missed: sign-off's DRC judged 3 markers on 141 of 703 windows (M6 bends and a V4 spacing at SRAM pin columns); LVS 3 shorts and 1 open; its routing check holds the router's 1,733 violations, 1,614 at the pin columns of port 0's and port 6's SRAMs, which lay under M5 straps (moved off them since) | full-1, `signoff run`; runs/full-1_route_drc.txt |

## Test command

`make ci` (what `.ci/run` calls): the sign-off command's `lock,design,bench,coverage,mutants`
checks on the RTL, the four-state check in Icarus, the unit benches, the flow through
placement with its checks (no unconstrained endpoint, no unmatched constraint, legal
macros, every supply connected), `signoff run --early` on the placed database, the
floorplan and scan check, and a self-test in which each of our own checks fails on a
bad input (the scan shift and the four-state run on a netlist get a database with a cut
chain, a cut scan enable and an undriven output). CI takes about 42 minutes.

## Building and signing off

`make gds` takes the RTL through synthesis, floorplan, placement, the clock trunk and
trees, repair at SS and FF, global and detailed routing, the routed-database ECO and the
final database to `build/flow/results/6_final.gds`. The ECO has two stages: flavour swaps
for setup and hold that move no wire (`flow/eco.tcl`), then new cells (`flow/eco_route.tcl`):
delay cells on the pins that still miss hold, slew repair and buffers on the ports that meet
logic without one, legalized with every other cell locked, and only the nets that they touch
routed again. Each stage reruns only when the content of
its inputs changes. `make signoff` adds the whole `signoff run` and our own checks on the
final database:

| Own check | Script | What it reads |
|---|---|---|
| Scan shift through every chain | `scripts/scan_shift.sh` | netlist and chains of the final database (Verilator) |
| No control output unknown after reset | `scripts/xcheck_netlist.sh`, `scripts/xcheck.sh` | final netlist and RTL (Icarus) |
| Insertion and skew per region, gated share | `scripts/trunk_report.tcl` | final database with sign-off's SPEF, SS and FF in separate sessions |
| Time-bus skew, enable timing at each gate, SLVT share | `scripts/clock_checks.tcl` | final database, with sign-off's SPEF when present |
| Utilization over the L and per region, pins, macros, chains, layers | `scripts/check_floorplan.tcl` | placed database and the flow's settings |

Each fails when it cannot run, and each is shown failing on a bad input (`make selftest`
in CI, and `make selftest-clock` within `make signoff`, since the clock checks need a built
tree).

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

## Status

The design is not signed off. RTL freeze is declared at commit 22e76c5: the RTL, the
testbench and its figures stand as they are, coverage runs in CI, and later changes go
through the flow and constraints only.

Closed: the specification (`doc/`), the reference model, the full-size RTL, the testbench
with all twelve runs passing, coverage and the mutant draw in CI, the constraints for
both modes, and the flow from synthesis to a routed GDS. full-1 (`make signoff` in a
clean checkout, runs/full-1.rst) took the design through every stage and ran `signoff
run` whole in both modes at every corner: SIGNOFF FAIL, with 20 checks passing
(equivalence, gate-level simulation, crossings, power, IR drop at 1.74%, grid, coverage,
mutants among them) and every miss a row of `signoff/pending`. Our own checks ran on
its final database, and each is seen failing on a bad input.

Open (each with its figure in `signoff/pending`):

- Routing at the SRAM pins. full-1's router left 1,733 violations, 1,614 of them at
  port 0's and port 6's SRAM pin columns, which lay under M5 strap pairs; they give the
  routing, LVS (3 shorts, 1 open), parasitics and DRC misses. The M5 straps are moved
  off every pin column since full-1, and the floorplan check holds them clear; a run
  with that grid has not yet routed. The other SRAMs' columns keep 0 to 23 violations
  each, against the macros' M4 obstruction and supply stripes.
- Timing on the routed database: setup -16.1 ps at SS on `tx_ready[0]` (a delay cell as
  its input buffer) and hold -2.55 ps in port 7. The routed-database ECO swaps flavours
  only; an ECO with delay cells, which needs routing, blew up in its incremental route.
- Slew: 32 data pins over 0.32 ns at SS, and five scan ports without a buffer.
- The clock tree misses 350 ps insertion and 80 ps skew, and sign-off's port skew and
  clock slew fail in port 7: the leaf trees below the gates, and port registers that
  the placer leaves outside their tiles (1,083 of port 7's 1,915).
- The cell count is 2.5 times the plan and above the 104,000 ceiling (runs/size.rst).
- full-1 is one clean checkout resumed after each flow fix, not one uninterrupted
  `make signoff`, and its grid is the one from before the M5 strap move.
