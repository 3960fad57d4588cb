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

Sign-off
--------

full-5's ``signoff run`` read its clone's pending list, which still held
full-1's rows, so some of its check lines ask for rows to be removed; the
rows now follow full-5. Its checks up to DRC had ended at hand-in; routing,
clocks and the own checks were still running and are not recorded here.

- slack: met in both modes at every corner: setup +17.0 ps (func, SS), hold
  +5.1 ps (FF). full-4's hold miss (-3.37 ps) is gone.
- electrical: no port without a buffer. 3 pins over 0.32 ns of slew at SS
  (1 at TT), against full-4's 22: the inputs of the new buffers on
  ``scan_out[7]``, ``[3]`` and ``[5]`` (0.382, 0.356 and 0.350 ns). The stage
  puts an output port's buffer at the port, so the chain's last flop drives
  the long wire to it, and its slew repair ran before that wire existed. A
  buffer beside the driver, or slew repair after the route, would mend it;
  neither is in the stage yet.
- lvs: 8 shorts (full-4: 5) and the same 2 opens; drc: 4 M6 bends at port
  7's SRAM pin column (full-4: 2 at port 5's) and the same V4 fault; the
  ECO's detailed route reworked the violation regions at the SRAM pin
  columns and left different faults there.
- parasitics: the same 2 nets (the opens). ir, power, grid, macros, gatesim, rtl,
  equiv, bench, coverage, crossings, corners, mutants and the structural
  checks passed.
