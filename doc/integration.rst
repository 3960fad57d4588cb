Moldingplane-EQS integration notes
==================================

The scheduler ``eqs`` is an L-shaped hard block that wraps the south-east
corner of the packet buffer. Its bounding box is 365.688 by 182.790 um, and
the buffer's corner fills the notch of 275.184 by 81.000 um, which leaves an L
of 44,554 um2. The eight transmit links leave on the two notch edges in the
buffer's port order, the descriptor input and the drop return link on the
west edge, and the register port, time bus, clocks, resets and scan on the
north edge. What is seen at the ports and registers is specified in
*Moldingplane-EQS interface*, and the floorplan and clocking in
*Moldingplane-EQS plan*.

Every figure below comes from run rel-8 (runs/rel-8.rst), unless a line names
another run. rel-8 is the layout of the current RTL by the flow of d6c40aa:
``make gds THREADS=14`` and ``make views`` in rel-7's build folder, then
``make signoff``, which runs ``signoff run`` in both modes at every corner and
our own checks. The figures are taken from its final database
``6_final.odb``, its views, its sign-off outputs and our own checks on them.
The SRAMs have only a typical timing view and an abstract layout, so timing
through them, and the power and IR figures that include them, are estimates.

Release 1.0 is commit 4ccdd43 (runs/release-1.0.rst): ``make signoff
SIGNOFF_ARGS=--release`` of it from a clean checkout and an empty build folder,
in one uninterrupted run, ended in SIGNOFF PASS with nothing pending. It
repeated rel-5 (runs/rel-5.rst): every figure that the flow prints, the same
views byte for byte, the same final netlist, and a GDS that differs from
rel-5's only in its date records. Release 1.0's figures are those of rel-5 on
the RTL of 4ccdd43. The figures below are rel-8's, on the current RTL.

Outline
-------

The die is the polygon (0, 0), (90.504, 0), (90.504, 81.000), (365.688,
81.000), (365.688, 182.790), (0, 182.790) in um, with the core 1.08 um inside
every edge. The west end, 90.504 um wide, holds the shared region above port 0
(port 0 up to y = 44.55 um). The arm above the notch holds ports 1 to 7 from
west to east in tiles 39.312 um wide. The ten SRAMs stand inside the L and no
part of the block lies in the notch.

Clocks
------

===========  ==========  =========================  ========================  ======================
Port         Frequency   Source                     Pin (north edge, M5)      Registers
===========  ==========  =========================  ========================  ======================
clk_core     800 MHz     chip clock root            x = 140.796 um            21,714 flops, 10 SRAMs
clk_ptp      125 MHz     time-sync unit             x = 60.444 um             44 flops
clk_cfg      100 MHz     management processor       x = 2.652 um              93 flops
===========  ==========  =========================  ========================  ======================

The three clocks are asynchronous to each other and need no phase relation.
In scan shift all three run at 100 MHz. clk_core enters at the middle of the
trunk's length and drives one cell, the root buffer of the block's trunk,
below which the block has its nine regional clock gates and their leaf trees.
clk_ptp and clk_cfg each drive two buffers.

Insertion delay
~~~~~~~~~~~~~~~

The first table gives the mean clock arrival at the block's port registers
(the registers that the port budgets name), counted from the clock pin, as
sign-off's clocks check measured it in rel-8 on its own extraction of each
corner, with the project's derates. The port budgets below count from these
means.

=========  ==================  ==================  ==================  ========================
Clock      SS (0.63 V, 100 C)  TT                  FF                  Port registers
=========  ==================  ==================  ==================  ========================
clk_core   256.0 ps            202.3 ps            174.2 ps            4,886
clk_ptp    126.0 ps            91.4 ps             73.3 ps             40
clk_cfg    127.3 ps            93.8 ps             76.2 ps             88
=========  ==================  ==================  ==================  ========================

No port register is more than 28.3 ps from its clock's mean at SS (the limit
is 62.5 ps), and the clock slew at TT is at most 52.0 ps (the limit is 60 ps).

