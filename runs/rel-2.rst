Clean-checkout run of dfeecb1 (rel-2)
=====================================

rel-2 is ``make signoff SIGNOFF_ARGS=--record THREADS=12`` in a fresh clone of
dfeecb1 with an empty build folder, started at 11:24, meant as the release
run. It is the first run of the current flow through detailed routing: fences
for each port's tile, the matched clock trunk with flow-built leaf trees, the
SRAMs on the M4 track grid, port buffers at legalization, pins on the block's
tracks, ``sort`` after ``splitnets`` in synthesis, and detailed routing without
an iteration cap. The flow's stages pin their own thread count (8,
``flow/settings.tcl``); THREADS sets the ORFS synthesis and the checks.

The run stopped in the stage ``eco_route`` with DRT-1231 (below), so it is not
an uninterrupted run and gives no sign-off result. The stage was changed once
and run again in the same folder (see "ECO route run again").

Stages
------

Wall-clock seconds and peak memory from ``logs/times.txt``.

=============  =====  =====  ===============================================================
Stage          s      GB     Result
=============  =====  =====  ===============================================================
synth          418    0.8
floorplan      151    1.1
pdn            159    1.8
place          895    1.5    setup +17.04 ps at SS on ideal clocks
scan_stitch    63     0.6
legalize       269    2.5    27 port buffers in 14 nets, 8 cells resized
cts            325    1.9
cts_repair     650    2.9    8,477 hold buffers; setup +0.54 ps, hold +14.53 ps
global_route   880    4.4    no overflow; after repair setup -16.73 ps, hold -0.65 ps
detail_route   6,228  22.3   0 violations after iteration 7
eco            412    3.6    no flavour swap; setup +1.31 ps, hold -14.90 ps
eco_route      \-     \-     stopped in its detailed route with DRT-1231
=============  =====  =====  ===============================================================

Clock tree
----------

``scripts/trunk_report.tcl`` on the tree stage's database (``4_2_cts_repair.odb``),
wires estimated from placement (``rel-2_trunk_tree.txt``): clk_core 347.5 ps of
insertion and 65.5 ps of skew at SS, 242.9 and 50.1 ps at FF; clk_ptp 142.3 and
8.6 ps, clk_cfg 150.6 and 9.5 ps at SS; 86.9% of the clk_core registers behind a
regional gate; PASS at SS and FF. 5 port registers stand outside their tiles
(3 of port 1's, 2 of port 3's), against 1,083 of port 7's in full-4. Each port's
gate arrives at 170.8 to 177.0 ps at SS and its registers spread 35.2 to 50.5 ps.
Cells per region at the floorplan (``region_area.txt``): 8,249 to 8,387 a port,
45,315 in the shared region. The routed trunk has not been extracted in this run.

Global route
------------

No overflow after the extra iterations, usage 29.66%, 1,146,162 um of wire.
Repair on its parasitics buffered 60 nets (114 buffers), resized 22 cells and
inserted 37 hold buffers; after the incremental route the estimate read setup
-16.73 ps and hold -0.65 ps.

Detailed route
--------------

Pin access took 17.6 minutes, and the iterations, with no cap, went::

  iteration   0       1      2      3      4      5      6      7
  violations  40,689  6,030  4,158  116    9      1      1      0
  minutes     26.2    26.5   19.4   9.3    0.8    0.1    0.1    0.6

The router converged to no violation in 83 minutes, peaking at 21.8 GB. full-1 to
full-5, with the SRAM pins 6 nm off their M4 tracks, had stopped at 150 to 1,733
violations after iteration 6, all at the SRAM pin columns (``pin_escape.rst``).
The routed layout is ``img/rel-2_routed.png``.

ECO
---

On the routed database's extracted wires the ECO stage read setup +1.31 ps (SS)
and hold -14.90 ps (FF), and made no flavour swap. ``eco_route`` then found 143
pins over their slew limit, of which its ``repair_design`` left 6, and put 12
delay cells on hold endpoints (``u_filter.out_entry[52]`` SI -14.90 ps to +3.70
ps, ``u_registers.reg_write`` SI -5.31 to +10.73 ps, ten ``u_ingress.spare_q``
and queue inputs from +2.7 to +4.9 ps up to their 5 ps margin): setup +1.31 ps,
hold +3.70 ps before routing, 23 cells new or resized. Excerpt of the timing
report in ``rel-2_eco_worst.txt``.

Its detailed route then stopped in the first iteration with DRT-1231: the SE
pin of ``u_gcl.g_tracker[1].u_tracker.next_base[0]``, a flop that no edit
touched, had no access point.

ECO route run again
-------------------

To test whether the old wires around the pin had taken its access, the stage
was run again in the same folder (``make signoff``, resumed) with one change:
the nets of every cell within 2 um of a new or resized cell were routed again
too (1,739 cells beside the 23, 2,497 nets). Its detailed route stopped with
DRT-1231 on the same SE pin, 32 minutes in (24.7 GB at its peak). So the wires
are not the cause; the pin lacks access where the cells stand after the ECO's
legalization, which moved the delay cells in beside the flop. The change was
not kept. Open: find which cell takes the pin's access (the delay cell on
``u_gcl`` or a cell that ``detailed_placement`` shifted), and keep the ECO's
cells off the pins of their neighbours (placement padding on the new cells, or
a legalization that leaves the old cells where they stand and checks pin
access before routing).

No final database, GDS, views or sign-off result came from rel-2. The latest
signed-off figures stay those of full-4 and full-5.
