SRAM pin columns and their escape (pin-escape)
==============================================

Every SRAM brings all of its signal pins out on M4 along one vertical edge.
The pins are 24 nm squares in the outermost 24 nm of the macro, and the
macro's M4 obstruction covers the whole outline, pins included, so a pin can
only be reached from outside that edge. This record measures the columns in
full-5's routed databases, sorts the router's markers there by the shapes that
they join, and derives the placement rule that lets every pin leave on its own
M4 track. The rule was tried on a cut-out with one SRAM, not on the die.

The column
----------

Measured on full-5's ECO route database (``5_4_eco_route.odb``) and the
macros' LEF views. Distances are from the pin edge of the outline.

==========================  ========================  ======================  ======================
Item                        fakeram_256x64 (8)        fakeram7_256x34         fakeram7_256x32
==========================  ========================  ======================  ======================
signal pins                 139                       79                      75
pin pitch                   0.288 um (6 M4 tracks)    0.528 um (11 tracks)    0.528 um (11 tracks)
gaps between pin groups     0.912 um (3)              0.576 um (3)            1.296 um (3)
pins level with a stripe    35                        21                      19
==========================  ========================  ======================  ======================

In every master the lowest pin (``rd_out[0]``) has its centre 0.060 um above
the outline's lower edge. The M4 supply stripes are 0.096 um wide, VSS from
0.000 um and VDD from 0.384 um every 0.768 um, and they start 0.048 um from
the pin edge, 0.024 um beyond the pins. The M4 tracks run every 0.048 um from
0.012 um, the M5 tracks likewise in x. M4 holds a metal of 0.025 um or wider
0.072 um from anything (its spacing table), so each supply stripe wants 0.072
um where the LEF gives its own pins 0.024 um. 875 M4 tracks pass the 42 um
edge.

======================  ==================================  ===================================
Item                    Nine SRAMs at y 139.590 or 1.350    List memory at y 95.040
======================  ==================================  ===================================
pin centre minus track  +6 nm for every pin                 0 for every pin
router's pin access     VIA45 on the pin for every          M4 straight off the pin for
                        connected pin (133 or 134 per       all 75 pins
                        queue SRAM, 77 in the stream
                        memory)
markers within 2 um     4 to 25 (156 in all)                0
======================  ==================================  ===================================

ASAP7 keeps M4 wires in their preferred direction on the tracks, and a wire on
the track 6 nm below a pin's centre hangs 6 nm out of the 24 nm pin into the
obstruction. The router warns of this for every pin (DRT-0419) and reaches
each of them from above, with a VIA45 on the one M5 track just outside the
edge (18 nm outside in R0, 20 nm in MY; the next track lies 30 or 28 nm inside
the outline). Its M4 pad (46 nm across) reaches 5 nm (R0) or 3 nm (MY) into
the outline, onto the pin, which is legal. The wire then jogs along that M5
track to a y on an M4 track and comes down with a second VIA45, whose pad
again reaches 3 to 5 nm into the outline, now off the pin.

