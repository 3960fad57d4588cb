Runs
====

One row per run that decided something. Every run is at the slow corner
(SS, 0.63 V, 100 C) in func mode, with the scan flops, all clock gates, 5%
derates and the locked uncertainty in. Placed runs use ideal clocks; from the
clock tree on, clocks are propagated, setup is the worst of SS and FF, hold the
worst of both (FF in practice), with ``scan_en`` and ``test_mode`` free so that
shift paths count. Cell counts leave out the ten SRAMs; area is standard-cell
area. A dash is a figure that the stage does not give. The records are
``flow_notes.rst`` (bring-up, synthesis size, placement, worst paths, CI
times), ``size.rst`` (the cell count against the plan), ``cts-1.rst`` and
``cts-2.rst`` (the clock trunk), ``tree-1.rst`` (fences, the matched trunk and the flow-built
leaf trees), ``pin_escape.rst`` (the SRAM pin columns), ``repeat-1.rst`` (which stages repeat, the tree stage's hold margin, rel-1), ``rel-2.rst`` (the current flow through detailed routing), ``rel-3.rst`` (the flow of 05feed0 through sign-off, and its ECO route again as rel-3b and rel-3c), ``rel-4.rst`` (the flow of f3b81ab through sign-off, its trials and its ECO route again as rel-4b and rel-4c), ``rel-5.rst`` (the current flow, one uninterrupted clean-checkout run through sign-off), ``rel-6.rst`` (rel-5's flow again from a clean checkout with its views committed: SIGNOFF PASS), ``release-1.0.rst`` (release 1.0: one uninterrupted clean-checkout run of 4ccdd43 with ``--release``, SIGNOFF PASS), ``rel-7.rst`` (the RTL mended after release 1.0 through the flow, and its start utilization), ``rel-8.rst`` (rel-7 continued from the mended ECO route, with views and sign-off), ``bounds-1.rst`` (the guard, credit and eligibility bounds of the interface document), ``route-1.rst`` (global route and the first
detailed routes), and ``full-1.rst``, ``full-2.rst`` and ``full-3.rst`` (the
clean-checkout runs).