The trunk report (``views/eqs_trunk.txt``, which our own checks gave again
figure for figure on sign-off's extraction) gives every clk_core register's
arrival by region, with the 5% late derate: at SS the regional gates arrive at
138.1 (port 0) to 152.7 ps (port 2) and the registers at 244.9 to 319.6 ps
(means 262.0 ps in port 0 to 291.6 ps in the shared region), 74.7 ps of skew;
at FF 219.5 ps of insertion and 55.3 ps of skew. clk_ptp has 139.2 ps of
insertion and 7.7 ps of skew at SS, clk_cfg 143.2 and 9.6 ps. All three clocks
meet the specification's 350 ps of insertion and 80 ps of skew at SS and FF.

For chip-level balancing, the chip should clock the packet buffer's link
registers at the block's mean clk_core arrival at its port registers (256.0 ps
at SS, 202.3 ps at TT and 174.2 ps at FF after the pin), because the port
budgets count from that mean. The Liberty views carry the clock ports'
insertion delays for a chip-level tree.

Port budgets
------------

Each budget is the part of the cycle that the chip may use outside the block,
counted from the mean clock arrival at the block's registers of that clock,
and it holds both ways on a link. An input may arrive at its pin up to the
budget after that mean arrival. An output is valid at its pin by the period
less the budget, which leaves the chip the budget up to the next edge. For
example, ``tx_data`` is valid 800 ps after the mean clk_core arrival and
``tx_ready`` may arrive 450 ps after it. For hold, both directions count from
the same mean arrival with no margin. Inputs are driven by a
BUFx2_ASAP7_75t_R and outputs see 5 fF.

=================  =====================================  =========  =========  ==========
Interface          Ports                                  Clock      func       shift
=================  =====================================  =========  =========  ==========
descriptor input   ``desc_valid``, ``desc_data``,         clk_core   650 ps     650 ps
                   ``desc_ready``
drop return        ``drop_valid``, ``drop_data``,         clk_core   650 ps     650 ps
                   ``drop_ready``
transmit links     ``tx_valid``, ``tx_data``,             clk_core   450 ps     450 ps
                   ``tx_ready``
register port      ``cfg_*``                              clk_cfg    4 ns       4 ns
time bus (input)   ``ptp_time``                           clk_ptp    3.6 ns     3.6 ns
scan, chains 0-9   ``scan_in``, ``scan_out``              clk_core   625 ps     5 ns
scan, chain 10     ``scan_in[10]``, ``scan_out[10]``      clk_ptp    625 ps     5 ns
scan, chain 11     ``scan_in[11]``, ``scan_out[11]``      clk_cfg    625 ps     5 ns
=================  =====================================  =========  =========  ==========

In shift mode every clock runs at 10 ns, so the functional budgets leave much
more room there. The scan ports carry no traffic in functional mode, where
their budget is half a clk_core period only to keep them constrained. The
resets are asynchronous inputs: their assertion must reach the synchronizers
and the gated outputs within one clk_core period (1,250 ps), and they have
no hold check. ``scan_en`` and ``test_mode`` are constants in functional mode
and are not timed there. In shift mode they are timed from clk_core, at 0.2 ns
and 5 ns (see Scan), and they must have settled before the first shift edge.

Resets
------

Each reset is active low, may be asserted at any time and is released inside
the block through a two-flop synchronizer of its own domain. Each must be held
for at least four cycles of its clock with that clock running, because the
block's other flops take their reset synchronously and a stopped region needs
an edge to turn its clock on. What each reset does when asserted alone is
specified under "Resets" in the interface document, and the table gives it
in short with what the chip has to do around it.

============  ==================================================================
Reset         Asserted alone, and the chip's side
============  ==================================================================
rst_core_n    Asserted synchronously to clk_core, together with the packet
              buffer's descriptor side, and released with it. Every descriptor
              in the block is lost, so the buffer reclaims their buffers and
              restarts its transmit receivers at a first beat. ``desc_ready``,
              ``tx_valid`` and ``drop_valid`` fall at once. After release
              ``desc_ready`` rises within a few cycles, and the buffer may hold
              ``desc_valid`` high meanwhile. Lists and schedules must be
              started again, while the stream table and the list memory keep
              their contents.
