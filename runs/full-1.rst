Clean-checkout run (full-1)
===========================

full-1 is ``make signoff THREADS=8`` in a fresh clone of the repository, with
an empty build folder, started from commit d147d13. Two faults stopped it on
the way; each was fixed by a commit to the flow, the clone was brought up to
that commit, and ``make signoff`` was started again in the same folder, so
that only the changed stage and those after it ran again. No stage before
the one that failed had inputs that changed. The commits are:

- daadb47: after repair, legalization frees the fixed cells (below), and the
  ECO and final stages read their extracted SPEF at both corners. Extraction
  alone had not annotated the timer, so those stages had been timing on
  estimates;
- 0b4a0b6: detailed routing was given -droute_end_iter 7, which did not stop
  it before iteration 7; c9b048b gives 6 (below);
- 6affdc4: the ECO's routing is bounded to four iterations as well (made
  while the run was in global route; the ECO stage has not yet run).

The SRAMs come from the committed ``flow/macros.tcl``, so this is the first
run in which the Makefile built that floorplan; route-1 and route-2 had moved
the SRAMs by a one-off step.

Stages
------

Times are wall-clock seconds and peak memory from ``logs/times.txt``.

=============  ======  ========  =============================================================
Stage          s       GB        Result
=============  ======  ========  =============================================================
synth          487     0.8       128,133 cells (111,767 without ABC's buffers), 21,385 flops,
                                 277 clock gates: the same as the frozen RTL's earlier runs
floorplan      184     1.1
pdn            175     1.8
place          2,701   1.5       setup +9.4 ps at SS on ideal clocks (place-4 had +2.3 ps)
legalize       501     2.5
cts            386     1.8       297 leaf nets below the nine taps
cts_repair     767     2.6       stopped: DPL-0033 (below)
cts_repair     893     2.7       scan_en tree 550 leaf and 26 branch buffers; 9,927 hold
                                 buffers; setup -5.6 ps, hold -135.1 ps (RSZ-0064)
global_route   2,585   4.1       no overflow; after repair setup +1.9 ps, hold +1.4 ps
detail_route   5,850   22.0      stopped: DRT-0206 after iteration 7 (below)
detail_route   6,414   21.9      iterations 0 to 6; 1,733 violations left (below)
eco            532     4.0       stopped: signal 11 in repair_timing (below)
eco            523     3.7       stopped: signal 11 in a path query (below)
eco            \-      \-        stopped by hand: 2.5 million violations in the incremental route
eco            461     3.5       flavour swaps only: setup +1.95 ps, hold -2.55 ps
final          758     4.3       setup +1.95 ps, hold -2.55 ps on the extracted wires
gds            48      1.1       SRAMs as empty cells
=============  ======  ========  =============================================================

cts_repair, first attempt
-------------------------

Legalization after repair failed its own check::

  u_region_control.region_enable\[3\]$_SDFF_PN1_ (SDFHx2_ASAP7_75t_R) overlaps clk_core_trunk_east1 (BUFx16f_ASAP7_75t_SL)
  [ERROR DPL-0033] detailed placement checks failed.

``flow/cts.tcl`` fixes (FIRM) the trunk, the taps, the gates and the enable
registers. In the tree database the enable register was an SDFHx1 abutting
the trunk buffer; repair sized it up to SDFHx2 in place, over the buffer,
and the legalizer moves no fixed cell. ``flow/cts_repair.tcl`` and
``flow/global_route.tcl`` now free every fixed cell while they legalize and
fix them again after it. cts-2 had not met this: its placement differed, and
the same register was not resized there.

Tree and global route
---------------------

The second cts_repair inserted 9,927 hold buffers, against cts-2's 6,378, and
stopped at -135.1 ps of hold (FF), on scan inputs, with RSZ-0064. Global
route then repaired the rest: 126 buffers in 67 nets for slew, 289 cells
resized for setup (283 by threshold voltage) and 296 hold buffers, after
which the worst paths at both corners are::

  setup clk_core  u_gcl.g_tracker[0].u_tracker.open_ticks[75]$_SDFFE_PN1P_/D           +1.93 ps
  hold  clk_core  g_port[1].u_port.u_queue.g_class[3].u_head.next_entry[39]$_DFFE_PP_/SI  +1.41 ps

with ``scan_en`` and ``test_mode`` free. Congestion after the incremental
route::

  Layer  Resource  Demand   Usage (%)  Overflow
  M2      611830   296261   48.42%     0
  M3     1005036   446470   44.42%     0
  M4     1011228   319495   31.59%     0
  M5     1036505   165154   15.93%     0
  M6      723258   105822   14.63%     0
  M7      771349     8069    1.05%     0
  Total  5159206  1341271   26.00%     0

``scripts/trunk_report.tcl`` on the global-route database (placement
parasitics, clock wires at M5's resistance)::

  Clock trunk at SS                        Clock trunk at FF
  region   gate   mean    min    max       gate   mean    min    max
  shared  223.2  406.7  377.5  442.6       147.2  264.1  246.6  296.3
  port0   222.4  407.5  356.2  441.2       151.3  263.9  235.4  283.2
  port1   200.1  411.5  346.2  453.7       126.8  259.8  220.8  284.6
  port2   236.9  425.6  375.7  461.0       146.3  261.4  234.1  284.6
  port3   223.1  409.0  356.4  438.8       140.7  254.2  225.1  278.7
  port4   232.5  416.3  360.2  445.9       150.1  262.6  230.7  280.5
  port5   228.4  413.4  359.3  443.0       150.7  263.8  233.8  280.6
  port6   220.5  409.4  357.3  441.9       149.4  264.0  236.3  286.7
  port7   186.0  411.3  320.2  600.3       130.5  274.6  218.1  429.6
  clk_core  insertion 600.3 ps  skew 280.1 ps (SS); 429.6 / 211.5 ps (FF)
  clk_ptp   138.0 / 3.7 ps (SS), clk_cfg 149.7 / 6.8 ps (SS)
  gated share 18,473 of 21,248 clk_core registers, 86.9%

Gate is the arrival at the regional gate, the rest at the registers and SRAM
clock pins behind it, in ps. Port 7 sets the figure: 1,083
of its 1,915 registers stand outside its tile, and its latest register is
clocked 600.3 ps after the root at SS. Without port 7 the latest arrival is
461.0 ps (port 2) and the spread 114.8 ps, still above 350 and 80 ps.

Detailed route
--------------

The first detailed route (8 threads, 5,850 s, 22.0 GB) took 13 minutes for
pin access and went through its iterations with these violation counts::

  iteration   0       1      2      3      4      5      6      7
  violations  37,184  5,855  4,730  1,864  1,751  1,736  1,733  1,708
  minutes     25.0    25.0   15.1   7.7    2.7    2.2    2.2    2.4

After iteration 7 four nets had lost their SRAM pin, and the router stopped
without writing its wires::

  Error: net20007 1 pin not visited #guides = 9
  Error: _082569_ 1 pin not visited #guides = 6
  Error: _082578_ 1 pin not visited #guides = 9
  Error: _082950_ 1 pin not visited #guides = 9
  [ERROR DRT-0206] checkConnectivity error.

All four end on ``wd_in`` pins (18, 38, 55, 56) of port 4's SRAM, which is
mirrored (MY) with its pin column at x = 225.148 um; an M4 track crosses each
of those pins and no M5 track lies on the column, so neither of the faults
that ``flow/macros.tcl`` avoids is present. route-2 had stopped in the same
way after its iteration 7, on seven nets whose wires end at the same pin
column (x = 225.18 um in its log): four hold buffers' outputs and three AO32
outputs, among them ``_082569_`` and ``_082950_``.
The run had been given ``-droute_end_iter 7``, and the router still ran
iteration 7. ``flow/detail_route.tcl`` now gives 6. The 1,733 violations
left after iteration 6 then stay in the database for sign-off's DRC to
judge; their kinds and places are in the router's report once the run ends.

The stage's log was overwritten when ``make`` started the stage again; the
figures above are from the make output that the run wrote beside it.

Detailed route, second pass
---------------------------

With ``-droute_end_iter 6`` the stage ran iterations 0 to 6 (6,414 s, 21.9
GB) with the same counts as the first pass, 1,733 violations after iteration
6, and wrote its database. ``scripts/route_drc_summary.py`` sorts the
router's report (``full-1_route_drc.txt``)::

  Rect Only M4 784, Short M4 273, Short M5 265, Cut Short V4 196,
  Metal Spacing M4 186, and 29 others
  within 2 um of port 0's SRAM 811, of port 6's 803, of the other eight
  0 to 23 each, elsewhere 0

Port 0's and port 6's SRAMs are the two whose pin columns lie under an M5
strap pair (VDD at x 17.71 to 17.83 um over port 0's column at 17.78, VSS at
303.72 to 303.84 over port 6's at 303.76): the vias up from the pins short
to the straps, and the router's patches there break the M4 rules. The other
SRAMs' 0 to 23 are mostly shorts of 5 nm between a pin's wire and the
macro's M4 obstruction, which covers its pins, and spacing and end-of-line
faults to the macro's own M4 supply stripes; a few lie on M5 and M6. Since 5b2769a the M5 straps start 3.228 um from the core's
west edge (0.300 before), which leaves every pin column 0.46 um or more from
a pair, and ``scripts/check_floorplan.tcl`` holds each column 0.3 um clear;
on full-1's placed database it fails with -0.056 and -0.064 um for ports 0
and 6. full-1 keeps its old grid: its record is of the floorplan it routed.

ECO on the routed database
--------------------------

Extraction of the routed database gave setup -28.82 ps (22 endpoints, SS)
and hold -19.97 ps (FF, 16 endpoints, all in port 7: the queue's
``input_entry`` registers and one ``reg_rdata`` bit, behind the remote
branch of its tree). Four attempts:

1. ``repair_timing -setup -sequence vt_swap`` stopped with signal 11 in
   repairSetup.
2. An own loop of flavour swaps met setup (+1.95 ps, 83 cells one flavour
   faster); the stage then stopped with signal 11 in a path query, since it
   read a pin's setup slack while it walked the hold paths.
3. With that mended, 16 delay cells went in, and the incremental detailed
   route reported 1.5 million violations at 30% of its first iteration and
   2.5 million at 50%; it was stopped. Its cause is not known; the
   extraction in the same session had dropped the router's patches before
   the edits, which may be part of it.
4. The stage now changes no wire: extraction runs in a child session
   (``flow/extract.tcl``), setup misses take faster flavours and hold misses
   slower ones where the output has 40 ps of setup to spare. 83 cells went
   faster and 35 slower: setup +1.95 ps, hold -2.55 ps at
   ``g_port[7].u_port.u_registers.reg_rdata[11]`` (FF), the last endpoint
   whose path has no cell left to slow.

The final stage's own extraction gives the same figures at both corners.
The routed layout is ``img/routed.png``.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran ``signoff run
signoff/eqs.toml`` on the final database, both modes and every corner (3,350 s
for the slowest check), and wrote ``runs/signoff.csv``. Its output is in
``full-1_signoff.txt`` and its worst paths in ``full-1_worst_paths.txt``. The
verdict is SIGNOFF FAIL: 20 checks pass, and routing, drc, lvs, parasitics,
slack, clocks and electrical fail. The run read the pending list of its
checkout, which did not yet hold these misses; each is now a row of
``signoff/pending``.

- Pass: design, size, placement, structure, grid, bench, crossings, coverage,
  equiv, corners, gatesim, rtl, power (45.1 mW at SS on the workload, 100%
  of pins annotated), macros, ir (VDD 1.74%, VSS 1.43% at the 84 feed
  points), mutants, exceptions, constrained, sdc, goals.
- routing: the router's 1,733 violations (above), 267 shorts and one open,
  ``g_port[6].u_port.ram_read_data[0]`` from port 6's SRAM pin under the VSS
  strap.
- lvs: 3 shorts (VSS with three of port 6's SRAM nets, VDD with three nets
  at port 4's ``wd_in`` column, two of port 4's read-data nets) and the same
  open; parasitics: the same net at SS, TT and FF.
- drc: 2 M6 bends at port 5's pin column and a V4 spacing fault at port 7's,
  judged on 141 of the die's 703 windows; the windows over port 0's and port
  6's columns were not among them.
- slack: setup -16.1 ps at SS (9 endpoints): ``tx_ready[0]`` into port 0's
  read pointer, through an input buffer that hold repair made a delay cell
  (HB3xp67, 205 ps slew). Hold -2.55 ps at FF (4 endpoints) in port 7, in
  both modes.
- clocks: port registers' clock arrival up to 154.3 ps from the mean at SS
  (at most 62.5; 372 of 4,878 over at SS, 3 at TT and FF), and 4 clock pins
  over 60 ps of slew at TT (142.7 ps): port 7's output registers on the
  remote branch of its tree.
- electrical: 32 pins over 0.32 ns of slew at SS (worst 0.384 ns); five scan
  ports meet logic without a buffer, since the chains are stitched to the
  ports after the ports are buffered.

The record check is N/A in this run (it wrote the figures); later runs are
compared with them.

Own checks
----------

``make signoff`` then ran the own checks on the final database; their
verdict was FAIL. Afterwards ``scripts/trunk_report.tcl`` was given
sign-off's extracted wires (``TRUNK_SPEF_DIR``), ``scripts/clock_checks.tcl``
was made to count only loaded nets among the drivers without parasitics, and
``scripts/check_floorplan.tcl`` was pointed at the final database with fill
and decap cells left out of utilization; those three were run again by hand
on full-1's final database with the committed scripts. The figures:

- Scan shift (``scripts/scan_shift.sh``): 12 of 12 chains pass, 21,379 of
  21,379 scan flops on chains. Pass.
- Four-state run of the final netlist (``scripts/xcheck_netlist.sh``) and of
  the RTL (``scripts/xcheck.sh``): no control output unknown after reset.
  Pass.
- Trunk report with extracted wires (``full-1_trunk.txt``): clk_core 593.9 /
  273.3 ps at SS and 420.9 / 199.4 ps at FF, against 350 / 80 ps (fail);
  clk_ptp 134.8 / 4.1 and clk_cfg 143.4 / 7.2 ps at SS; gated share 86.9%.
  Port 7's latest register is 406 ps below its gate, and port 1's spread
  grows to 162.9 ps on the extracted wires (107.6 ps on estimates).
- Clock checks with sign-off's SS SPEF: SLVT share 9.2% of cells (8.7% of
  area); time-bus skew 125.6 ps at SS and 52.2 ps at FF; every regional
  gate's enable met, setup at least +736.2 ps (SS, port 1) and hold at least
  +163.4 ps (FF, port 2). Fail on annotation: one partly annotated driver,
  port 6's SRAM pin ``rd_out[0]``, the open that sign-off reports.
- Floorplan check on the final database: utilization over the L 59.3%
  (25,705 of 43,374 um2; 54.1% at placement), port 7 34.3% to port 4 70.1%,
  shared 54.3%; fail on the pin columns of port 0's and port 6's SRAMs
  (-0.056 and -0.064 um from an M5 strap), which is full-1's grid.
- ``make selftest-clock``: the clock checks fail on their bad inputs. The
  trunk report's fail on a missing SPEF folder was run by hand (``no
  parasitics /nonexistent/SS.spef``) and is in ``selftest-clock`` since.

The own misses are rows of ``signoff/pending`` without a colon
(``clock_insertion_skew``, ``sram_pin_columns``, ``routed_annotation``).
