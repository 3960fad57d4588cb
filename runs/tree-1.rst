Clock tree by construction (tree-1)
===================================

full-4's clk_core tree missed both of its limits by far (572.7 ps of insertion
and 256.2 ps of skew at SS, on the final database with sign-off's extraction).
Its trunk report showed where the time went: a thousand of a port's registers
outside the port's tile, gates reached through chains of BUFx2 delay cells
(gate arrivals of 186 to 244 ps), and leaf trees of 180 to 250 ps below each
gate. These runs rebuild the placement constraint, the trunk and the leaf
trees, and judge each at the tree stage. All ran at 8 threads, with wires
estimated from placement (M5 for clock nets), at SS unless named.

Runs
----

=======  ==================================================================  =====================================
Run      What                                                                Input
=======  ==================================================================  =====================================
c0       new trunk and leaf trees on full-5's placement (no fences)          full-5's ``3_3_place.odb``
fence1   fences as odb regions, as the floorplan stage makes them            full-5's ``2_5_scan.odb``
p3, p3b  fences without the SRAMs in their groups, global placement only     macros on the M4 track grid
p3c      fences with the work-arounds below, global placement only           macros on the M4 track grid
r1       the committed flow from ``macros`` to global route                  commit 556b153's scripts
r2       r1 with the stream table and list memory against the west edge     this record's last section
p4       r1's placement, leaf groups cut in proportion (not adopted)         r1's ``3_3_place.odb``
=======  ==================================================================  =====================================

Fences on the L
---------------

With the nine regions as fences the placer diverged, as in the first runs
(fence1)::

   [INFO GPL-0017] Fixed instances area:        29035.283 um^2    (region port0, area 4031.953)
   [INFO GPL-0019] Utilization:                    -5.754 %
   [ERROR GPL-0307] RePlAce divergence detected ...

Each fence is charged with every dummy cell of the die, that is the notch and
the SRAM halos. With the die and core set to their bounding box for the stage,
rows in the notch, fixed SRAM-sized blockers over it and the halo blockages
lifted, the fences carry no dummy cells. Two more faults followed. The shared
cells stalled at an overflow of 0.14 and the placer diverged again, cured by
``-max_phi_coef 1.02``. And a fence counts only its own members, so a fifth of
the port's cells lay over the port's SRAM (10,771 cells over SRAMs and halos)
until each SRAM joined its port's group (1,454, all in the halos, which the
legalizer clears). A fence made of several rectangles changed nothing, since
the placer takes its bounding box: the two trials (p3 with one rectangle a
fence, p3b with the tile less its SRAM in three or four) gave the same
placement, instance for instance, which also shows global placement repeating
exactly at 8 threads.

The fenced placement then ran into the resizer: repair after global placement
did not finish in 50 minutes. It re-estimates the 21,648-pin ``scan_en`` net
after every change to a scan flop. Built ahead of repair, the ``scan_en`` tree
took repair on the same placement to 230 s, and the whole place stage of r1 to
762 s (full-4: 2,028 s).

==============================================  ==================  ==================
Figure                                          full-4 (guides)     r1 (fences)
==============================================  ==================  ==================
port registers outside their tile, per port     462 to 1,083        0 to 3
utilization of the port tiles after legalizing  31 to 70%           52.2 to 53.5%
utilization of the shared region                51%                 56.9%
setup at the end of the place stage             +9.1 ps             +24.2 ps
setup after legalization (port buffers in)      \-                  +8.9 ps
half-perimeter wire, legalized                  559,000 um          703,000 um
==============================================  ==================  ==================

The fences cost a quarter more wire, since each port's logic can no
longer lean towards the shared region, and timing still met at placement.

Trunk
-----

Each tap now stands at the centre of its region's sinks, and one chain of
BUFx16f (a head beside the root, one repeater, the tap buffer) runs to each.
A chain to a near tap puts its repeater aside from its path, so that it drives
as much wire as the longest chain, and six passes move the repeaters until the
gates' clock pins agree. In r1::

   trim 1, target 176.8: shared 178.3 port0 199.3 port1 177.3 ... port7 176.8
   trim 6, target 176.8: shared 177.0 port0 170.7 port1 176.9 ... port7 176.8

Port 0's repeater, in the leg, jumps between two legal places, and its chain
ends 6 ps early. No delay cell sits in the trunk. Gate arrivals are 170 to 177
ps (full-4, final: 186 to 244 ps).

Leaf trees
----------

Below each gate: middle buffers, a level of second clock gates and of buffers
for the registers without one, and leaf buffers of up to 20 sinks. Each
region's enable register and the shared free registers hang on the free
branch, whose mean the stage brings to the gated one with 42 BUFx4f ahead of
the free buffers (five or six per port, for the enable register alone). The
tree builder is left with clk_ptp and clk_cfg.

In r1 the gate-to-register time is 126 to 140 ps on average. The latest
registers sit behind second gates that drive six or seven leaves (51 ps in
the gate, 36 in the leaf), the earliest behind second gates with one leaf.
Cutting the leaf groups in proportion to their count (p4) moved the latest
register from 353.0 to 350.3 ps and made some ports later, so it was not
adopted.

Results at the tree stage
-------------------------

``scripts/trunk_report.tcl`` on r1's ``4_2_cts_repair.odb`` (wires from
placement, late derate), against full-4's final database (sign-off's
extraction):

