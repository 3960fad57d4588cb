rel-8: the ECO route's slew repair mended
=========================================

rel-8 takes rel-7's RTL and flow with one change in the ECO route
(``flow/eco_route.tcl``, commit d6c40aa) through the flow again, then builds
the views and runs sign-off with ``--record``. It ran in rel-7's checkout,
moved to d6c40aa, and its build folder: ``make gds THREADS=14``, ``make views
THREADS=14`` and ``make signoff SIGNOFF_ARGS=--record THREADS=14`` with an
``--out`` folder of its own.

The slew that rel-7 left
------------------------

rel-7's sign-off found 40 pins over the slew limit at SS and 88 at FF, up to
0.4207 ns against 0.32 ns. Every one of them lay on two nets,
``net26225`` (70 loads) and ``net26223`` (101 loads), driven by the
long-wire repeaters ``wire26239`` and ``wire26237`` (BUFx16f). These cells were
not in the ECO's input database: the ECO route's ``repair_design`` made them
("Inserted 3 buffers in 4 nets") on a net of 171 loads. A new net has no
extracted wire until it is routed, so the timer saw its loads without wire
and the stage's next step, which buffers the loads within 15% of the limit on
the extracted wires, could not see them. Routed, ``net26225`` spread over
14 by 22 um, mostly on M2 and M3, with 7.6 kOhm of wire resistance in
sign-off's extraction; the driver's own output slew was 9 ps and its far
loads' 0.42 ns.

The stage now splits every net that its own ``repair_design`` makes, where
the net has more than 24 loads: the loads are halved by location along the
longer side of their box until each group has at most 24, and each group
gets a BUFx8 at its centre. On rel-7's database this split ``net26225``
into 4 groups, ``net26224`` (56 loads) into 4 and ``net26223`` into 8, 16
buffers. The rest of the stage is unchanged.

Stages
------