rst_ptp_n     Time becomes invalid within a few clk_core cycles, and the ports
              use their default gates and the stream gates their default IPV
              until time is valid again. Queues, shapers and links go on. The
              time-sync unit may step its count only while it holds
              ``rst_ptp_n`` low.
rst_cfg_n     ``cfg_ack`` goes low. The management processor may assert it
              during an access, which then completes inside the block without
              an acknowledge, and a request raised after the reset is served
              once the block has finished it. The other domains go on.
============  ==================================================================

All three resets must stay released while the chains shift, since the reset
synchronizers have no scan bypass.

Time bus and register port
--------------------------

``ptp_time`` is a 40-bit Gray count of 8 ns ticks that the time-sync unit
launches on clk_ptp and that advances by one at most per clk_ptp edge (see
"Time" in the interface document). The block captures it in clk_ptp within the
3.6 ns budget, so the bus's own skew at the pins only has to fit that budget.
The specification's limit of 500 ps of bit-to-bit skew applies at the first
clk_core synchronizer, inside the block (87.7 ps at SS and 39.1 ps at FF in
rel-8, ``scripts/clock_checks.tcl`` on sign-off's extraction). The block's view
of time lags the time-sync unit's count by about 18 ns, a little over two
ticks, and the lag is the same for every port and schedule. Where gates must
line up with the network's time more closely, software can move ``LIST_BASE_*``
and ``SCHED_BASE_*`` two ticks earlier.

The register port is a four-phase request and acknowledge on clk_cfg,
specified under "Register port" and "Registers" in the interface document. The
requester holds ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` from before
``cfg_req`` rises until ``cfg_ack`` rises. ``cfg_ack``, ``cfg_err`` and
``cfg_rdata`` come from registers. An access takes about four to five clk_cfg
cycles, plus any wait for a list slot or for a stopped region to wake.

On the transmit links, ``tx_ready[p]`` high at an edge that takes a first beat
promises that the descriptor starts on the wire within ``EGRESS_LATENCY[p]``
ticks ("Start promise" in the interface document). Software sets
``EGRESS_LATENCY`` to the longest time from taking a first beat to the first
preamble byte on the wire, rounded up to whole ticks (a path of 60 ns needs
8). The packet buffer may drive ``tx_ready`` from a register. Holding
``drop_ready`` low stops the descriptor input for every port once seven
descriptors could need the drop link, as "Drop return link" in the interface
document gives it, so the buffer's free path should keep it high.

Pin map
-------

All 528 signal pins sit on the edges of the L, each as a shape of the layer's
minimum width reaching 0.24 um into the block. The table gives each group in
the packet buffer's port order, with the centres of its pins along the edge.
Within a group the pins run in the order listed and a bus in index order, at
0.96 um on the notch edges and 0.672 um on the west and north edges.
``doc/pin_map.txt`` lists every pin with its coordinates and is generated by
``scripts/pin_map.tcl`` from rel-8's final database, which has every pin where
release 1.0 has it.

==================  =================================================  =====  ==================  ==============================
Group               Pins                                               Layer  Edge                Centres along the edge (um)
==================  =================================================  =====  ==================  ==============================
transmit, port 0    ``tx_valid[0]``, ``tx_data[0]`` to ``[31]``,       M4     notch, x = 90.504   y 24.636, 25.596 to 55.356,
                    ``tx_ready[0]``                                                               56.316
transmit, port 1    ``tx_valid[1]``, ``tx_data[32]`` to ``[63]``,      M5     notch, y = 81.000   x 94.284, 95.244 to 125.004,
                    ``tx_ready[1]``                                                               125.964
transmit, port 2    ``tx_valid[2]``, ``tx_data[64]`` to ``[95]``,      M5     notch, y = 81.000   x 133.596, 134.556 to 164.316,
                    ``tx_ready[2]``                                                               165.276
transmit, port 3    ``tx_valid[3]``, ``tx_data[96]`` to ``[127]``,     M5     notch, y = 81.000   x 172.908, 173.868 to 203.628,
                    ``tx_ready[3]``                                                               204.588
transmit, port 4    ``tx_valid[4]``, ``tx_data[128]`` to ``[159]``,    M5     notch, y = 81.000   x 212.220, 213.180 to 242.940,
                    ``tx_ready[4]``                                                               243.900
transmit, port 5    ``tx_valid[5]``, ``tx_data[160]`` to ``[191]``,    M5     notch, y = 81.000   x 251.532, 252.492 to 282.252,
                    ``tx_ready[5]``                                                               283.212
transmit, port 6    ``tx_valid[6]``, ``tx_data[192]`` to ``[223]``,    M5     notch, y = 81.000   x 290.844, 291.804 to 321.564,
                    ``tx_ready[6]``                                                               322.524
transmit, port 7    ``tx_valid[7]``, ``tx_data[224]`` to ``[255]``,    M5     notch, y = 81.000   x 330.156, 331.116 to 360.876,
                    ``tx_ready[7]``                                                               361.836
descriptor input    ``desc_valid``, ``desc_data[0]`` to ``[63]``,      M4     west, x = 0         y 80.364, 81.036 to 123.372,
                    ``desc_ready``                                                                124.044
drop return         ``drop_valid``, ``drop_data[0]`` to ``[31]``,      M4     west, x = 0         y 124.716, 125.388 to 146.220,
                    ``drop_ready``                                                                146.892
register control    ``rst_cfg_n``, ``clk_cfg``, ``cfg_req``,           M5     north, y = 182.790  x 1.980, 2.652, 3.324,
                    ``cfg_write``                                                                 3.996
register address    ``cfg_addr[0]`` to ``[15]``                        M5     north, y = 182.790  x 4.668 to 14.748
write data          ``cfg_wdata[0]`` to ``[31]``                       M5     north, y = 182.790  x 15.420 to 36.252
acknowledge         ``cfg_ack``, ``cfg_err``                           M5     north, y = 182.790  x 36.924, 37.596
read data           ``cfg_rdata[0]`` to ``[31]``                       M5     north, y = 182.790  x 38.268 to 59.100
time clock, reset   ``rst_ptp_n``, ``clk_ptp``                         M5     north, y = 182.790  x 59.772, 60.444
time bus            ``ptp_time[0]`` to ``[39]``                        M5     north, y = 182.790  x 61.116 to 87.324
test                ``test_mode``, ``scan_en``                         M5     north, y = 182.790  x 87.996, 88.668
scan inputs         ``scan_in[0]`` to ``[11]``                         M5     north, y = 182.790  x 89.340 to 96.732
scan outputs        ``scan_out[0]`` to ``[11]``                        M5     north, y = 182.790  x 97.404 to 104.796
core reset, clock   ``rst_core_n``, ``clk_core``                       M5     north, y = 182.790  x 105.468, 140.796
==================  =================================================  =====  ==================  ==============================

Each transmit port's 34 pins are centred on its tile, so port p + 1 starts
39.312 um east of port p, and port 0's pins run from south to north on the
vertical notch edge.

Every pin is centred on a routing track of its layer (design review C7),
and the block goes on the top's 48 nm grid. ``make views-route``, described
in ``views/README.rst``, places the LEF in a small top and routes to every
pin from the die edges. On rel-8's abstract it left the block at (34.560,
34.560) um and reached all 528 pins with no violation.

Power
-----

The block has one supply pair, VDD and VSS at 0.63 V (SS), and no power
switches. Its supply pins are its M9 straps, 17 of each rail, which run north
to south across the whole block: from y = 1.07 um to the north edge in the west
end, and from the notch edge (y = 82.0 um) to the north edge in the arm.

======  ==========================  ========  =======  ==============================================
Layer   Use                         Width     Pitch    VDD straps (VSS 3.2 um to the west or south)
======  ==========================  ========  =======  ==============================================
M9      mesh, block supply pins     1.6 um    21.6 um  vertical, x = 8.28 + 21.6 k um, k = 0 to 16
M8      mesh                        1.6 um    21.6 um  horizontal, y = 8.28 + 21.6 k um, k = 0 to 8,
                                                       the lowest four in the west end only
M7      sparse straps               0.544 um  21.6 um  vertical, x = 4.17 + 21.6 k um
M6      straps                      0.288 um  5.4 um   horizontal
M5      straps across the SRAMs'    0.12 um   5.4 um   vertical, cut over the pin columns of port
        M4 supply stripes                              0's and port 6's SRAMs
M1, M2  rails along the rows        0.018 um  0.54 um  horizontal
======  ==========================  ========  =======  ==============================================

The chip's grid must reach every M9 strap of each rail at least once every
50 um along it. Sign-off models this with 84 feed points, one per rail on each
M9 strap at y = 25, 75, 125 and 175 um in the west end (4 straps a rail) and
at y = 107 and 157 um in the arm (13 straps a rail). No strap end then lies
more than 25 um beyond its last point. ``scripts/feed_points.tcl`` reads the
points off the database for the sign-off configuration (signoff/eqs.toml,
``[power]``).

The specification's IR budget is 3% of 0.63 V, 18.9 mV per rail, static, at
SS, counted from the feed points. It takes the workload's power plus 2 mW for
each 256x64 SRAM and 1 mW for each other SRAM, 18 mW for the ten. Sign-off's
power check gives 39.91 mW at SS on the testbench's workload, and its IR check
a worst drop of 12.8 mV (2.03%) on VDD and 10.7 mV (1.69%) on VSS, both at the
list memory's SRAM in the shared region (rel-8). Because the SRAMs' power is
assumed, these are estimates.
The block is one level and keeps the whole 3% for itself, so the chip's own
drop down to the feed points adds to it and must come out of the chip's share
of its budget.

Routing over the block
----------------------

The block's signals and its M5 to M7 grid use M1 to M7 over the whole L, so
the chip may not route there. On M8 and M9 the block has only its grid, and
the chip may route between the straps: each pair of VDD and VSS straps takes
4.8 um of every 21.6 um, which leaves 16.8 um between pairs. The chip keeps
the kit's spacing to the straps and may use the Pad layer above M9 freely.
The notch is free on every layer. Note that the clk_core trunk runs along the
arm, with its wires above the leaf trees on M6 and M7 (design review C12);
chip wires on M8 over it add coupling that the block's timing does not
include.

Scan
----

===========  =========  ========================  ======  ========================================
Chain        Clock      Region                    Flops   Ports
===========  =========  ========================  ======  ========================================
0 to 7       clk_core   port 0 to 7, one each     1,913   ``scan_in[p]``, ``scan_out[p]``
8 and 9      clk_core   shared                    3,204   ``scan_in[8]``, ``[9]``, ``scan_out[8]``, ``[9]``
10           clk_ptp    time capture              42      ``scan_in[10]``, ``scan_out[10]``
11           clk_cfg    register-port front end   91      ``scan_in[11]``, ``scan_out[11]``
===========  =========  ========================  ======  ========================================

The chains are stitched by location after placement (``flow/scan_stitch.tcl``)
and hold all 21,845 scan flops. The six reset synchronizer flops keep an
asynchronous clear and are on no chain, and no chain ends on a synchronizer's
first stage. The scan flops have an inverted output only, so every flop
inverts what it shifts, and a chain inverts as a whole when it holds an odd
number of flops and inverters. rel-8's chains hold no inverter, so chains 0
to 7 and 11 invert and chains 8, 9 and 10 do not. The test program should
take each chain's parity from the final netlist as ``scripts/scan_shift.sh``
does, because repair may put inverters on a chain. That script, run on rel-8's
final database within ``make signoff``, shifted 12,816 bits intact through
each of the twelve chains.

Shift mode is constrained by ``constraints/shift.sdc``: all three clocks at 100
MHz, the resets released, and the scan ports at 5 ns from the mean arrival of
their chain's clock. ``scan_en`` and ``test_mode`` are high while the chains
shift, but the constraints give them no case value, because OpenSTA passes no
clock edge through a clock gate whose test enable is held at 1 and would leave
every register behind a gate unclocked. Both are timed from the mean arrival of
clk_core instead, ``test_mode`` at 5 ns and ``scan_en`` at 0.2 ns, because
``scan_en`` also reaches the clk_ptp and clk_cfg chains, where its crossing is
bounded to 1.25 ns like every other. Both inputs of every scan flop are timed.
``scan_en`` drives the scan enable of every scan flop and the test enable of
the 278 inferred clock gates through a buffer tree (520 leaf and 26 branch
buffers). ``test_mode`` and ``scan_en`` each turn the nine regional clock gates
on. The block has no constraints for capture cycles (``scan_en`` low with
``test_mode`` high), which are not one of its modes. Sign-off's timing met
setup and hold in shift mode at every corner in rel-8:

======  ===================================================  ================
Corner  Least setup slack                                    Least hold slack
======  ===================================================  ================
SS      +144.0 ps, ``scan_en`` to a clk_cfg flop's SE pin    +29.3 ps
TT      +369.7 ps, the same path                             +21.3 ps
FF      +491.5 ps, the same path                             +5.96 ps
======  ===================================================  ================

The least hold slack at FF ends at the stream table's SRAM, so it is an
estimate.

Hand-off views
--------------

``make views`` builds every view from the final database into ``views/`` of
the flow folder, and the small text views are committed in ``views/`` of the
repository, whose README describes them. Sign-off's ``rebuilt`` check holds
each committed copy equal to the one just built.

==============================  ====================================================
View                            Content
==============================  ====================================================
``eqs.odb``, ``eqs.gds``        the routed database after the ECO stages, and the
                                layout merged with the kit's cells (the SRAMs are
                                empty cells with their abstract only)
``eqs.lef``                     abstract of the L with the notch free: pins on their
                                layers at their placed positions, M1 to M7
                                obstructed over the L, M8 straps as obstructions and
                                VDD and VSS pins on the M9 straps
``eqs_func_SS.lib`` to FF       timing models of the func mode at SS, TT and FF,
                                each written in a session of its own from its
                                corner's extraction, clock ports without a driving
                                cell, insertion delay included
``eqs.v``, ``eqs_physical``     final netlist without and with tap, fill and decap
                                cells
``parasitics/*.spef``           extraction of the final database at each corner
``eqs_func.sdc``, shift         both modes' constraints as the timer holds them
``eqs_trunk.txt``               the trunk report at SS and FF
==============================  ====================================================

The figures in these notes come from the final database's timing, not from the
Liberty models. The models carry no on-chip variation derate.

Open items
----------

rel-8's ``signoff run --record`` passed 28 checks in both modes at every
corner: timing (setup +29.4 ps at SS, hold +5.96 ps at FF), clocks,
electrical (no pin over the slew or capacitance limits, worst slew 0.293 ns
at SS), LVS, DRC on sign-off's draw, routing, parasitics, power, IR,
``rebuilt`` (the committed views equal the ones built) and ``faults`` among
them. It ended in SIGNOFF OPEN, with ``size`` open: 118,870 cells against
the 78,000 that the check allows, a miss listed in ``signoff/pending``. Our
own checks, the views' read-back test and the clock checks' self-test passed.
Release 1.0 (4ccdd43), on the RTL before the mends, is the signed-off
design. What remains is listed below.

===========================  ==============================================================  ===========
Item                         State                                                           Run
===========================  ==============================================================  ===========
shift-mode timing model      none: the views model the func mode only, and shift mode is     \-
                             timed on the block's own database
cells that drive nothing     2,859 synthesized cells that the RTL's ``keep`` holds drive     rel-8
                             no flop, SRAM or port; they stay in the layout
                             (*Moldingplane-EQS plan*, Size)
SRAM views                   typical timing only and an abstract layout: timing through      rel-8
                             the SRAMs, power and IR drop are estimates
cell count                   138,311 cells at synthesis against the specification's          rel-8
                             estimate of 52,000; open at sign-off (*Moldingplane-EQS plan*,
                             Size)
start utilization            56.4% over the L at the start against 54%; the outline is the   rel-7a
                             limits' die area goal (*Moldingplane-EQS plan*, Measured
                             outline)
===========================  ==============================================================  ===========
