Clean-checkout run from 6c08b7a (full-4)
========================================

full-4 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh clone of
6c08b7a with an empty build folder, started at 10:08 and left to run without
any change to the clone. It repeats full-3, whose build folder was lost with
its machine, with the same flow: the M5 straps at 0.300 um cut at the SRAM pin
columns, M2 keeping back 0.45 of its tracks, the SDC read after the extracted
wires in the ECO and final stages, and the floorplan check that reads a routed
database's layers from its DEF. The flow pins its own thread count (8,
``flow/settings.tcl``).

Stages
------

Times are wall-clock seconds and peak memory from ``logs/times.txt``.

=============  ======  ========  =============================================================
Stage          s       GB        Result
=============  ======  ========  =============================================================
synth          508     0.8
floorplan      177     1.1
pdn            173     1.8       4 strap segments cut (ports 0 and 6)
place          2,028   1.5       setup +9.07 ps at SS on ideal clocks
legalize       399     2.5
cts            367     1.8
cts_repair     689     2.9       9,927 hold buffers; setup -5.64 ps, hold -135.13 ps
global_route   2,085   4.2       no overflow; after repair setup -31.45 ps, hold -1.63 ps
detail_route   5,821   22.1      iterations 0 to 6; 167 violations left
eco            438     3.5       262 cells faster, 5 slower: setup +16.94 ps, hold -3.37 ps
final          672     4.3       setup +16.94 ps, hold -3.37 ps on the extracted wires
gds            44      1.1       SRAMs as empty cells
=============  ======  ========  =============================================================

The tree repair gave full-3's figures (placement read +9.07 ps where
full-3's record has +9.37 ps). From global route on the figures differ from
full-3's with the same settings and inputs: on 8 threads the stages here did
not repeat exactly from one run to the next.

Global route
------------

