Clean-checkout run with the moved straps (full-2)
=================================================

full-2 is ``make signoff THREADS=8`` in a fresh clone with an empty build
folder, started from 21455b2, in which the M5 strap pairs start 3.228 um from
the core's west edge (0.300 in full-1). The clone was brought up to d0fc5db
(ECO changes only) while the run was in placement. It stopped in global
route.

Stages
------

Times are wall-clock seconds and peak memory from ``logs/times.txt``.

=============  ======  ========  =============================================================
Stage          s       GB        Result
=============  ======  ========  =============================================================
synth          537     0.8       as full-1
floorplan      200     1.1
pdn            213     1.8
place          2,626   1.5
legalize       495     2.5
cts            420     1.8
cts_repair     998     2.8       setup -5.6 ps, hold -135.1 ps: the same as full-1
global_route   2,606   3.3       stopped: GRT-0116, 113 overflows after 50 extra iterations
=============  ======  ========  =============================================================

Global route
------------

The first global route ended with::

  Layer  Resource  Demand   Usage (%)  Max H / Max V / Total Overflow
  M2      611830   279668   45.71%     3 / 0 / 14
  M3     1004303   453022   45.11%     1 / 4 / 11
  M4     1011073   339450   33.57%     7 / 1 / 51
  M5     1037730   168563   16.24%     1 / 2 / 5
  M6      724798    98354   13.57%     3 / 0 / 30
  M7      771349     6481    0.84%     1 / 1 / 2
  Total  5161083  1345538   26.07%     16 / 8 / 113

Every overflowing cell of its congestion report lies at x 88.9 to 91.2 um and
y 80.9 to 102.0 um, beside the east edge of the list memory at the inner
corner of the L, and all of it is horizontal. full-1, with the same placement
and tree, had no overflow there.

Grid experiments
----------------

To tell the grid from the placement, full-2's tree database
(``4_2_cts_repair.odb``) was given new grids by a script outside the flow
(``pdngen -ripup``, then the core and SRAM grids of ``flow/pdn.tcl``) and
globally routed once with the flow's layer adjustments (first global route
only, no repair, 8 threads):

=================================================  =====  ========  ======================================
Grid                                               M2     Overflow  Note
=================================================  =====  ========  ======================================
straps at 3.228 um (full-2's grid)                 0.5    113       as full-2
straps at 2.028 um (also clear of every column)    0.5    18        M4 10, M2 4, M6 4
straps at 0.300 um (full-1's grid)                 0.5    0         same resource and demand as full-1
straps at 0.300 um, cut over the pin columns       0.5    5         M2 3, M4 1, M6 1; 39 minutes
straps at 0.300 um, cut over the pin columns       0.45   0         25 minutes
=================================================  =====  ========  ======================================

With 3.228 a pair stands at x 90.65 to 90.96 um, against the inner corner
where the routes between the shared region and the arm turn; the stacked vias
from that pair down to the M2 rails take the horizontal tracks that those
routes need. With 0.300 the nearest pairs are at x 87.72 to 88.03 and 93.12
to 93.43 um. The grid now keeps the 0.300 offset and cuts the straps that
cross a pin column over that SRAM only (``flow/pdn.tcl``, d7fe3b8): four
segments, the VDD and VSS straps over port 0's and port 6's columns. Its pdn
stage on full-2's macro database gave a connected grid on both nets
(PSM-0040), and every pin column 0.366 um or more from a strap (5.12 and 5.13
um at ports 0 and 6).

That grid left 5 overflows, at x 90.1 to 90.6 um and y 86 to 88 um. The list
memory stands at x 81.9 to 90.3 um from y 95.0 um up, and the notch's top
edge is at y 81 um, so the horizontal routes between the leg and the arm of
the L pass through a band 14 um high there; with full-1's grid the same
route had ended at no overflow after 40 extra iterations, so the corner is
close to its limit with either grid. With M2 keeping back 0.45 of its tracks
rather than 0.5 (7% more M2 resource, 656,593 against 611,830) the route
ended with none (``flow/global_route.tcl``, 3f66a14). A floorplan with more
room at that corner is the lasting fix; it needs a new placement and is not
in this run.

ECO on full-1's routed database
-------------------------------

The ECO stage of 05af205, which reads the SDC after the extracted wires, was
run on full-1's routed database (``5_2_route.odb``) outside the flow, with
the final stage after it: 143 cells to a faster flavour and 35 to a slower
one, setup +1.95 ps and hold -2.55 ps on the flow's extraction. ``signoff run
--only slack`` on that result gave ``setup_slack_ns=0.001947
hold_slack_ns=-0.002551``, against -16.1 and -2.55 ps for full-1's own final
database: the misses at ``tx_ready[0]`` were met, and port 7's hold was not.