========  =============================================================  =========  ========  =========  =========  ========  ======  ==========
Run       RTL and settings                                               Stage      WNS       TNS        Hold       Overflow  DRC     Cell area
========  =============================================================  =========  ========  =========  =========  ========  ======  ==========
stand-in  stand-in netlist, 24,124 cells                                 placed     -254 ps   -622 ps    \-         \-        \-      \-
synth-1   first RTL, SHAPED_CLASSES 4, stock synthesis, no clock gating  synthesis  \-        \-         \-         \-        \-      20,098 um2
synth-2   clock gates inferred, ABC buffers removed, SHAPED_CLASSES 4    synthesis  \-        \-         \-         \-        \-      17,039 um2
place-1   RTL before the debug fixes, SHAPED_CLASSES 4                   placed     -21.9 ps  -71.8 ps   \-         \-        \-      not kept
place-2   RTL with the guard fix, SHAPED_CLASSES 4                       placed     -8.1 ps   -9.0 ps    \-         \-        \-      18,201 um2
place-3   landed RTL (e3ef41b), SHAPED_CLASSES 2                         placed     -28.2 ps  -143.9 ps  \-         \-        \-      16,984 um2
place-4   RTL freeze (22e76c5), drop counter events registered           placed     +2.3 ps   0          \-         \-        \-      \-
cts-2     place-4, SLVT trunk and trees, repair at SS and FF             tree       +7.4 ps   0          -85.3 ps   \-        \-      \-
grt-1     cts-2, global route and repair on its parasitics               global rt  +1.3 ps   0          +7.3 ps    0         \-      \-
route-1   grt-1, upright SRAMs moved off the M5 tracks                   detail rt  \-        \-         \-         \-        24,106  \-
route-2   grt-1, all SRAMs moved as macros.tcl now places them           detail rt  \-        \-         \-         \-        6,142   \-
full-1    clean checkout, make signoff, committed SRAM placement         placed     +9.4 ps   0          \-         \-        \-      \-
full-1    tree and repair, fixed cells freed for legalization            tree       -5.6 ps   -20.3 ps   -135.1 ps  \-        \-      \-
full-1    global route and repair                                        global rt  +1.9 ps   0          +1.4 ps    0         \-      \-
full-1    detailed route, stopped after iteration 7 (DRT-0206)           detail rt  \-        \-         \-         \-        1,708   \-
full-1    detailed route, iterations 0 to 6                              detail rt  -28.8 ps  -47.1 ps   -20.0 ps   \-        1,733   \-
full-1    routed-database ECO, flavour swaps (83 faster, 35 slower)      final      +1.9 ps   0          -2.6 ps    \-        1,733   \-
full-1    sign-off's own extraction and port budgets, both modes         signoff    -16.1 ps  -70.6 ps   -2.6 ps    \-        3       \-
full-2    clean checkout, M5 straps at 3.228 um                          tree       -5.6 ps   -20.3 ps   -135.1 ps  \-        \-      \-
full-2    first global route (GRT-0116), stopped                         global rt  \-        \-         \-         113       \-      \-
full-3    clean checkout, M5 straps at 0.300 um cut at pin columns       placed     +9.4 ps   0          \-         \-        \-      \-
full-3    tree and repair                                                tree       -5.6 ps   -20.3 ps   -135.1 ps  \-        \-      \-
full-3    global route (M2 0.45) and repair                              global rt  -18.2 ps  \-         -3.4 ps    0         \-      \-
full-3    detailed route, iterations 0 to 6                              detail rt  -22.3 ps  \-         -8.7 ps    \-        161     \-
full-3    routed-database ECO, flavour swaps (202 faster, 5 slower)      final      +4.9 ps   0          -8.7 ps    \-        161     \-
full-4    clean checkout of 6c08b7a, one uninterrupted make signoff      placed     +9.1 ps   0          \-         \-        \-      \-
full-4    tree and repair                                                tree       -5.6 ps   -20.3 ps   -135.1 ps  \-        \-      \-
full-4    global route and repair                                        global rt  -31.5 ps  -538.6 ps  -1.6 ps    0         \-      \-
full-4    detailed route, iterations 0 to 6                              detail rt  -42.0 ps  \-         -3.4 ps    \-        167     \-
full-4    routed-database ECO, flavour swaps (262 faster, 5 slower)      final      +16.9 ps  0          -3.4 ps    \-        167     \-
full-4    sign-off, both modes                                           signoff    +16.9 ps  0          -3.4 ps    \-        3       19,218 um2
full-5    full-4's ECO database, ECO with new cells (489bda8)            final      +17.0 ps  0          +5.1 ps    \-        156     \-
r1        fences, SRAMs on the M4 grid, port buffers at legalization     placed     +8.9 ps   0          \-         \-        \-      \-
r1        matched trunk and flow-built leaf trees, repair at SS and FF   tree       +5.3 ps   0          +14.4 ps   \-        \-      \-
r1        global route, stopped after 50 congestion iterations           global rt  \-        \-         \-         2,525     \-      \-
r2        r1 with the shared SRAMs against the west edge                 placed     -2.3 ps   0          \-         \-        \-      \-
r2        tree and repair                                                tree       +4.5 ps   0          +13.0 ps   \-        \-      \-
r2        global route and repair                                        global rt  -27.1 ps  -192.8 ps  +6.0 ps    0         \-      \-
h5m       p5's tree, hold repair to 5 ps in place of 15 ps               tree       +8.8 ps   0          +4.8 ps    \-        \-      \-
h5m       global route and repair                                        global rt  +2.2 ps   0          +6.5 ps    0         \-      \-
rel-1     clean checkout of d6602bc, make signoff, cut off in routing    global rt  +9.8 ps   \-         +10.0 ps   0         \-      \-
rel-2     clean checkout of dfeecb1, make signoff, no routing cap        placed     +17.0 ps  0          \-         \-        \-      \-
rel-2     tree and repair                                                tree       +0.5 ps   0          +14.5 ps   \-        \-      \-
rel-2     global route and repair                                        global rt  -16.7 ps  -38.6 ps   -0.7 ps    0         \-      \-
rel-2     detailed route, converged after iteration 7                    detail rt  +1.3 ps   \-         -14.9 ps   \-        0       \-
rel-2     ECO route stopped twice (DRT-1231)                             eco        \-        \-         \-         \-        \-      \-
rel-3     clean checkout, flow of 05feed0, make signoff                  detail rt  +1.3 ps   \-         -14.9 ps   \-        0       \-
rel-3     ECO route: whole die routed again, fill lost                   final      -25.9 ps  -156.6 ps  +5.9 ps    \-        0       \-
rel-3     signoff run, both modes: SIGNOFF FAIL, 21 checks pass          signoff    -25.9 ps  -156.6 ps  +5.9 ps    \-        2       18,509 um2
rel-4     clean checkout, flow of f3b81ab, clocks above leaves on M6-M7  tree       +7.0 ps   0          +14.7 ps   \-        \-      \-
rel-4     global route and repair, M6 and M7 keep all their tracks       global rt  +9.0 ps   0          +9.9 ps    0         \-      \-
rel-4     detailed route, converged after iteration 6                    detail rt  +31.3 ps  \-         +0.6 ps    \-        0       \-
rel-4     ECO route (whole die again) and flavour swaps after it         final      +33.0 ps  0          +7.5 ps    \-        0       \-
rel-4     signoff run, both modes: SIGNOFF FAIL, 23 checks pass          signoff    +33.4 ps  0          +7.5 ps    \-        0       18,422 um2
rel-5     clean checkout of b170aa5, 14 threads, one uninterrupted run   global rt  +9.0 ps   0          +9.9 ps    0         \-      \-
rel-5     detailed route, converged after iteration 6                    detail rt  +31.3 ps  \-         +0.6 ps    \-        0       \-
rel-5     ECO route with 38 slew buffers, flavour swaps after it         final      +32.3 ps  0          +7.4 ps    \-        0       \-
rel-5     signoff run, both modes: SIGNOFF OPEN, 28 pass, rebuilt open   signoff    +32.1 ps  0          +7.4 ps    \-        0       18,428 um2
rel-6     clean checkout of 1c81bc2, every stage as in rel-5             final      +32.3 ps  0          +7.4 ps    \-        0       \-
rel-6     signoff run --release, both modes: SIGNOFF PASS, 30 pass       signoff    +32.1 ps  0          +7.4 ps    \-        0       18,428 um2
release   clean checkout of 4ccdd43, one uninterrupted run, --release    final      +32.3 ps  0          +7.4 ps    \-        0       \-
release   signoff run --release, both modes: SIGNOFF PASS, 30 pass       signoff    +32.1 ps  0          +7.4 ps    \-        0       18,428 um2
rel-7a    mended RTL (6e65530), release 1.0's flow and outline           placed     +21.4 ps  0          \-         \-        \-      \-
rel-7     rel-7a's stages kept (91c3f53), tree and repair                tree       +31.6 ps  0          +13.9 ps   \-        \-      \-
rel-7     global route and repair                                        global rt  +11.7 ps  0          +10.4 ps   0         \-      \-
rel-7     detailed route, iterations 0 to 5                              detail rt  \-        \-         \-         \-        0       \-
rel-7     ECO stages; 88 pins over the slew limit                        final      +25.7 ps  0          +6.0 ps    \-        0       \-
rel-7     signoff run, both modes: SIGNOFF FAIL, 23 pass, slew fails     signoff    \-        \-         \-         \-        0       19,330 um2
rel-8     rel-7's stages kept (d6c40aa), ECO route splits its own nets   final      +29.0 ps  0          +6.0 ps    \-        0       \-
rel-8     signoff run --record, both modes: SIGNOFF OPEN, 28 pass, size  signoff    +29.4 ps  0          +6.0 ps    \-        0       19,333 um2
========  =============================================================  =========  ========  =========  =========  ========  ======  ==========

