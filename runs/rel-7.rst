rel-7: the mended RTL through the flow
======================================

rel-7 takes the RTL with the seven mends made after release 1.0 (start searches
of their own, the drop link's stall before the take, refused schedule writes,
the tracker's pointer, the refill slot and the shapers' own tick) through the
unchanged flow: ``make gds THREADS=14`` in a clean checkout with an empty build
folder. The flow, the outline and the settings are release 1.0's.

The first start, at 6e65530, was stopped after the tree stage (rel-7a), when
the floorplan check read its placement outside the start band. We tried tiles
sized from that placement and stopped that run in the floorplan stage, because
the outline broke the limits' die area goal (below). The run was then started
again at 91c3f53 with release 1.0's outline in the same folder. Its macro
placement came out with the same content (the stage stamps' hashes matched), so
the grid, placement and tree of the first start were kept, and the run went on
from the tree's repair.

Synthesis and start
-------------------

Synthesis gave 138,311 cells (118,874 without ABC's buffers), 21,851 flops and
287 clock gates, against 128,133, 21,385 and 277 for release 1.0's RTL. Most of
the growth is the twelve start searches (732 cells and 47 flops each), the
drop queue's two more words, and the port queue's ring write from the input
register (about 137 cells a port). ``scripts/unit_cells.py`` gives the table
by unit in the plan's Size section. The size check allows 78,000, so the count
stands in ``signoff/pending``.

The floorplan check on rel-7a's placed database::

   utilization over the L: 56.4% (24467 of 43374 um2)
   FAIL utilization over the L at the start is 56.4%, outside 54% +/- 1.5 points
   utilization port0   53.7%
   ...
   utilization port7   54.5%
   utilization shared  62.3%

Release 1.0's RTL read 54.1% in the same outline (place-4). The searches and
the drop queue sit in the shared region, which grew by about 1,000 um2. Tiles
sized from this placement at 54% (port tiles 4,000 um2, shared region 14,500
um2) give a bounding box of 373.680 x 186.840 um, or 69,818 um2, and the
limits hold the die to 66,845 um2, the bounding box of the outline that the
design uses. The outline is part of the block's contract with the chip, so it
stays, and the start stands in ``signoff/pending`` with its figure. The check
reports a start within a point of that figure as the listed miss.

Stages
------

Wall-clock seconds from ``logs/times.txt``; figures from the stage reports.

=============  =====  ===============================================================
Stage          s      Result
=============  =====  ===============================================================
synth          270    138,311 cells
place          826    setup +21.39 ps (ideal clocks)
legalize       169    setup +11.84 ps; 29 port buffers
cts            224
cts_repair     439    7,816 hold buffers; setup +31.59 ps, hold +13.93 ps
global_route   366    no overflow; setup +11.66 ps, hold +10.43 ps
detail_route   2,116  40,718, 5,933, 4,191, 139, 6, 0 violations
eco            211    0 timing swaps, 6 slew swaps; setup +26.48 ps, hold +2.30 ps; 125 pins
                      over the slew limit
eco_route      2,443  3 hold cells, 53 cells new or resized; whole die routed again, 0
                      violations
eco_final      232    4 slew swaps; setup +25.68 ps, hold +5.99 ps; 88 pins over the
                      slew limit
final          353    setup +25.68 ps, hold +5.99 ps (the flow's own report)
gds            23
=============  =====  ===============================================================

Release 1.0 had setup +7.03 ps and hold +14.66 ps after the tree repair (7,648
hold buffers), and +9.00 and +9.91 ps after global route. The clock gates of
the trunk arrive at 152.1 to 159.3 ps on the global route's parasitics, and the
21,724 sinks spread over 65.1 ps.

The picture of the final database, drawn with its wires by
``scripts/layout_image.tcl`` (``IMAGE_ROUTING=1``), is ``img/rel-7_final.png``.

Slew
----

The ECO route ended with 88 pins over the slew limit on the flow's own
estimate, where release 1.0's ended with none. Before it the ECO counted 125,
and 2,338 pins stood within 15% of the limit (over 272 ps), most of them on the
outputs of the ``scan_en`` buffer tree (``scan_en_leaf_*``), which the ECO
route's repair leaves because it buffers only cell inputs::

   eco_route: slew: 2338 pins over 272.0 ps
   eco_route: slew at scan_en_leaf_135/Y: not a cell's input, left
   eco: 4 slew swaps, 88 pins over their slew limit

Sign-off's pins over the limit (below) all lie on two nets that the ECO
route's own ``repair_design`` made, where the outputs of the ``scan_en`` tree
were within the limit; rel-8 (``rel-8.rst``) traces them and mends the stage.

Sign-off
--------

``signoff run signoff/eqs.toml -D flow=build/flow`` with an ``--out`` folder of its
own, in the run's checkout, both modes at every corner, before the views were built: SIGNOFF
FAIL, 23 checks passing, ``size`` open. Passing: slack (42 of 42, setup and
hold in both modes at SS, TT and FF), clocks, LVS, DRC, routing, parasitics,
IR, power (39.91 mW), equivalence, gate-level simulation, crossings, coverage,
mutants and goals. The failures:

==============  ===================================================================
Check           What failed
==============  ===================================================================
electrical      slew: 40 pins over at SS, 60 at TT, 88 at FF in each mode; worst
                ``_141106_/B``, 0.3838 ns at SS and 0.4207 ns at FF (limit 0.32)
constrained     shift mode: ``scan_en`` timed from all three clocks, with the copies
                of the other clocks made false paths, which sign-off does not take
                as a bound on a crossing
sdc             shift mode: ``test_mode`` had no port budget
rebuilt         no views built
faults          the planted chain fault's clean run failed, because this commit's
                floorplan check failed on the start utilization, which it did not
                yet report as the listed miss
record          cell area, cells, power, wire length, timed and excepted endpoints
                moved beyond 2% of release 1.0's record
==============  ===================================================================

The shift constraints were mended after this run (scan_en from clk_core alone
with a 0.2 ns budget and its crossings bounded to 1.25 ns, test_mode budgeted
at 5 ns), and CI's early sign-off passes on them; they have not been timed on
this run's final database. The floorplan check now reports the start as the
listed miss. The record is release 1.0's and has to be written again for the
new RTL with ``--record``.

CI (ci-7)
---------

``.ci/run`` in a clean checkout of 0cf2aef with an empty HOME (``make ci``):
passed, in 33 minutes. The sign-off command's bench (17 of 17), coverage
(99.5% of lines, 1,025 of 1,030, and 99.4% of branches, 514 of 517) and mutants
(30 of 30, 20 of 20) passed, with 999 descriptors accepted and 500 issued per
1,000 cycles and a latency of 8. So did the four-state check, the unit benches,
the views' read-back test, the CI checks in both modes, ``signoff run --early``
and the self-tests. The quick CI placement reads 55.3% over the L, within the
start band, since it skips repair.

Open at this record
-------------------

The run reached the GDS at 19:50 on 2026-12-24. The hand-off views were not
built, so the committed views are still release 1.0's. What followed: the slew
above, the views, sign-off again
with the mended shift constraints and ``--record``, our own checks (the
gated-flop share may come close to its 85% target, since the twelve start
searches add about 400 ungated flops), and then this record, the views and the
README.
