Clean-checkout run of 1c81bc2 (rel-6)
=====================================

rel-6 is ``make signoff THREADS=14`` in a fresh clone of 1c81bc2 with an empty
build folder, started at 12:33 on 2026-12-23, with ``signoff/pending`` empty
and the views of rel-5 committed. It was meant as release 1.0 and is not: it
is two ``make signoff`` commands in one folder, not one.

- The first, ``make signoff SIGNOFF_ARGS="--record --release"``, built every
  stage and view from the empty folder without a stop (12:33 to 16:07). Its
  ``signoff run`` then stopped at once with ``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``: signoff
  takes ``--record`` and ``--release`` only in separate runs, and a release
  compares its figures with ``runs/signoff.csv`` as recorded before it (here
  rel-5's). Our own checks had started after it and were stopped, since the
  trunk report reads sign-off's extraction, which that run had not made.
- The second, ``make signoff SIGNOFF_ARGS=--release THREADS=14`` in the same
  folder from 16:18 to 17:31, rebuilt no stage (every input unchanged) and ran the whole
  ``signoff run`` in both modes at every corner, our own checks, the views'
  read-back test and the clock checks' self-test.

The Makefile now stops at once on that pair of arguments, before any stage.
Release 1.0 stays to be made by one ``make signoff SIGNOFF_ARGS=--release`` of
its commit from a clean checkout and an empty build folder.

The flow, constraints and RTL are rel-5's (runs/rel-5.rst); the commit differs
from rel-5's (b170aa5) in the committed views, which are rel-5's, in the empty
``signoff/pending``, and in records and documents. The run had the machine to
itself.

Stages
------

Wall-clock seconds and peak memory from ``logs/times.txt`` of the first
command.

=============  =====  =====  ===============================================================
Stage          s      GB     Result
=============  =====  =====  ===============================================================
synth          340    0.8    128,133 cells
floorplan      134    1.0
pdn            149    1.7
place          987    1.4
legalize       260    2.3
cts            308    1.8
cts_repair     515    2.7    7,648 hold buffers; setup +7.03 ps, hold +14.66 ps
global_route   580    3.8    no overflow; setup +9.00 ps, hold +9.91 ps
detail_route   3,060  22.3   39,275, 5,395, 3,950, 101, 1, 1, 0 violations
eco            356    3.4    0 timing swaps, 3 slew swaps; setup +31.32 ps, hold +0.56 ps
eco_route      3,679  21.7   51 pins over the slew limit before it; whole die routed again
eco_final      340    3.4    0 swaps, 0 pins over the slew limit; setup +32.34 ps, hold +7.39 ps
final          662    4.1    setup +32.34 ps, hold +7.39 ps (the flow's own report)
gds            31     1.0
views          1,368  4.6    nine view stages together
=============  =====  =====  ===============================================================

Every figure that the flow prints is rel-5's, stage by stage. Beyond the
printed figures:

- The final netlist (``views/eqs.v`` as built) is byte for byte rel-5's.
- The GDS has as many records as rel-5's (19,612,325) and differs from it
  only in the 203 date records (one library header, 202 structure headers):
  the geometry is rel-5's. So the two extra DRC draws of rel-5 (``--seed 2``
  and ``--seed 3``, 0 judged markers each) were made on this geometry; they
  were not run again.
- Every committed view (the LEF, the three Liberty models, both SDCs and the
  trunk report) is byte for byte the one that this run built, and the layout
  picture is byte for byte rel-5's (``img/rel-5_final.png``).

Sign-off
--------

``signoff run signoff/eqs.toml -D flow=build/flow --out build/signoff/full
--release`` in both modes at every corner: **SIGNOFF PASS**, 30 checks
passing; not applicable: lock (nothing to compare with in the clone), frozen
(the configuration freezes nothing), antenna (the kit has no antenna rules),
levels (no hardened block). It is the first run of this block that signoff
passes.

- rebuilt: 7 of 7 committed views equal the ones built. record: 18 of 18
  figures within 2% of ``runs/signoff.csv``. faults: 5 of 5 planted faults
  caught.
- Of the 104 figures in ``report.json``, 103 equal rel-5's exactly; the
  other is the RTL simulation's run time (8.20 s against 8.25 s).
- So every figure of rel-5's sign-off stands for this run: setup +32.1 ps at
  SS (func; the same worst path as ``rel-5_worst.txt``, whose report is equal
  line for line), +199.3 ps at TT, +289.6 ps at FF; hold +7.39 ps at FF,
  +16.7 ps at TT, +26.6 ps at SS; shift mode setup at least +970.9 ps, hold
  as in func. Clock slew at TT 46.8 ps (limit 60), port skew 29.3 ps
  (limit 62.5), clk_core's mean arrival 255.7 ps at SS. No pin over the slew
  or capacitance limits. LVS, routing (0 router violations) and parasitics
  clean. DRC 0 judged markers on 141 of 703 windows (77,541 markers in the
  rules that stock blocks break too, not judged). IR drop 2.04% (12.8 mV),
  power 42.23 mW at SS on the workload (estimates: the SRAMs' views are
  typical only). Die 365.688 x 182.790 um, 66,844 um2.

``runs/signoff.csv`` holds rel-5's figures (its ``--record``); the ``record``
check compares this run's with them.

Own checks
----------

All pass in the second command: ``own checks: PASS``, ``views-test: PASS``
and the clock checks' self-test. The logs of the scan shift (12 chains,
21,379 of 21,379 scan flops), ``scripts/trunk_report.tcl`` on sign-off's
extraction, ``scripts/clock_checks.tcl`` and ``scripts/check_floorplan.tcl``
on the final database equal rel-5's line for line (tool banners left out), so
``rel-5_trunk_final.txt`` and rel-5's figures stand for this run: clk_core
322.1 ps of insertion and 76.7 ps of skew at SS, 221.9 and 56.6 ps at FF;
every regional gate's enable closes; time bus 71.5 ps at SS; SLVT 7.0% of
cells. No control output is unknown after reset on the final netlist or on
the RTL.
