Clean-checkout run with the cut straps (full-3)
===============================================

full-3 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh clone
with an empty build folder, started from d7fe3b8, in which the M5 straps
keep full-1's offset and are cut over the SRAM pin columns that they cross
(``full-2.rst``). The flow pins its own thread count (8, ``flow/settings.tcl``),
so every stage ran on 8 threads as in full-1. Two commits were pulled into the
clone while it ran, each before the first stage that reads the files it
changes, so that the run is the same as a clean checkout of the later commit:

- 3f66a14 (``flow/global_route.tcl``, M2 keeps back 0.45 of its tracks),
  pulled while the tree was being repaired;
- 05af205 (``flow/eco.tcl`` and ``flow/final.tcl``, the SDC read after the
  extracted wires), pulled at the same time.

No stage before global route reads either file, and every stage up to the
tree repair gave full-1's figures.

Stages
------

Times are wall-clock seconds and peak memory from ``logs/times.txt``.

=============  ======  ========  =============================================================
Stage          s       GB        Result
=============  ======  ========  =============================================================
synth          448     0.8       as full-1
floorplan      135     1.1
pdn            169     1.8       4 strap segments cut (ports 0 and 6)
place          2,385   1.5       setup +9.37 ps at SS on ideal clocks, as full-1
legalize       415     2.5
cts            326     1.8
cts_repair     782     2.9       9,927 hold buffers; setup -5.6 ps, hold -135.1 ps, as full-1
global_route   2,278   4.2       no overflow; after repair setup -18.2 ps, hold -3.4 ps
detail_route   5,412   22.0      iterations 0 to 6; 161 violations left (full-1 1,733)
eco            413     3.5       202 cells faster, 5 slower: setup +4.86 ps, hold -8.68 ps
final          447     4.3       setup +4.86 ps, hold -8.68 ps on the extracted wires
gds            24      1.1       SRAMs as empty cells
=============  ======  ========  =============================================================

Global route
------------

The first global route ended with no overflow, as in the experiment on
full-2's tree database::

  Layer  Resource  Demand   Usage (%)  Overflow
  M2      656593   305596   46.54%     0
  M3     1005036   446459   44.42%     0
  M4     1011228   313525   31.00%     0
  M5     1037246   163756   15.79%     0
  M6      723258   102952   14.23%     0
  M7      771349     7378    0.96%     0
  Total  5204710  1339666   25.74%     0

Repair on its parasitics buffered 76 nets for slew (139 buffers), swapped
328 cells to a faster flavour and inserted 335 hold buffers. It ended at
setup -18.2 ps (``u_gcl.g_tracker[2].u_tracker.open_ticks[14]``, SS) and hold
-3.4 ps (port 1's queue heads, FF), where full-1 had +1.9 and +1.4 ps.

Detailed route
--------------

Pin access took 17 minutes, and the iterations went as follows (full-1's
counts in the second row)::

  iteration   0       1      2      3      4      5      6
  violations  36,493  4,486  3,121  326    202    179    161
  full-1      37,184  5,855  4,730  1,864  1,751  1,736  1,733
  minutes     21.7    24.3   15.7   5.5    1.0    1.0    1.0

``scripts/route_drc_summary.py`` on the router's report
(``full-3_route_drc.txt``)::

  Short M4 103, Metal Spacing M4 43, Lef58EolKeepOut M4 11, Short M5 3,
  Lef58CutSpacingTable V4 1
  within 2 um of each queue SRAM 17 to 23, of the stream memory 3, of the
  list memory 0, elsewhere 0

Port 0's and port 6's SRAMs, which had 811 and 803 in full-1, now have 23
and 18, as many as the other queue SRAMs, whose pin columns were never under
a strap. What is left is the kind that full-1 had at those others: 103 slivers
of 3 to 5 nm where a pin's M4 wire meets the macro's outline (the router
names the net and the macro), and 54 spacing and end-of-line faults between
a pin's wire and the macro's own M4 supply stripes (VDD or VSS named).

ECO and final timing
--------------------

The ECO stage read the SDC after the extracted wires (05af205). Before its
swaps, setup was -22.32 ps (SS) and hold -8.68 ps (FF). One round took 202
cells to a faster flavour (setup +4.86 ps). The hold round slowed 5 cells and
left the worst endpoint where it was::

  hold  clk_core  g_port[1].u_port.u_queue.g_class[3].u_head.head_entry[29]$_DFFE_PP_/D  -8.68 ps (FF)
        and three more head_entry bits of the same queue head, -1.74 to -0.48 ps

The path is ``next_entry[29]`` to ``head_entry[29]`` through a NOR2 and an
AO21, both RVT already, with 236 ps of setup to spare. The capture register
is clocked 73.6 ps after the launch one (340.4 against 266.9 ps at FF): the
two hang on different clock gates' trees, and the capture pin's wire from its
buffer adds 18.5 ps with 56.6 ps of slew. A delay cell on the data pin would
mend it, and the stage inserts none (it changes no wire). The final stage
gave the same figures on its own extraction.

Own checks on the final database
--------------------------------

While sign-off ran, the own scripts were run by hand on the final database
(``make own-checks`` had not yet been reached):

- ``scripts/scan_shift`` passed: a pattern through each of the 12 chains of
  the final netlist (21,379 scan flops) arrived intact at its ``scan_out``.
- ``scripts/xcheck_netlist`` passed: no control output unknown after reset.
- ``scripts/trunk_report.tcl`` with sign-off's extracted wires failed on
  clk_core (``full-3_trunk.txt``): 571.4 ps insertion and 255.7 ps skew at SS
  (405.4 and 187.7 ps at FF) against 350 and 80 ps. clk_ptp (134.7 and
  4.0 ps) and clk_cfg (140.4 and 7.7 ps) pass, and 86.9% of the clk_core
  registers sit behind a regional gate (at least 85%). The spread is widest
  at port 7 (255.7 ps, 1,083 of its 1,915 registers outside its tile) and
  port 1 (148.3 ps, 898 outside); the other seven regions spread 72 to 88 ps.
- ``scripts/check_floorplan.tcl`` checked the SRAM pin columns (each at
  least 0.366 um from an M5 strap) and then crashed at its routing-layer
  check, which asked a routed wire for shapes that the database does not
  give. The check now reads the wires from a DEF of the database (6c08b7a);
  run by hand on this database it read 2,680,073 routed segments, none off
  the signal layers, and passed, and with the signal layers narrowed to M1 to
  M6 it failed on the 301 nets that use M7. Utilization over the L is 59.3%
  (25,714 of 43,374 um2): port 0 43.4%, ports 1 to 5 67.6 to 70.1%, port 6
  59.6%, port 7 34.3%, shared 54.4%.

Sign-off
--------

Sign-off had written its extracted wires for the three corners and was
timing them when the machine that ran full-3 was shut down; the build folder
was lost with it, and full-3 has no sign-off result. ``full-4.rst`` is the
same run repeated from 6c08b7a, which holds the two pulled commits and the
floorplan check's fix.
