Repeatability and the tree stage's hold margin (repeat-1)
==========================================================

full-3 and full-4 took the same commit's inputs from clean checkouts and
already differed at the end of the place stage (+9.4 and +9.1 ps of setup).
These runs find the step that does not repeat. Each stage was run twice on
one input, side by side, and the databases compared byte for byte with
``cmp``. The input databases come from rel-1, the clean-checkout run of
d6602bc at 8 threads (section "rel-1" below), and from p5 (runs/tree-1.rst).

Synthesis
---------

Two syntheses of d6602bc in one checkout (s1, s2, one thread each, side by
side) wrote the same canonical RTLIL, the same design after the fine pass and
the same design after ABC, and then differed after ``splitnets``. Their
netlists have the same 128,133 cells, line for line, but from line 708,281
on, where the assign buffers that ``insbuf`` adds begin, in another order and
so under other names. The resynthesis of full-4's checkout in its own folder
differs from full-4's netlist in the same way, as does rel-1's from another
checkout's.

``splitnets`` keeps the wires that it splits in a map ordered by the wires'
addresses in memory, and adds the new one-bit wires in that order. The order
then carries through ``opt_clean`` into the connections that ``insbuf``
buffers. The synthesis script now runs ``sort`` after ``splitnets`` (commit
57fe141), which puts the wires in name order. Two syntheses with it, in two
checkouts in different folders (s3, s4, side by side), wrote identical
netlists, whose sorted lines equal s1's. The source paths in the RTLIL are
relative, so the folder does not enter.

Placement to the tree
---------------------

q1 and q2 ran the stages ``place``, ``scan_stitch``, ``legalize``, ``cts``
and ``cts_repair`` from rel-1's ``2_5_scan.odb`` at 3 threads each. Every
database of q1 equals q2's, and each equals rel-1's, which ran at 8 threads:

======================  ============  ============
Database                q1 and q2     q1 and rel-1
======================  ============  ============
``3_1_gpl.odb``         equal         equal
``3_2_stitch.odb``      equal         equal
``3_3_place.odb``       equal         equal
``4_1_cts.odb``         equal         equal
``4_2_cts_repair.odb``  equal         equal
======================  ============  ============

So the timing-driven placement, the scan stitch, legalization with the port
buffers, the trunk and leaf trees and the repair after them repeat exactly,
and do not depend on the thread count.

Global route
------------

g5a and g5b ran the ``global_route`` stage at 4 threads on p5's
``4_2_cts_repair.odb``, side by side. ``5_0_grt_raw.odb``, ``5_1_grt.odb``,
the guides, the congestion report and the timing report are equal.
Whether the global-route stage at 4 threads gives the same databases as at 8
was not found out: the comparison of q1's stage (4 threads) with rel-1's (8
threads) was cut off with the machine, and both build folders were lost.

Not yet run twice: detailed routing, the two ECO stages, the final stage and
the views. Until they are, a rebuilt view that differs from the committed one
can come from any of them.

Hold margin at the tree stage
-----------------------------

Repair after the tree fixes hold to a margin of 15 ps, and 7,442 of the
8,199 endpoints that it buffered in r1 were scan inputs (runs/tree-1.rst).
h5m repeated p5's repair on p5's tree with a margin of 5 ps, and then the
global-route stage, whose repair keeps its own margin of 10 ps. All at 4
threads, on wires estimated from placement and then from the global route:

======================================  ==================  ==================
Figure                                  p5 / g5a (15 ps)    h5m (5 ps)
======================================  ==================  ==================
hold buffers after the tree             8,420               1,456
setup / hold after the tree's repair    +8.8 / +14.1 ps     +8.8 / +4.8 ps
hold buffers at global route            48                  1,207
setup / hold at global route            -10.0 / +3.2 ps     +2.2 / +6.5 ps
setup TNS at global route               -26.5 ps            0
global-route wire                       1,142,843 um        1,104,994 um
global-route usage, overflow            29.58%, 0           28.62%, 0
======================================  ==================  ==================

With the smaller margin the flow adds 2,663 hold buffers in place of 8,468,
the global route is 3.3% shorter, and setup at global route is better by
12 ps, since fewer buffers crowd the port tiles. The worst hold endpoints at
global route are still scan inputs of port 1's and port 3's queues (+6.5 to
+9.0 ps). Whether hold then holds after detailed routing and extraction has
not been run, so the flow keeps 15 ps until a routed run shows it.

rel-1
-----

rel-1 was ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean checkout
of d6602bc with an empty build folder, meant as the release run. Stage times:
synthesis 363 s, floorplan 116 s, power grid 143 s, placement about 960 s,
legalization 224 s, tree 279 s, repair after the tree 552 s, global route
802 s. Global route ended with no overflow, setup +9.78 ps and hold +10.01 ps
on its parasitics, after 44 hold buffers. Detailed routing ended its first
iteration with 25,598 violations and was in its second when the machine was
shut down; the build folder was lost with it, so no figure after global route
exists and the run gives no sign-off result.