On the pin side stand the tap cells, 1.080 um from the edge (1.100 um for the
MY SRAMs, on the site grid), with the rows behind them. Standard cells have
nothing above M2. Port 3's M5 strap pair lies 1.014 to 1.326 um out, over the
rows, and carries 158 M2-M5 via stacks whose M4 pads block 292 of the 875
tracks (44 of the pins' own). Ports 2 and 7 have their pairs inside the halo
(0.58 to 0.90 and 0.37 to 0.68 um out), where no rails and no stacks are. The
other columns have no strap within 2.9 um. The back-to-back pairs (ports 1 and
2, 3 and 4, 5 and 6) stand 0.074 um apart on their sides without pins.

Markers by cause
----------------

``scripts/pin_column_markers.py`` reads the router's report and the database.
For each marker it finds the shapes that touch the marker's box on its layer,
namely the macro's obstruction and pins, the grid's straps and vias, and the
wires of the nets that the marker names. Run on full-5::

  openroad -python -exit scripts/pin_column_markers.py 5_4_eco_route.odb 5_4_eco_route_drc.rpt

========================================================================  =====  ========
Shapes joined                                                             ECO    Main
                                                                                 route
========================================================================  =====  ========
Short M4: SRAM obstruction and a VIA45 pad off the pin                    93     99
Spacing or end-of-line keep-out M4: SRAM supply stripe and that pad       49     57
Short or keep-out M5: two pins' jogs on the outside M5 track              7      6
Cut spacing V4, V5: the jogs' vias                                        3      2
Short or spacing M6: a jog's M6 and an M6 strap of the grid               3      3
M4 spacing: obstruction and a VIA34 of the same wire, 39 nm off           1      0
Total                                                                     156    167
========================================================================  =====  ========

Every queue SRAM has 10 to 13 off-pin VIA45 pads inside its outline and the
stream memory 2, 93 in all, and each of them is one of the 93 M4 shorts. No
marker joins a standard cell, a tap cell, an M5 strap or the other macro of a
pair. Port 3's 18 markers are 10 shorts, 4 spacings and 1 keep-out on M4, and
3 M5 shorts, for example::

  Short  inst:g_port\[3\].u_port.u_queue_ram.u_macro net:g_port\[3\].u_port.ram_read_data\[46\]
         bbox = (191.6460, 152.9760) - (191.6510, 153.0000) on Layer M4
  Metal Spacing  net:g_port\[3\].u_port.ram_read_data\[46\] net:VDD
         bbox = (191.6510, 153.0000) - (191.6940, 153.0300) on Layer M4
  Short  net:g_port\[3\].u_port.ram_read_data\[7\] net:g_port\[3\].u_port.ram_read_data\[8\]
         bbox = (191.6160, 141.6210) - (191.6400, 141.6890) on Layer M5

``ram_read_data[46]`` comes up from its pin at y 152.898 and down again at y
152.988. The second pad lies 5 nm inside the outline, 43 nm from the end of
the VDD stripe at y 153.030. Sign-off's four M6 bends (port 7) and its V4
spacing fault (port 5) stand on router markers of the M6 and cut kinds.
``img/pin_column_before.png`` shows 2.2 x 3.3 um of port 3's column (x 190.0
to 192.2, y 139.2 to 142.5, M4 to M6, with the markers) from the same
database, drawn by ``scripts/layout_zoom.tcl``. In it the strap pair stands at
the left, and short M5 jogs and M6 stubs sit at the pin edge.

The lowest pin
--------------

``rd_out[0]`` lies inside the y band of the VSS stripe (0 to 0.096 um), so no
second VIA45 inside the outline can clear the stripe by 0.072 um. The nearest
drops that do are on the M4 tracks 0.090 um or more below the outline, reached
by a jog of 150 to 340 nm down the outside M5 track. Six queues connected it
that way. In port 3 that track at the foot of the column carries
``ram_read_data[8]`` (M4 on that track from 0.381 um outside the pin edge to
0.090 um under the SRAM). In port 2 the outside M5 track past the pin carries
``ram_read_data[2]``, which runs down it from 0.214 to -6.0 um. Both pins were
left open in the main route already, and the ECO's route did not reconnect
them.

Escape rule
-----------

A pin whose centre lies on an M4 track leaves on that track, with no via at
the column and no jog, and the wire ends inside the pin. The list memory is
the example on the die. Its ``rd_out[0]``, in the same stripe band, leaves on
a 4.7 um M4 wire without a marker. The rule that gives every pin its track
follows from three facts. Each pin's centre is 0.060 um above the outline's
lower edge. Every pitch and group gap of the three masters is a multiple of
0.048 um. The M4 tracks start at 0.012 um. So the lower edge must be a
multiple of 0.048 um, and on the 0.270 um rows that means a multiple of 2.160
um (8 rows).

The proposed numbers for the flow are below. Only the y positions change.