The first global route ended with no overflow, with the same resources and
demand per layer as full-3 (M2 46.54%, M3 44.42%, M4 31.00%; 25.74% in all).
Repair on its parasitics buffered 76 nets for slew (139 buffers), resized 333
cells (328 of them to a faster flavour) and met setup (+1.32 ps), and hold
repair inserted 335 buffers and met its 10 ps margin (+10.07 ps). After the
legalization of the repaired cells, the incremental global route and fill,
the estimate read setup -31.45 ps (``u_gcl.g_tracker[2]`` ``open_ticks``, the
same endpoints as full-3's -18.2 ps) and hold -1.63 ps: the last reroute of the
repaired nets, not the repair, gives the loss.

Detailed route
--------------

Pin access took 13 minutes (78,899 groups), and the iterations went as
follows::

  iteration   0       1      2      3      4      5      6
  violations  36,191  4,666  3,411  312    202    177    167
  minutes     28.4    26.6   15.2   7.1    1.4    1.1    1.0

``scripts/route_drc_summary.py`` on the router's report
(``full-4_route_drc.txt``)::

  Short M4 99, Metal Spacing M4 47, Lef58EolKeepOut M4 10, Short M5 3,
  Lef58EolKeepOut M5 3, Short M6 2, Lef58CutSpacingTable V4 2,
  Metal Spacing M6 1
  within 2 um of each queue SRAM 17 to 25, of the stream memory 4, of the
  list memory 0, elsewhere 0

The faults are full-3's kind, at the SRAM pin columns only.

ECO and final timing
--------------------

Before its swaps the ECO stage read setup -42.04 ps (SS) and hold -3.37 ps
(FF) on the extracted wires. One round took 262 cells to a faster flavour
(setup +16.94 ps); the hold round slowed 5 cells and left the worst endpoint
where it was: ``g_port[1].u_port.u_queue.g_class[3].u_head.head_entry[29]``,
-3.37 ps at FF, the endpoint that full-3 missed by 8.68 ps, on a path that is
RVT already. The final stage gave the same figures on its own extraction.

Registers outside their tile
----------------------------

The clock trunk report of full-3 found 1,083 of port 7's 1,915 registers and
898 of port 1's outside their tiles, on branches of their gates' trees that
reach far from the tap. Read off full-4's legalized placement
(``3_3_place.odb``), by the port module's first level:

==========  =================  =================  ====================================
Port        inside             outside            where the outside ones are (x, um)
==========  =================  =================  ====================================
1           1,087              826                20 to 100, 756 of them at 60 to 80
                                                  (the shared region)
7           830                1,083              180 to 340 (ports 4 to 6), 1,006 of
                                                  them at 260 to 340; 3 below 60
==========  =================  =================  ====================================

Of port 7's outside registers, 854 are queue registers (``u_queue``), 104
shaper registers (all of them), 74 register-block flops (all of them) and 50
output-stage flops; port 1's are 593 queue, 104 shaper, 67 register-block and
61 output-stage flops (and one ``busy`` flop in each port). The queues take their descriptors from the shared
region at the west end, and the placer, which has no fence (fences diverged
on the L, ``flow/place.tcl``), draws the queue registers that way: port 1's
into the shared region beside it, port 7's along the arm through its
neighbours' tiles, as far as their density lets them. The leaf trees then
reach those registers from the port's own gate, which is the spread that the
trunk report shows at ports 1 and 7.

Sign-off
--------

``signoff run signoff/eqs.toml`` in full, both modes, every corner, with
``--record`` (``runs/signoff.csv``): SIGNOFF FAIL, 20 checks passing. Excerpt
of its summary (worst paths in ``full-4_worst_paths.txt``)::

  PASS size, placement, design, structure, crossings, bench, equiv,
       coverage, grid, corners, gatesim, rtl, macros, power (45.15 mW at SS,
       workload), mutants, ir (VDD 1.74%, 11 mV; VSS 1.43%, 8.98 mV, at the
       list memory), exceptions, constrained, sdc, goals
  FAIL slack        setup +16.9 ps (met; the pending row for setup matched
                    nothing and is removed); hold -3.37 ps at FF in both
                    modes, 1 endpoint: port 1's head_entry[29]
  OPEN lvs          5 shorts, 2 opens (port 2's and port 3's ram_read_data[0]
                    at the lowest pin of their SRAM's column)
  OPEN routing      the same shorts and opens; the router's 167 violations
  OPEN parasitics   2 of 130,781 nets, the two opens
  OPEN drc          2 M6 bends and 1 V4 spacing at port 5's SRAM pin column,
                    on 141 of 703 windows
  OPEN clocks       port registers up to 140.2 ps from the mean at SS (at
                    most 62.5); 4 clock pins over 60 ps of slew at TT; all
                    in port 7
  OPEN electrical   22 pins over 0.32 ns of slew at SS, worst 0.364 ns at
                    the scan input that scan_in[5] drives; 5 scan ports
                    without a buffer
  N/A  lock, frozen, antenna, rebuilt, levels, faults, record

Every miss stood under a row of ``signoff/pending``; the rows now give
full-5's figures where the ECO stage with new cells changed them
(``full-5.rst``), and full-4's elsewhere.
Against full-1, setup is met, the router's violations fell from 1,733 to
167, and the LVS shorts and opens moved from the straps at port 0's and
port 6's columns to single wires at the other columns.

Own checks
----------

``make signoff`` went on to our own checks on the final database, with
sign-off's extracted wires:

- ``scripts/scan_shift`` passed: every one of the 12 chains (42 to 2,971
  flops, 11,884 bits each) shifted its pattern intact to ``scan_out``.
- ``scripts/xcheck_netlist`` passed: no control output unknown after reset.
- ``scripts/trunk_report.tcl`` failed on clk_core (``full-4_trunk.txt``):
  572.7 ps insertion and 256.2 ps skew at SS, 406.8 and 188.0 ps at FF; port 7
  spreads 256.2 ps and port 1 143.0 ps, the other regions 72 to 90 ps.
  clk_ptp (134.7, 3.9 ps) and clk_cfg (140.3, 7.7 ps) pass, and 86.9% of the
  clk_core registers are behind a regional gate.
- ``scripts/clock_checks.tcl`` failed on its annotation check: 2 drivers
  partly annotated at SS and FF, the two opens. Its other checks passed: SLVT
  9.2% of cells (12,333 of 134,134); time-bus skew 136.6 ps at SS and 56.8 ps
  at FF (at most 500); every regional gate's enable closed, setup at least
  +738.4 ps (SS, port 1) and hold at least +162.4 ps (FF, shared).
- ``scripts/check_floorplan.tcl`` on the final database: utilization over
  the L 59.3% (25,714 of 43,374 um2), port 0 43.4%, ports 1 to 5 67.6 to
  70.1%, port 6 59.6%, port 7 34.3%, shared 54.4%.
  Every SRAM pin column keeps at least 0.366 um from an M5 strap (port 7's;
  5.120 and 5.128 um at port 0's and port 6's, whose straps are cut), and the
  routed database's 2,680,705 segments are all on the signal layers: the
  check passed.
- ``make selftest-clock`` then showed the clock checks failing on their bad
  inputs.

``make signoff`` ended with ``own checks: FAIL`` (the trunk report and the
annotation part of the clock checks).
