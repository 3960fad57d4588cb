Clean-checkout run of the flow of 05feed0 (rel-3)
=================================================

rel-3 is ``make signoff SIGNOFF_ARGS=--record THREADS=12`` in a fresh clone with an
empty build folder, started at 17:53 on 2026-12-22 from 11905f7. During its tree
stage (18:20) the clone was brought to 05feed0, whose only change is
``flow/eco_route.tcl``, a stage that had not yet run; every stage thus ran the
files of 05feed0. The flow's stages pin their own thread count (8,
``flow/settings.tcl``). The run went through every stage and the whole
``signoff run`` without a stop: SIGNOFF FAIL. Its causes in the ECO route were
found from this run and changed in 578d01c, d10aece and 089e012 (design
review C8 to C11); rel-3b and rel-3c (below) took those changes from the ECO
route on.

Stages
------

Wall-clock seconds and peak memory from ``logs/times.txt``. This machine ran
the stages about twice as fast as rel-2's session did.

=============  =====  =====  ===============================================================
Stage          s      GB     Result
=============  =====  =====  ===============================================================
synth          188    0.8
floorplan      64     1.1
pdn            74     1.8
place          403    1.5
scan_stitch    21     0.6
legalize       160    2.5
cts            164    1.9
cts_repair     331    2.9
global_route   490    4.4    no overflow; after repair setup -16.73 ps, hold -0.65 ps
detail_route   2,776  22.0   0 violations after iteration 7
eco            202    3.6    no flavour swap; setup +1.31 ps, hold -14.90 ps
eco_route      3,475  25.1   two tries (below); 0 violations
final          269    4.3    setup -25.94 ps, hold +5.87 ps (the flow's own report)
gds            16     1.0
=============  =====  =====  ===============================================================

Repeatability
-------------

From the clean checkout to the ECO stage rel-3 repeated rel-2, run in another
session: the trunk report on the tree stage's database is identical line for
line (``rel-2_trunk_tree.txt``), global route gave the same 37 hold buffers and
the same -16.73 / -0.65 ps, the detailed route the same violation count at
every iteration (40,689, 6,030, 4,158, 116, 9, 1, 1, 0), and the ECO stage the
same +1.31 / -14.90 ps. Detailed routing thus repeats at 8 threads (design
review C6).

ECO route
---------

Its edits were rel-2's: ``repair_design`` 143 to 6 pins over their slew limit
(11 buffers), 12 delay cells on hold endpoints, hold +3.70 ps before routing,
23 cells new or resized, each legalized with a free site on either side.

- Try 1 stopped in its first iteration with DRT-1231 on the SE pin of
  ``u_gcl.g_tracker[1].u_tracker.next_base[0]``, rel-2's pin. No new or
  resized cell stood within 3 um of that flop, and none of its nets had been
  edited: the delay-cell cause given in rel-2's record was wrong.
- Try 2, with the wires of the flop's five nets destroyed, went through.
- Try 2 routed the whole die: the database keeps the main route's guides on
  every net, the router routes every net with guides, and the stopped first
  try had already taken every wire out of the database (found in rel-3b).
  Try 2's iterations read 40,961, 6,050, 4,513, 130, 1, 1, 0 violations in 33
  minutes at 24.5 GB, a full route (C9).
- The second round removed the fill and placed it again on the legalizer's
  stale grid, which placed none: the routed database had no fill (C10).

Sign-off
--------

``signoff run`` in both modes: SIGNOFF FAIL, 21 checks passing; failed:
routing, drc, lvs, parasitics, slack, clocks, electrical; open: rebuilt; not
applicable: lock, frozen, antenna, levels, record.

- Routing: 0 opens of 129,270 signal nets, 0 shorts, 0 router violations. It
  fails only on the pending rows, under which nothing fails now (opens,
  shorts, rules). Parasitics likewise (its pending row).
- LVS: 0 shorts, 0 opens of 129,272 nets; 16,365 n-wells reach no tap, the
  missing fill (C10). The shorts and opens rows are stale.
- DRC (141 of 703 windows, the draw's own seed): 2 markers of M6.W.3 at
  (130.08, 138.45) and (129.97, 138.45) um; the M6.AUX.3 and V4.S.1-2-3 rows
  are stale. No ``--seed`` draw was run.
- Slack: setup -25.94 ps at SS in func, 10 of 43,698 endpoints, 156.6 ps in
  all, on port 6's queue thresholds; hold +5.87 ps at FF. The worst path
  (``rel-3_worst.txt``) passes ``wire26256``, an HB1xp67 delay cell that the
  ECO's slew repair took for a buffer: 0.61 ns of slew and 283 ps (C11).
- Electrical: 2 pins over the capacitance limit (``wire26256/Y`` 26.59 fF and
  ``wire26255/Y`` 25.22 fF, at most 23.04 fF, both HB1xp67 of the ECO's
  repair) and 16 over the slew limit at SS (0.617 ns worst, behind
  ``wire26256``), 11 at TT, 15 at FF; no port without a buffer (C5).
- Clocks: port registers at most 45.4 ps from the mean at SS (at most 62.5),
  0 of 4,883 over, so the port skew row is stale; clock slew at TT 127.5 ps
  at ``g_port[2].u_port.u_queue.read_pointer[23]``, 8 of 21,385 clock pins
  over 60 ps.
- IR drop 2.04% on VDD (12.8 mV) and 1.70% on VSS, power 42.26 mW on the
  workload at SS: estimates, since the SRAMs' views are typical only.
- Rebuilt: the committed views are full-5's (pending row), so they differ.

Own checks
----------

Scan shift PASS (12 chains, 21,379 flops), the four-state checks PASS,
``scripts/clock_checks.tcl`` PASS (every regional gate's enable closes),
floorplan and scan targets met, ``views-test`` PASS on the new views. The trunk
report on the extracted wires FAILS (``rel-3_trunk_final.txt``): clk_core 363.4
ps of insertion and 103.4 ps of skew at SS, 263.8 and 86.8 ps at FF, against
347.5 / 65.5 and 242.9 / 50.1 ps on placement wires at the tree stage. The
gates, which agreed within 6 ps on placement wires (170.8 to 177.0 ps), arrive
at 150.8 (port 0) to 190.9 ps (shared) on the routed trunk: the trunk's
balance does not survive routing, which was in this run the ECO's full
reroute (design review C12). The main route's database (``5_2_route.odb``) with
the flow's own extraction reads the same: 366.1 ps and 106.0 ps at SS, gates at
151.1 to 193.0 ps (the trunk report run by hand on it, SS and FF). The trunk's
routed layers there (``rel-3_trunk_layers.txt``): of its 2,219 um, 1,264 lie on
M4, 767 on M5, 157 on M6 and 12 on M7, in a different mix on each branch,
whereas the tree stage balances it on an M5 estimate and gives it double width
on M6 and M7 without holding it there. The selftest of the clock checks, the last part of
``make signoff``, was cut off by a stop command meant for another run; the
rest had finished.

No views were committed from rel-3. The final layout with its wires is
``img/rel-3_final.png`` (``scripts/layout_image.tcl`` on ``6_final.odb``).

ECO route again (rel-3b, rel-3c)
--------------------------------

rel-3b is ``make signoff`` in a second clone whose build folder holds rel-3's
files up to the ECO stage (hard links, the later results removed), so that
only the ECO route and what follows run again. It was started three times, each
stopped by hand when its ECO route showed the next fault:

- 578d01c (guides cleared on routed nets, fill kept, retries): stopped after
  its edits, to keep the delay cells out of the slew repair (d10aece, C11).
- d10aece: try 1 stopped with DRT-1231 on rel-2's SE pin; try 2 found every
  net without wires (``guides cleared on 0 routed nets; 129270 nets without
  wires``): the stopped router had taken every wire out of the database.
  Stopped; each try now runs in a process of its own (089e012).
- 089e012: the edits as in rel-3 (143 to 6 slew pins, 12 delay cells, hold
  +3.70 ps before routing), 136,367 fill cells back against 136,355, guides
  cleared on 127,349 routed nets and kept on the 1,921 without wires. Try 1
  stopped with DRT-1231 on the same SE pin in its first iteration. Try 2
  routed 1,556 guides incrementally (track assignment on 668 vertical and 501
  horizontal wires, against 633,905 and 465,096 for rel-3's whole die), but
  each iteration still visited the whole die (6 minutes and 19 to 20 GB an
  iteration at 8 threads): 349 violations after iteration 0, 22 after
  iteration 1, then DRT-1231 in iteration 2 on the SI pin of
  ``g_port[2].u_port.u_queue.g_class[6].u_head.next_entry[26]``, a second
  flop that no edit touched. The SE net mended before try 2 had no guides
  (1,556 guides in both tries): the incremental global route gives guides
  only to nets of cells that moved. Stopped during try 3; the cleared guides
  are now kept and given back to a mended net (3320236), and after three
  tries the whole die is routed again from the main route's guides, the path
  that went through in rel-3 (412e9db).

rel-3c runs the ECO route alone (``make eco``) with 412e9db in rel-3b's
folder, started at 22:05. Try 1 stopped on the same SE pin; the SE net got its
guides back; try 2 read 355 and 22 violations after iterations 0 and 1 and
stopped in iteration 2 on the same SI pin as rel-3b's: the stops repeat. Try 3
was running when this record was written (22:48); after it, the stage routes
the whole die. Its end is not recorded here.

So no rel-3b database reached the final stage, and rel-3's sign-off above is
the latest. The incremental ECO route is not yet shown to go through; the
route of the whole die is, in rel-3, where its cost was 33 minutes.