===================  ============================  ==================================================
Setting              Now                           Proposed
===================  ============================  ==================================================
SRAM y               row whose nearest track       snapped down to a multiple of 2.160 um, up at the
                     lies in the pin's 24 nm       core edge: arm queues and stream memory 138.240,
                     (139.590, 1.350, 95.040)      port 0 2.160, list memory placed one halo below
                                                   the stream memory and snapped (95.040)
SRAM x               outside M5 track 1 to 23 nm   unchanged (18 nm in R0, 20 nm in MY), so that no
                     from the pin edge             M5 track crosses a pin and a VIA45 on the outside
                                                   track stays within the pin
pin-side halo        1.08 um placement blockage    unchanged, no routing blockage
blockage above the   1.08 um                       to the core edge (1.47 um), so that no lone
arm SRAMs                                          0.27 um row is left above them
M5 straps            offset 0.300, cut within      unchanged
                     0.3 um of a column
===================  ============================  ==================================================

The escape takes one M4 track per pin (its own), which leaves 5 free tracks
between neighbours in the queue SRAMs and 10 in the others. It needs no M5
track at the column. The halo's 1.08 um holds 30 M3 and 22 M5 tracks for the
layer changes, and the M4 wires cross the tap column into the rows where they
need to, since the cells have nothing on M4. In the cut-out the wires left M4
0.11 to 2.33 um out (median 0.92 um in R0 and 1.27 um in MY), 276 of 278
within 2.16 um. About three quarters went down to M3 and the rest up to M5. So
the escape channel is 2.16 um, the halo and the first 1.08 um of rows, with no
strap over the column and its outside M5 track. Port 3's strap pair at 1.01
um, with its via stacks blocking 5 in every 15 pin tracks, stays legal,
because those pins drop to M3 before it.

Cut-out test
------------

A 36.0 x 48.6 um block holds one fakeram_256x64 with every pin used. Each
``rd_out`` bit drives a buffer into ``wd_in`` and three inverters, and 2,400
NAND2 cells in a ring with local second inputs fill the rows to 20%. Taps,
rails, the M5 and M6 straps (no M7 to M9), the SRAM's M4-M5 connection and the
strap cut are as the flow makes them, and the M5 pair is set at port 3's or
port 2's distance. The block went through global placement, the flow's
global-route layer adjustments and ``detailed_route -droute_end_iter 6`` on 3
threads. The set-up lived in a scratch folder and is not in the repository.

=====  ======  ========================  ====================  =======  ==========  ========
Case   Orient  SRAM y (pin - track)      M5 pair from edge     Iter 0   Left        Minutes
=====  ======  ========================  ====================  =======  ==========  ========
A      R0      3.510 (+6 nm)             1.014 to 1.326        164      16 (it. 6)  5.6
D      R0      3.510 (+6 nm)             cut (clearance 1.5)   146      27 (it. 6)  1.9
B      R0      4.320 (0)                 1.014 to 1.326        154      0 (it. 2)   1.2
E      MY      3.510 (+6 nm)             0.584 to 0.896        220      19 (it. 6)  9.1
F      MY      4.320 (0)                 0.584 to 0.896        170      0 (it. 2)   1.5
=====  ======  ========================  ====================  =======  ==========  ========

A, D and E left the die's signature (in A, 9 M4 shorts on off-pin VIA45 pads,
4 M5 shorts, 2 spacings to the stripes and 1 M6 short). Cutting the straps
alone (D) did not help. In B and F every pin left on its own M4 track, and the
router reported no violation after its second iteration.

Not tested
----------

The rule has not been run on the die. The cut-out's rows hold 20% cells
against about 60% in a port tile, it reads the typical libraries only, and it
has no back-to-back partner. It did not reproduce the ``rd_out[0]`` open,
which needs the die's crowding at the column's foot. Iteration 7 (DRT-0206),
LVS and sign-off DRC were not run on the new positions. The SRAMs' moves (1.35
um down in the arm, 0.81 um up for port 0) change the tiles' rows slightly,
and placement and timing were not looked at.