==============  =================  =================  ===============  ===============
Clock, corner   r1 insertion       r1 skew            full-4           limit
==============  =================  =================  ===============  ===============
clk_core, SS    353.0 ps           72.4 ps            572.7 / 256.2    350 / 80
clk_core, FF    251.2 ps           59.9 ps            406.8 / 188.0    350 / 80
clk_ptp, SS     139.9 ps           5.7 ps             134.7 / 3.9      350 / 80
clk_cfg, SS     150.7 ps           9.0 ps             140.3 / 7.7      350 / 80
==============  =================  =================  ===============  ===============

clk_core misses insertion at SS by 3.0 ps on placement wires, at the shared
region's latest gated registers. The trunk runs on M6 and M7 at double width,
which the M5 estimate overstates, so extraction after routing should read
less. The gated share stays at 86.9%. Repair on the tree inserted 8,586 hold
buffers (full-4: 9,927) and ended at +5.3 ps of setup and +14.4 ps of hold
against its 15 ps margin. Before it, the worst hold was -29.4 ps at the list
memory's data input (FF), and the worst setup -218.3 ps at port 7's enable
register, whose wake terms come from the shared region.

Global route of r1
------------------

The global-route stage of r1 did not converge: after 50 congestion iterations
the router took the double spacing off a trunk net and began another 50::

   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_trunk_port0_0_net
   [INFO GRT-0102] Start extra iteration 1/50

It was stopped there. The same tree database routed with ten iterations and
congestion allowed shows where::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              658610        282036           42.82%             6 /  1 / 276
   M4             1011504        411969           40.73%             7 /  0 / 1027
   M6              723258        189732           26.23%             3 /  0 / 1077
   Total          5207041       1672831           32.13%            18 / 10 / 2525

All 2,525 overflows lie between x = 80 and 100 um, on the boundary between the
shared region and port 1's tile, where the stream table and the list memory
stood in R0 against the east side of the west end (x = 81.5 to 90.4 um, y = 95
to 180 um). Every route between the shared region and the arm must cross that
line, and over an SRAM only M6 runs east to west, since the SRAMs obstruct M1
to M4. Without fences a thousand of each port's registers sat west of the line
and took much of that traffic inside the shared region. Total demand rose by a
quarter over full-4 (1.67 against 1.34 million), as the placed wire did. The
two SRAMs now stand in MY against the west edge of the west end (run r2).

Where the hold buffers go: on r1's tree before repair (both corners, wires from
placement, ``scan_en`` free), 650 endpoints miss hold, 162 of them scan inputs;
1,049 have less than 5 ps, and 8,199 less than the stage's 15 ps margin, 7,442
of those scan inputs. So the skew itself now costs a few hundred buffers, and
the margin, which the flow holds at the tree stage to cover what routing adds
at FF, costs the rest, almost all on the short shift paths between neighbours
in a chain, whose wires routing hardly changes. The next run should try a
smaller margin at the tree stage and leave the global-route stage's hold
repair, on routed wires, to cover the rest.

Not done here: routing and extraction of r1's tree, the margin above, and a
leaf tree that follows the scan chains.

Run r2: the shared SRAMs against the west edge
----------------------------------------------

r2 is r1's flow with the stream table and the list memory moved to the west
edge of the west end (commit 481c96e), from ``macros`` to the end of the
global-route stage (picture ``img/placed_r2.png``, excerpts ``r2_trunk_grt.txt``
and ``r2_grt_worst.txt``). Global routing converged after 10 congestion
iterations with no overflow (full-4: 33)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              658761        287074           43.58%             0 /  0 /  0
   M4             1012005        393256           38.86%             0 /  0 /  0
   M6              723258        192819           26.66%             0 /  0 /  0
   Total          5208359       1544668           29.66%             0 /  0 /  0

==================================================  ==============  ==============
Figure                                              full-4          r2
==================================================  ==============  ==============
setup after placement and legalization (ideal)      +9.1 ps         -2.3 ps
tree stage after repair: setup / hold               -5.6 / -135.1   +4.5 / +13.0
hold buffers at the tree stage                      9,927           8,592
global route: overflow, congestion iterations       0, 33           0, 10
global-route wire                                   1,022,146 um    1,144,812 um
global-route stage after repair: setup, TNS, hold   -31.5, -538.6,  -27.1, -192.8,
                                                    -1.6 ps         +6.0 ps
clk_core at SS, insertion / skew (trunk report)     572.7 / 256.2   353.7 / 71.7
clk_core at FF                                      406.8 / 188.0   248.8 / 55.9
==================================================  ==============  ==============

full-4's clock figures are from its final database with sign-off's
extraction, r2's from the global-route database with wires estimated from
placement, so they are not alike. The tree-stage figures are the flow's own
after that stage's repair, worst of SS and FF. full-4's hold of -135.1 ps is
what its repair could not mend (RSZ-0064, a port 7 scan input).

The worst setup endpoints at global route are the enables of three of the
shared region's second clock gates (-27.1 ps), which the tree stage moves to
the centre of their registers, away from the logic that drives their enable,
and port 0's queue read pointers (-25.8 ps). The tree stage should leave a
second gate between its enable's driver and its registers. Detailed routing of
r2 was not started: it takes about 100 minutes, and the pin escape on the die
is still to be seen there.

A second gate halfway between the place the placer gave it and its registers'
centre (p5, on r2's placement) read better at the tree
stage on every count:

================================================  ==============  ==============
Figure                                            r2              p5
================================================  ==============  ==============
latest clk_core register at the tree stage (SS)   355.9 ps        349.5 ps
setup before the tree stage's repair (TNS)        -833.2 ps       -786.0 ps
setup / hold after it                             +4.5 / +13.0    +8.8 / +14.1
hold buffers                                      8,592           8,420
================================================  ==============  ==============

The flow now places the second gates so. p5 was not taken to global route.
