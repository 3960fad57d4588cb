Routed-database ECO with new cells on full-4 (full-5)
=====================================================

full-5 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh clone
of 489bda8, which adds the ECO stage with new cells (``flow/eco_route.tcl``).
Its build folder began as a copy of full-4's, dates kept, taken when
full-4's ``eco`` stage had ended: every stage up to ``eco`` has the same
inputs at 489bda8 as at 6c08b7a, so make took their results as they were and
ran ``eco_route``, ``final``, ``gds``, the whole ``signoff run`` and the own
checks. The result is what a clean checkout of 489bda8 gives, up to the
run-to-run differences that full-4 records. full-5 ran beside full-4's
sign-off, which shared the machine's cores with it.

ECO with new cells
------------------

On the extracted wires of full-4's ECO database (setup +16.94 ps, hold
-3.37 ps, 22 pins over their slew limit) the stage made these edits
(``eco_route.txt`` in the build folder)::

  port buffers  scan_in[5], scan_out[3], [5], [7], [10], test_mode
  repair_design 22 pins over their slew limit -> 0
  delay cells   HB1xp67 (RVT) on 5 pins under 5 ps of hold:
                port 1 head_entry[29]  -3.37 -> +7.87 ps (setup 195.0 ps)
                port 1 head_entry[6]   +3.67 -> +15.35 ps
                port 1 head_entry[0]   +3.87 -> +15.22 ps
                u_gcl tracker 6 default_gates[2] and [5] (scan inputs)
  18 cells new or resized; 33 nets routed again

The legalizer moved only those 18 cells (every other cell locked). The
detailed router then read the whole database: its set-up and pin access took
26.5 minutes and the iterations 32.7,
with the counts below (its report covers every violation left on the die,
not only the new nets)::

  iteration   0      1      2      3      4      5      6
  violations  345    172    168    159    157    156    156
  minutes     17.8   11.1   0.3    0.8    0.9    0.8    0.8

``scripts/route_drc_summary.py`` on its report (``full-5_route_drc.txt``)::

  Short M4 93, Metal Spacing M4 44, Short M5 7, Lef58EolKeepOut M4 6,
  Short M6 3, Lef58CutSpacingTable V4 2 and V5 1
  within 2 um of each queue SRAM 14 to 25, of the stream memory 4,
  elsewhere 0

Full-4's router had left 167; the ECO's iterations worked on those regions
again and left 156, all still at the SRAM pin columns.

=============  ======  ========  =============================================================
Stage          s       GB        Result
=============  ======  ========  =============================================================
eco_route      4,294   25.6      6 port buffers, 5 delay cells, slew repair; 156 violations
final          495     4.3       setup +16.95 ps, hold +5.10 ps on the extracted wires
gds            27      1.1
=============  ======  ========  =============================================================