place-4 (``make place``, 8 threads, 56 minutes for the placement stages) is the
frozen RTL, in which the drop counter events are registered. It meets setup at
SS on ideal clocks (+2.3 ps, worst at the port queues' read pointers behind
``tx_ready``), at 54.1% over the L (23,460 of the L core's 43,374 um2). Its
picture is ``img/placed.png``: port 7's tile at the east end of the arm is
thin, because the placer draws its registers west towards the shared region.
cts-2 and grt-1 are recorded in ``cts-2.rst`` and ``route-1.rst``; grt-1 meets
setup and hold at both corners with no overflow. Detailed routing of that
result stopped at DRT-0255 on SRAM pins. route-1 is the rerun with the SRAMs
moved off the M5 tracks, which stopped at DRT-0206 on port 0's SRAM, and route-2
the rerun with the SRAMs also moved onto the M4 tracks. The DRC column gives the router's violations: for route-1 its progress count
at the end of the first iteration (route-2 had 24,103 there, and 36,570 in the
iteration's summary), for route-2 the summary after its second iteration.
route-2 had not finished. For full-1's routed rows it is the router's count
after iteration 6; for its sign-off row the judged markers of sign-off's DRC,
which ran on 141 of the die's 703 windows (``full-1.rst``). full-1's setup
and hold at the detailed route are the ECO stage's extraction before its
swaps.

place-3 placed 116,915 cells (taps aside) at 54.1% over the L; its fifteen
violating endpoints are all in the drop counters of the register block, the
same ``drop_ready`` path that place-2's record explains, and every other
endpoint has at least 12.7 ps (excerpt in ``place-3_worst.txt``). The worst paths of place-1 and place-2
are in ``flow_notes.rst`` (section "Worst paths").

full-1 is ``make signoff`` in a clean checkout (``full-1.rst``), the first run
in which the Makefile built the committed SRAM placement. It met setup and
hold at both corners at global route, with no overflow, and its detailed
route stopped after iteration 7 with DRT-0206 on wd_in pins of port 4's SRAM,
where route-2 had stopped too, so there is still no routed database. Its DRC
figure is the router's count after iteration 7 (1,733 after iteration 6).
The stage now ends after iteration 6, and full-1 was resumed from there to
GDS and sign-off.

full-2 moved the M5 straps off every SRAM pin column and stopped in global
route with 113 overflows at the inner corner of the L (``full-2.rst``), where
a strap pair then stood.

full-3 kept full-1's strap offset and cut each M5 strap over the SRAM pin
columns that it crosses; with M2 keeping back 0.45 of its tracks, global
route ended with no overflow, and the router left 161 violations after
iteration 6, 17 to 23 at each queue SRAM and none at port 0's and port 6's
columns beyond that (``full-3.rst``). Its hold miss after the ECO is a
port 1 queue head at FF, on a path that is RVT already. The machine was shut
down while sign-off timed it, and the build folder was lost; full-4 repeats
the run.

full-4 is the same flow as full-3 from a clean checkout of 6c08b7a, run once
without a change (``full-4.rst``). It ended in SIGNOFF FAIL with 20 checks
passing: setup met (+16.9 ps), hold missed by 3.37 ps at one port 1 queue
head, and the router's 167 violations at the SRAM pin columns give the
routing, LVS (5 shorts, 2 opens), parasitics and DRC misses. Its DRC column
gives the judged markers of sign-off's DRC (141 of 703 windows) on the
sign-off row and the router's count elsewhere. full-5 takes full-4's ECO
database through the ECO stage with new cells (``full-5.rst``): 5 delay cells,
6 port buffers and slew repair, with the touched nets routed again.

r1 and r2 (``tree-1.rst``) take the fenced placement, the SRAMs on the M4
track grid and the flow-built clock tree through the tree stage. r1's global
route overflowed at the shared region's SRAMs, which stood across every route
to the arm (its overflow is the count after ten iterations with congestion
allowed), and r2, with those SRAMs against the west edge, routed globally with
no overflow. Neither was routed in detail.