The stage stamps hold content, and the checkout's flow differed from rel-7's
only in ``flow/eco_route.tcl``. Synthesis through global placement ran again
in this folder (their stamps had been written under another spelling of the
folder's path), gave the same netlist and the same placed database, hash for
hash, so the later stages were kept and the flow went on at the ECO route.

=============  =====  ===============================================================
Stage          s      Result
=============  =====  ===============================================================
place          698    the same ``3_1_gpl.odb`` as rel-7
eco_route      2,381  16 split buffers, 47 slew buffers, 3 hold cells; 69 cells new
                      or resized; the whole die routed again: 41,193, 5,894, 4,429,
                      189, 17, 3, 3, 0 violations
eco_final      205    0 flavour swaps, 0 slew swaps, 0 pins over the slew limit;
                      setup +29.04 ps, hold +5.96 ps
final          337    setup +29.04 ps, hold +5.96 ps (the flow's own report)
gds            18
=============  =====  ===============================================================

rel-7 ended the same stages with 88 pins over the slew limit and setup
+25.68 ps, hold +5.99 ps. The picture of the final database, drawn with its
wires by ``scripts/layout_image.tcl`` (``IMAGE_ROUTING=1``), is
``img/rel-8_final.png``.

The views took 13 minutes (``make views``). The LEF is byte for byte
release 1.0's, since outline and pins are unchanged; the timing models,
both SDCs and the trunk report are new.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=14`` with ``SIGNOFF_FULL_OUT``
set to a folder of its own: the whole ``signoff run`` in both modes at every
corner, then our own checks, the views' read-back test and the clock checks'
self-test. The verdict::

   SIGNOFF OPEN eqs (not signed off): 28 passed; open: size; not applicable:
   lock, frozen, antenna, levels, record

``size`` counts 118,870 cells on the final netlist, buffers and ties aside,
against the 78,000 that it allows, the miss listed in ``signoff/pending``.
``record`` wrote the run's figures to ``runs/signoff.csv`` and compared none,
as ``--record`` does. ``lock`` found no locked copy next to the run's
checkout, so CI's sign-off run stands for it. The checks and figures that
changed against rel-7's sign-off:

==============  ===================================================================
Check           rel-8
==============  ===================================================================
electrical      0 pins over the slew limit at every corner in both modes; worst
                ``eco_slew_26257/A``, 0.293 ns at SS, and 0.2667 ns at FF;
                capacitance at most 17.5 fF at FF (limit 23.0)
slack           func: setup +29.4 ps at SS (``tx_ready[1]`` to a port 1 read
                pointer), +214.3 at TT, +302.2 at FF; hold +5.96 ps at FF
                (``u_ingress.out_desc[48]`` to the stream table SRAM's ``ce_in``).
                shift: setup at least +144.0 ps (``scan_en`` to a register-port
                flop's SE at SS), hold +5.96 ps at FF
constrained,    pass in both modes with the shift constraints of 0cf2aef:
sdc             ``scan_en`` timed from clk_core with a 0.2 ns budget, its
                crossing into the clk_ptp and clk_cfg chains bounded to 1.25 ns,
                ``test_mode`` at 5 ns
clocks          port registers at most 28.3 ps from their clock's mean at SS
                (limit 62.5); clock slew at TT at most 52.0 ps (limit 60)
power, ir       39.91 mW at SS on the workload; 2.03% (12.8 mV) on VDD and 1.69%
                (10.7 mV) on VSS, at the list memory's SRAM (estimates: the SRAMs'
                views are typical only)
rebuilt         7 of 7: the committed views equal the ones that this run built
faults          5 of 5, the chain fault's clean run included
==============  ===================================================================

LVS, DRC (0 judged markers on sign-off's draw of 141 of 703 windows),
routing (0 opens, 0 shorts, 0 violations), parasitics, equivalence, gate-level
simulation, crossings, bench (17 of 17), coverage (99.5% of lines, 99.4% of
branches) and mutants (30 of 30, 20 of 20) passed as well.

The shift constraints had been timed before on rel-7's final database with
``signoff run --only timing`` and an ``--out`` folder of their own: slack,
constrained, sdc, clocks and exceptions passed there, and electrical failed on
the slew above.

Own checks
----------

``make own-checks`` within the same ``make signoff``: all passed.

- Scan shift (``scripts/scan_shift.sh``): 12 of 12 chains, 21,845 of 21,845
  scan flops on chains, 12,816 bits through each chain.
- Four-state checks (``scripts/xcheck_netlist.sh``, ``scripts/xcheck.sh``): no
  control output unknown after reset.
- Trunk (``scripts/trunk_report.tcl``, sign-off's extraction): clk_core 319.6 ps
  of insertion and 74.7 ps of skew at SS, 219.5 and 55.3 ps at FF; the regional
  gates at 138.1 to 152.7 ps at SS; clk_ptp 139.2 / 7.7 ps and clk_cfg
  143.2 / 9.6 ps at SS; 85.4% of the clk_core registers behind a regional gate
  (18,533 of 21,714), against 86.9% for release 1.0's RTL.
- Clock checks (``scripts/clock_checks.tcl``): SLVT share 9.3% of cells (12,609
  of 135,149); time-bus skew 87.7 ps at SS and 39.1 ps at FF; the regional
  enables closed with setup at least +753.8 ps (SS, port 1) and hold at least
  +141.2 ps (FF, port 4).
- Floorplan (``scripts/check_floorplan.tcl`` on the final database): 59.5%
  over the L (25,815 of 43,374 um2), port tiles 56.0 to 57.9%, shared region
  64.1%.

The views' read-back test (``make views-test``) passed at SS, TT and FF.

Record compared
---------------

A second ``signoff run signoff/eqs.toml -D flow=build/flow`` on the same
build, with the record of the first run committed and an ``--out`` folder of
its own, compared the figures: ``record`` passed 18 of 18, and the verdict was
SIGNOFF OPEN with 29 checks passing and only ``size`` open.

CI (ci-8)
---------

``.ci/run`` in a clean checkout of a2722ae with an empty HOME: passed in 35
minutes, with bench 17 of 17, coverage, mutants, the CI checks in both modes,
``signoff run --early`` and the self-tests.

Open at this record
-------------------

The cell count is the one item open at sign-off. The run started in rel-7's
build folder, not from an empty one; no ``--release`` run can pass while an
item is open.
