Release 1.0 (clean checkout of 4ccdd43)
=======================================

Release 1.0 is ``make signoff SIGNOFF_ARGS=--release THREADS=14`` in a fresh
clone of 4ccdd43 with an empty build folder, started at 18:29 on 2026-12-23
and run once, without a stop or a change, until 00:11 on 2026-12-24: every stage from
synthesis to the GDS, the nine view stages, the whole ``signoff run`` in both
modes at every corner with ``--release``, our own checks, the views' read-back
test and the clock checks' self-test. ``signoff/pending`` was empty. The run
had the machine to itself.

The release commit is 4ccdd43. Its RTL is the frozen RTL of 22e76c5, and its
flow, constraints and committed views are those of rel-5 and rel-6
(runs/rel-5.rst, runs/rel-6.rst). It differs from rel-6's commit (1c81bc2)
only in records and documents and in the Makefile's guard against
``--record`` together with ``--release``.

``--record`` is not among the arguments. signoff refuses it together with
``--release`` (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of its own``, seen in rel-6), since a release
compares its figures with a record written before it. That record is
``runs/signoff.csv``, written by rel-5's ``--record`` run of the same flow,
and this run's ``record`` check compared with it.

Stages
------

Wall-clock seconds and peak memory from ``logs/times.txt``. The stages took
15% longer than in rel-6 (14,815 s against 12,859 s for the flow and views);
single-threaded synthesis and floorplan took 44% and 70% longer. The machine
was slower this session; no other job ran.

=============  =====  =====  ===============================================================
Stage          s      GB     Result
=============  =====  =====  ===============================================================
synth          491    0.8    128,133 cells
floorplan      228    1.0
pdn            235    1.7
place          1,113  1.4
legalize       291    2.3
cts            383    1.8
cts_repair     751    2.7    7,648 hold buffers; setup +7.03 ps, hold +14.66 ps
global_route   607    3.8    no overflow; setup +9.00 ps, hold +9.91 ps
detail_route   3,286  21.8   39,275, 5,395, 3,950, 101, 1, 1, 0 violations
eco            444    3.4    0 timing swaps, 3 slew swaps; setup +31.32 ps, hold +0.56 ps
eco_route      4,182  21.9   51 pins over the slew limit before it; whole die routed again
eco_final      353    3.4    0 swaps, 0 pins over the slew limit; setup +32.34 ps, hold +7.39 ps
final          678    4.1    setup +32.34 ps, hold +7.39 ps (the flow's own report)
gds            44     1.0
views          1,606  4.6    nine view stages together
=============  =====  =====  ===============================================================

Every figure that the flow prints is rel-6's (and rel-5's), stage by stage:
the stage reports (synthesis cells, tree, global route, ECO, ECO route, final
timing, region areas, scan chains) are byte for byte rel-6's, and the stage
logs differ only in times and memory. Beyond the printed figures:

- The final database (``views/eqs.odb`` as built) and the final netlists
  are byte for byte rel-6's.
- The GDS has as many records as rel-6's (19,612,325) and differs from it
  only in the 203 date records (one library header, 202 structure headers).
  rel-6's GDS stands in the same relation to rel-5's, so rel-5's two extra
  DRC draws (``--seed 2`` and ``--seed 3``, 0 judged markers each) were made
  on this geometry; they were not run again.
- Every committed view (the LEF, the three Liberty models, both SDCs and the
  trunk report) is byte for byte the one that this run built. The SPEF views
  differ from rel-6's only in their ``*DATE`` line.
- The layout picture drawn from this run's final database by
  ``scripts/layout_image.tcl`` is byte for byte ``img/rel-5_final.png``.

Sign-off
--------

``signoff run signoff/eqs.toml -D flow=build/flow --out build/signoff/full
--release`` in both modes at every corner, from 22:36 to 23:41: **SIGNOFF
PASS**, 30 checks passing; not applicable: lock (nothing to compare with in
the clone), frozen (the configuration freezes nothing), antenna (the kit has
no antenna rules), levels (no hardened block). ``report.json`` gives the
verdict PASS with ``release`` true and no check left unrun.

- rebuilt: 7 of 7 committed views equal the ones built. record: 18 of 18
  figures within their margins of ``runs/signoff.csv`` (rel-5's record).
  faults: 5 of 5 planted faults caught. mutants: 30 of 30 and 20 of 20
  (control) caught. coverage: 99.22% of lines (1,017 of 1,025), 99.22% of
  branches (512 of 516). bench: 17 of 17, with 999 descriptors accepted and
  500 issued per 1,000 cycles and 8 cycles from descriptor to first beat.
- Of the 104 figures in ``report.json``, 103 equal rel-6's (and rel-5's)
  exactly; the other is the RTL simulation's run time (15.6 s against
  8.2 s), which the slower machine explains.
- Timing: setup +32.1 ps at SS (func), +199.3 ps at TT, +289.6 ps at FF;
  hold +7.39 ps at FF, +16.7 ps at TT, +26.6 ps at SS; shift mode setup at
  least +970.9 ps, hold as in func. The worst paths are rel-5's
  (``rel-5_worst.txt``).
- Clocks: clock slew at TT 46.8 ps (limit 60), port skew 29.3 ps (limit
  62.5), clk_core's mean arrival 255.7 ps at SS. Electrical: no pin over the
  slew or capacitance limits.
- LVS, routing (0 router violations) and parasitics clean. DRC 0 judged
  markers on 141 of the die's 703 windows (77,541 markers in the rules that
  stock blocks break too, not judged).
- IR drop 2.04% (12.8 mV) on VDD, power 42.23 mW at SS on the workload
  (estimates: the SRAMs' views are typical only). Die 365.688 x 182.790 um,
  66,844 um2; 127,674 placed cells, 18,428 um2 of cell area.

Own checks
----------

All pass: ``own checks: PASS``, ``views-test: PASS`` and the clock checks'
self-test (each check failed on its bad input). The logs of the scan shift
(12 chains, every scan flop shifted), ``scripts/clock_checks.tcl`` and
``scripts/check_floorplan.tcl`` on the final database equal rel-6's line for
line (tool banners and times left out), and the PASS and FAIL lines of
``scripts/trunk_report.tcl`` on sign-off's extraction equal rel-6's. So
``rel-5_trunk_final.txt`` and rel-5's figures stand for this run: clk_core
322.1 ps of insertion and 76.7 ps of skew at SS, 221.9 and 56.6 ps at FF;
every regional gate's enable closes; time bus 71.5 ps at SS; SLVT 7.0% of
cells; utilization after routing 57.4% over the L. No control output is
unknown after reset on the final netlist or on the RTL.
