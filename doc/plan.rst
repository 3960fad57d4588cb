Moldingplane-EQS plan
=====================

The egress queue scheduler ``eqs`` takes frame descriptors from the packet
buffer, filters and classifies them by stream, queues them by port and traffic
class, and returns them on eight transmit links in the order that the gate
control lists, the credit-based shapers and strict priority allow. Frames never
enter the block. It is one flat level in ASAP7 with its datapath on clk_core at
800 MHz, laid out as an L around a corner of the packet buffer. What is seen at
the ports and registers is specified in the interface document
(*Moldingplane-EQS interface*), whose sections we name by title below.

The block has nine clock regions. The shared region at the west end holds the
ingress pipeline, the stream filter, the enqueue stage, the drop link and the
register decode. Each of the eight port regions holds one port's queues, guard,
shapers, selection and transmit link. Schedule tracking (time, the stream-gate
schedules and the gate control lists) runs on the ungated clock and gives every
port the same tick in the same cycle.

Data path
---------

A descriptor is taken at edge 0 and moves one register stage a cycle. The table
gives the register that each clk_core edge loads for a descriptor whose class
is empty and open, with no contention and ``tx_ready`` high.

====  ============================================================  =======
Edge  Register loaded                                               Region
====  ============================================================  =======
0     ingress skid buffer (two entries, registered ``desc_ready``)  ungated
1     stream table read and stage 1, if the port has a credit       shared
2     filter result: max SDU, stream gate, IPV, frame ticks         shared
3     enqueue stage: MAX_FRAME, tail drop, port decode, wake        shared
4     fan-out register at the corner of the L                       shared
5     port input register, guard bit computed from its length       port
6     head cache of the class, written with that guard bit          port
7     output register with the first beat, ``tx_valid`` high        port
8     first beat taken, descriptor committed                        port
====  ============================================================  =======

The first beat is taken at edge 8, two edges inside the limit of 10 given under
"Latency" in the interface document. A stopped port region adds nothing to this
count (see Clocking). We keep the two spare edges for repeater registers in the
arm, should placement show that the fan-out needs them. Each such register
also adds a cycle to the credit loop if it sits on the credit return.

Edge 2 also computes the frame's time on the wire, ceil((L + 20) / 25) ticks,
which is at most 657 ticks for 16,383 bytes and so fits in 10 bits. It travels
with the descriptor as part of the 62-bit queued entry (handle, length, class,
frame ticks and tag), so no port divides by 25. A descriptor dropped at edge 2
(filter) or edge 3 (enqueue) goes to the drop queue and returns its credit at
once. Two drops due in one cycle leave in the order their descriptors were
taken. The drop queue holds seven words, and the ingress keeps ``desc_ready``
low while seven descriptors could need them: words not yet taken, descriptors
between the skid buffer and the enqueue stage, and the one that the registered
ready may still take. A held drop link therefore stops the input before a
take, and never a descriptor already taken.

Queues and rings
~~~~~~~~~~~~~~~~

Each port keeps its eight class queues as rings of 32 entries in its
256x64 SRAM, class c at words 32c to 32c + 31. In front of each ring sits a
two-entry head cache (head and next) in flops, each entry with a guard
bit, so every input of the pick is a flop. A class therefore holds 34
descriptors. A descriptor for a class that holds nothing goes from the port
input register straight into the head cache at edge 6. Otherwise it goes into
the six-entry landing buffer and from there into the ring, which keeps the
order within the class.

The SRAM does one access a cycle, refill reads first. A port commits at most
one descriptor every two cycles, so refills take at most every other cycle and
leave the rest for writes. Credits come back only as entries leave the landing
buffer, so arrivals cannot outrun those write slots. A port that receives one
descriptor every two cycles while one class issues every two cycles uses all of
the SRAM's slots, and the landing buffer absorbs the phase between them. A
refill must reach the head cache before the next commit can happen two cycles
later, which is why refills go first. For the same reason, an entry in the port
input register is written to its ring in its own cycle while the landing buffer
is empty, and a refilled entry gets its guard bit from the SRAM's read data as
it enters the head cache.

Flow control and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The ingress holds six credits per port, one for each landing-buffer entry. A
descriptor leaves the skid buffer at edge 1 only if its port has a credit. The
port returns the credit when the entry leaves the landing buffer, or at edge 6
when the descriptor goes straight to a head cache. The landing buffer
therefore cannot overflow, whatever is still in stages 1 to 5.

The loop is 7 cycles at best: written to the ring or the head cache from the
port input register at edge 6, the registered ``credit_return`` pulse counted
at the ingress at edge 7, and the next descriptor for that port leaving the
skid buffer at edge 8. Six credits over 7 cycles carry 0.86 descriptors a cycle
per port, above the 0.5 that a link can issue, and the loop may grow to 12
cycles before a port falls below 0.5. Bursts stretch it: each landing-buffer
entry ahead can wait two cycles behind refill reads, and a descriptor may wait
in the skid buffer for a credit, so in random traffic on every port a credit
came back after 17 cycles at worst (run bounds-1 in runs/).

The enqueue stage counts the descriptors of each port and class, adding at
enqueue and subtracting on the port's issue reports, and a report and an
enqueue in one cycle both count. A count of 34 means full, and the descriptor
is dropped with reason 4. Because the count includes descriptors still in
stages 4 and 5 and in the landing buffer, a ring cannot overflow, at the
cost of dropping a few cycles early.

Gate control lists
~~~~~~~~~~~~~~~~~~

The eight lists share one 256x32 SRAM on the ungated clock, port p at words 32p
to 32p + 31. The rules for the start, the cycle and the default gates are given
under "Gate control lists" in the interface document. Each port's tracker holds
the current and the next entry, the end of the current interval and the cycle's
start and end, and it presents two registered outputs to its port. They are the
gate state of each class and, for each open class, a lower bound on the ticks
until its gate next closes (``open_ticks``, 10 bits, 1023 meaning far or
never).

A fetch unit reads one entry a cycle and serves the eight trackers in turn, so
each port gets a slot every 8 cycles (10 ns). A tick is 8 ns, or 6.4 cycles, so
a port gets 0.8 slots per tick and an entry of I ticks gets 0.8 I slots. The
shortest interval of 4 ticks lasts 32 ns, or 25.6 cycles, and so gets 3.2
slots: one for the tracker's next entry, one for a read-ahead step and one left
for a register access. Register
accesses to the list memory wait for such a free slot.

The read-ahead finds each open class's next close. It restarts from the current
entry whenever a class opens, and at an entry change that finds it at the end
of the entry that ends. A read result that arrives with an entry change still
moves the pointer's index, base and reach together. Until it has found the close, a class may use
only the end of its open run read so far, which is safe. For example, with
entries of 100 ticks, class A open in entries 0 and 2 only and class B open in
entries 0 to 7, A reopens at tick 200. Its bound must then come from entry 2
alone (close at 300, so at most 100 ticks), even though a read-ahead serving B
has already read to tick 800. A class open in every entry of a started list
never closes and shows 1023.

The bound saturates at 1023. The guard never needs more than 657 ticks of frame
plus 255 of ``EGRESS_LATENCY`` plus 1, that is 913, so saturation does not hold
back a frame that fits. At the shortest interval the read-ahead only keeps pace
with time, one entry per entry. With entries of 32 ticks or longer an entry
gets 25 slots, so after a restart the read-ahead gains about 24 entries in
each entry and finds a close within the 913 ticks that the guard can need in a
few hundred ticks (the interface document gives the bound). Shorter entries
can leave it conservative, which can delay frames but does not let one overrun
a close.

Guard
~~~~~

The rule is given under "Guard" in the interface document. Each cached entry
(head and next of every class) carries a guard bit that is recomputed every
cycle into a register:

   open_ticks[c] >= EGRESS_LATENCY + frame_ticks + 1

in 11-bit arithmetic. For a descriptor written straight into an empty class the
bit is computed from the port input register's frame ticks in the cycle after
edge 5 and written with the head at edge 6, so it belongs to that head. For
example, with ``EGRESS_LATENCY`` at 10, a 1,500-byte frame needs 61 ticks on
the wire and so an ``open_ticks`` of at least 72.

The chain from the time register through ``open_ticks``, the guard bit and the
output register to the commit is five cycles at most, less than the 6.4 cycles
of a tick, so the extra tick in the rule covers its staleness.

Shapers
~~~~~~~

Each port has ``SHAPED_CLASSES`` shapers (planned 4, 2 to 6 accepted), with
the rules given under "Shapers" in the interface document. Credit is a 24-bit
signed count of 1/256 bytes, which saturates at 0x7FFFFF and -0x800000.
The idle slope is 13 bits of 1/256 byte per tick, up to 32 bytes per tick, above
the line's 25. At commit the class's shapers are charged L + 20 bytes, because
the preamble and gap take the wire as well. With an idle slope of 12.5 bytes per
tick and 64-byte frames, each frame costs 84 bytes, so the class gets 12.5 / 25
= 50% of the line. Charging only the 64 bytes would let it send 12.5 / 64
frames a tick, or 66% of the line. Credit is frozen while the gate is closed,
which is option 3 of *802.1Qav + P802.1Qbv Time-gated Shapers* (slides 4 and 11).

A positive credit of an empty class is cleared in the cycle after the class
empties rather than at the next tick, so that no region stops while holding
one. The pick reads a registered credit sign. While a class is offered, its
charged credit and that sign are computed in advance, so both load at the
commit edge.

Pick and output stage
~~~~~~~~~~~~~~~~~~~~~

A class is eligible when its head is valid, its gate is open, the head's guard
bit is set and every enabled shaper of the class has a credit that is not
negative. All of these are flops. The pick is an eight-way strict-priority
choice (class 7 first) that reruns every cycle, so an opening gate is seen at
once.

While no descriptor is committed, the output register is loaded every cycle
with the current pick's first beat, and ``tx_valid`` shows it. This offer is
provisional (see "Transmit links" in the interface document). A descriptor is
committed at the edge at which its first beat is taken, and only then does the
head shift (head takes next, with its guard bit), the class's shapers take the
charged credit, ``ISSUE_COUNT`` counts and the issue report goes to the enqueue
stage. The second beat is offered from the next cycle and held until taken.
Because the new state loads at the commit edge, the pick that reruns during the
second beat already sees it, and one class alone can commit every two cycles.

The packet buffer may drive ``tx_ready`` from a register, so that it falls one
or two cycles after it has taken a first beat. Nothing is committed before a
first beat is taken, so no frame is committed to wait behind the MAC
beyond the start promise, and until then a higher class or a closing gate can
still change the offer. ``tx_valid`` and ``tx_data`` come straight from the
output register, and ``tx_ready`` reaches the commit logic through a few levels
only, because it arrives 450 ps into the cycle.

Register port
~~~~~~~~~~~~~

The handshake is given under "Register port" in the interface document. The
front end in clk_cfg holds the request level, the direction, the address and
the data, and passes the request to clk_core through a two-flop synchronizer on
the ungated clock. When the synchronized request arrives, clk_core copies the
direction, address and data into core registers and uses only those
copies. The address and data are stable by then, because the requester held
them from before ``cfg_req`` rose. The completion returns as a level through a
second synchronizer and raises ``cfg_ack``, with ``cfg_rdata`` and ``cfg_err``
held in registers.

In clk_core one access is outstanding at a time, on an internal bus of a request
pulse and a done pulse. An access to a port waits until that port's region runs
and keeps it running until the port answers. A list entry access waits for a
free fetch slot, and a stream table access takes the table for one cycle, in
which the ingress holds its descriptor. With one synchronizer each way, an
access takes about four to five clk_cfg cycles (40 to 50 ns) plus any wait for a
slot or a wake.

After a clk_cfg reset, the front end starts no new access until clk_core reports
that it is idle, through a further synchronizer. The access already passed
to clk_core completes there with its copies, as "Resets" in the interface
document requires.

Resets
~~~~~~

Each domain has one reset synchronizer of two flops that asserts asynchronously
and releases on the second edge. Every other flop that needs a reset takes it
synchronously from that output, because ASAP7's scan flops have no
asynchronous reset. ``desc_ready``,
``tx_valid`` and ``drop_valid`` are ANDed with the clk_core synchronizer's
output, which falls as soon as ``rst_core_n`` does, so no transfer completes at
the first reset edge. Every regional clock runs during reset. A stopped region
needs one edge to turn its gate on and a second to reset, so a reset must last
at least two clk_core edges. The integration notes
(*Moldingplane-EQS integration notes*) ask for four.

The ``ptp_time`` capture register has no reset and loads only out of reset, so
the bus does not jump on entry. Time becomes valid one clk_ptp edge after the
first load, through its own synchronizer, and clk_core also requires two
successive samples that differ by 0 or 1 tick. Time becomes invalid in clk_core
within a few cycles of ``rst_ptp_n`` falling.

Time crossing
~~~~~~~~~~~~~

The 40-bit Gray count is captured in clk_ptp and crosses into clk_core through
two-flop synchronizers with nothing between the capture register and the first
stage. In clk_core it is converted to binary in a short pipeline (a 40-bit
prefix XOR does not fit one cycle at 800 MHz), checked against the previous
sample, and registered once as ``now``, with a one-cycle ``tick`` pulse when it
advances. Every consumer takes the same registers, so all ports see the same
tick in the same cycle.

The Gray count changes one bit per tick, so a sample is the old or the new count
as long as the bits' skew at the first synchronizer stays well under the
1,250 ps between samples. The limit is 500 ps, and each crossing is bounded by
a maximum delay of one clk_core period, ignoring clock latency, with its hold
check removed. There are no clock groups. Time in clk_core lags the time-sync
unit by the capture register (one clk_ptp cycle) and about eight clk_core
cycles, 18 ns or a little over two ticks in all. The lag is the same for every
list and schedule.

Clocking
--------

====================  =======  ===================================================
Clock                 Period   Logic
====================  =======  ===================================================
clk_core              1.25 ns  datapath, schedule tracking, register decode
clk_ptp               8 ns     ``ptp_time`` capture, time-valid flag
clk_cfg               10 ns    register-port front end
====================  =======  ===================================================

clk_core enters on the north edge at x = 140.8 um, and a root buffer below the
pin drives one chain of trunk buffers to each of the nine taps. A tap stands at
the centre of its region's clock sinks. Its buffer drives the regional gate (an
ICG behind our wrapper) and the region's free buffer, the gate's ungated
counterpart. Every chain has the same cells: a head beside the root, one
repeater and the tap buffer, all BUFx16f in SLVT. A chain runs down from the
pin to the arm's centre line, along it, and on to its tap. The chains to near
taps have shorter paths, so their repeater stands aside from the path until the
chain drives as much wire as the longest one. The tree stage then moves each
aside repeater in a few passes until every gate's clock pin sees the longest
chain's arrival within a few picoseconds. The trunk is thus balanced by its
topology and its wires, with no delay cells. Its nets are routed at double
width and double spacing.

The flow builds the tree below each gate itself, in three more stages: middle
buffers, then a level that holds the region's second clock gates (the enables
that synthesis inferred inside the units, 26 in each port and 13 in the shared
region) with a buffer beside them for the registers clocked without one, then
the leaf buffers with up to 20 sinks each. Every register and SRAM clock pin of
clk_core thus sees the same eight cells from the pin: root, head, repeater,
tap, gate, middle, level buffer or second gate, and leaf. Groups are cut from
the sinks' placed positions. The schedule-tracking flops, the ingress skid
buffer, the register request synchronizer and the list memory hang on the
shared region's free branch, so that list fetch goes on while the shared region
is stopped. In each port the free branch holds only the region's enable
register. A free buffer is faster than a gate, so a few delay buffers ahead of
it bring each free branch's mean arrival to the gated one. The tree builder
makes the trees of clk_ptp and clk_cfg.

A region's tree can only be as compact as its registers. The global placer
fences each port's cells into the port's tile (see Floorplan), so each tree
spans one tile.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The limits are 350 ps of insertion and 80 ps of skew at SS, across all nine
regions. We budget them as follows, at the tree stage on placement wires.

==================================================  ========  ========
Part                                                Delay     Skew
==================================================  ========  ========
pin to the gate's clock pin (root, head, repeater,  175 ps    5 ps
tap)
gate to register (gate, middle, level, leaf)        130 ps    50 ps
margin for extraction and the 5% derate             45 ps     25 ps
total at a register                                 350 ps    80 ps
==================================================  ========  ========

The free branches are balanced to the gated leaves, so schedule-tracking flops
and enable registers count in the skew like any other flop. Registers on port
paths must also be clocked near the mean arrival, because the port budgets
count from that mean. Sign-off allows 5% of the period or 30 ps on ASAP7, and
we plan on 30 ps.

Regional gates
~~~~~~~~~~~~~~

Each gate's enable register (``region_enable_q``) sits beside its gate on the
tap's ungated branch, at leaf level. Its D input is the OR of the core reset,
the region's busy term and its wake terms. The register is clocked at full
insertion, about 330 ps, and its gate some 160 ps earlier, so the enable has
1,250 - 160 - 40 (uncertainty) - 60 (ICG setup) - 90 (clock to output), about
900 ps, for a wire of a few microns. The wake terms cross the arm from leaf to
leaf in a full cycle.

The rules for when a region may stop are given under "Regional clock gates" in
the interface document. In the RTL they are these terms.

=====================  ========================================================
Region                 The enable is set while
=====================  ========================================================
port p                 the port is busy (input register, head caches, ring,
                       landing buffer, output stage, a negative credit, a
                       register access in progress), or the enqueue stage or
                       the fan-out register holds a descriptor for p, or a
                       register access to p is pending
shared                 ``desc_valid`` is high, the skid buffer or any of
                       stages 1 to 4 holds a descriptor, a drop word waits,
                       any port region's enable is set, or a register access
                       for a shared target is pending
=====================  ========================================================

Because the shared region runs while any port region does, issue reports and
credit returns always reach it. The wake of a stopped port goes edge by edge as
follows, so it adds no latency.

====  =========================================================================
Edge  Port p, stopped when descriptor D is taken at edge 0
====  =========================================================================
3     the enqueue stage holds D, so p's wake term is high
4     ``region_enable_q[p]`` is set and the fan-out register holds D
5     first gated edge, the port input register takes D and busy rises
6     head cache written (enable held by the fan-out term at edge 5)
7     output register loaded (enable held by busy from edge 6 on)
8     first beat taken
====  =========================================================================

A stopped shared region wakes the same way. ``desc_valid`` sets its enable at
edge 0, while the ungated skid buffer takes the descriptor, and the stream
table is clocked at edge 1. In reset, in shift mode and while ``test_mode`` is
high every gate is on, since the test enable is ``scan_en`` or ``test_mode``.

Gated share
~~~~~~~~~~~

At least 85% of clk_core flops must sit behind a regional gate. Our count of
the flops that the specification needs is below.

=================================================================  ======  ========
Group                                                              Flops   Clock
=================================================================  ======  ========
port region: head caches 1,024, landing buffer 384, input          1,900   gated
register 63, ring pointers 128, shapers 164, output and counters
eight port regions                                                 15,200  gated
shared datapath: stages 1 to 4, MAX_FRAME 896, occupancy counts    2,000   gated
384, counters and register copies
schedule tracking, skid buffer, synchronizers, enable registers    2,800   ungated
=================================================================  ======  ========

That gives 17,200 gated of 20,000, or 86%. The ungated set may grow to
17,200 / 0.85 - 17,200 = 3,035 flops before the target fails, so schedule
tracking has about 200 flops of room. A 40-bit time kept per port costs 320
flops, which is why this budget is watched at every synthesis.

The layout of the current RTL (run rel-8) has 18,533 of its 21,714 clk_core
registers behind a regional gate, 85.4%, by ``scripts/trunk_report.tcl`` on
the final database. Release 1.0's RTL had 18,473 of 21,248 (86.9%), so the
mends added 406 ungated registers and 60 gated ones.

Floorplan
---------

The die is an L: a 2:1 rectangle W x H less a notch of a x b at its south-east
corner, a third of its area, which the packet buffer's corner fills. The arm
along the north holds ports 1 to 7 in tiles of a / 7 by H - b. Port 0 fills the
leg in the south-west against the vertical notch edge, and the west end above it
up to its area. The shared region takes the rest of the west end, next to the
descriptor and drop pins on the west edge and the register, time and scan pins
on the north edge.

::

   y=H   +--------+---------+---------+-- .. --+---------+  north: clocks, resets, cfg, ptp_time, scan
         | shared |P1   SRAM|SRAM   P2|        |P7   SRAM|
   west  |    +===#=========#=========#== .. ==#===      |  trunk on the arm's centre line
   desc, |    |   |         |         |        |         |
   drop  +----|---+         |         |        |         |  y0: top of port 0
         |    |   +---------+---------+-- .. --+---------+  y=b: transmit pins of ports 1 to 7
         | P0 |   |
         | SRAM   |  notch (packet buffer)
   y=0   +--------+
        x=0      W-a                                    x=W

Outline
~~~~~~~

Let P be the area of a port region and S that of the shared region, each its
cell area plus its SRAMs over the 54% starting utilization:

   P = (A_port + 702) / 0.54,    S = (A_shared + 375 + 351) / 0.54

where 702, 375 and 351 um2 are the 256x64, 256x34 and 256x32 SRAMs
(16.72 x 42, 8.93 x 42 and 8.36 x 42 um). The L holds 8P + S and is two thirds
of a rectangle with W = 2H, so

   8P + S = (4/3) H^2,   H = sqrt(3 (8P + S) / 4),   W = 2H

The arm fixes the notch, from a (H - b) = 7P and ab = WH / 3:

   a = 7P / H + W / 3,   b = WH / (3a),   W - a = (P + S) / H

Port 0 reaches up to y0 = P / (W - a), and the shared region above it is then
exactly S.

The plan's estimate is P = 3,300 um2 and S = 3,100 um2, that is about 1,080 um2
of cells per port and 950 um2 in the shared region. These numbers are
recomputed from the first synthesis and replaced here. The floorplan script
snaps the sizes to the row height (0.27 um) and to four sites (0.216 um), which
gives the last column.

====================  ==========================  ==================  ==================
Size                  Arithmetic                  Value               Snapped
====================  ==========================  ==================  ==================
H                     sqrt(0.75 x 29,500)         148.7 um            148.77 um
W                     2H                          297.5 um            297.65 um
a                     23,100 / 148.7 + 297.5 / 3  254.5 um            254.02 um
b                     WH / (3a)                   58.0 um             58.05 um
W - a                 6,400 / 148.7               43.0 um             43.63 um
y0 (top of port 0)    3,300 / 43.0                76.7 um             75.60 um
arm tile              a / 7 by H - b              36.4 x 90.7 um      36.29 x 90.72 um
L area                WH - ab                     29,500 um2          29,535 um2
====================  ==========================  ==================  ==================

Each 1,000 um2 of extra cells adds 1,850 um2 of outline and about 4.7 um of
height. The shared region is the least certain figure. With the 2,800 ungated
and 2,000 gated flops counted above at 0.36 um2 per scan flop, it holds some
1,750 um2 of flops alone. With some 600 um2 of other cells and its 726 um2 of
SRAMs that puts S near 5,700 um2, H at 155 um and W - a at 58 um, and port 0
would then fit below the notch line (y0 = 57 um against b = 64 um).

Utilization is measured over the L, not the bounding box, and per region. The
table takes the snapped sizes.

============  ==========  ==========  ==========  ==========  ===============
Region        Area        SRAMs       Cells       With SRAMs  Cells over free
============  ==========  ==========  ==========  ==========  ===============
arm tile      3,292 um2   702 um2     1,080 um2   54.1%       41.7%
port 0        3,299 um2   702 um2     1,080 um2   54.0%       41.6%
shared        3,193 um2   726 um2     950 um2     52.5%       38.5%
whole L       29,535 um2  6,344 um2   9,590 um2   53.9%       41.4%
============  ==========  ==========  ==========  ==========  ===============

Measured outline
~~~~~~~~~~~~~~~~

The first synthesis replaced the estimate. Measured on the netlist without
ABC's buffers, with every flop counted as its scan twin, a port holds about
1,470 um2 of cells and the shared region 5,980 um2, most of it the list
trackers and the register and stream-filter logic. At 54% that gives
P = 4,022 um2 and S = 12,416 um2, which ``flow/settings.tcl`` holds, and the
same formulas give the outline the flow builds (runs place-2 and place-3 in
runs/):

====================  ==================
Size                  Snapped
====================  ==================
W x H                 365.688 x 182.790 um
notch a x b           275.184 x 81.000 um
W - a                 90.504 um
y0 (top of port 0)    44.55 um
arm tile              39.312 x 101.790 um
L area                44,554 um2
``clk_core`` pin      x = 140.832 um
====================  ==================

Port 0 now fits below the notch line, and the shared region takes the whole
west end above it, so the stacked corner SRAMs have room. With
``SHAPED_CLASSES`` at 2 the placed utilization over the L is 54.1% (run
place-3); per region it reads 61 to 63% in ports 1 to 5, 52% in port 6, 40% in
port 0, 34% in port 7 and 51% in the shared region, because the placer draws
the arm's cells towards the shared region (the check counts the cell area
inside each region's rectangle).

The tile areas in ``flow/settings.tcl`` come from one synthesis and do not
follow the netlist, so the floorplan check holds the start to the
specification's 54%: the settings' utilization must be 54%, and the placed
utilization over the L within 1.5 points of it either way (52.5% to 55.5%).
The band takes the CI placement, which skips repair and reads about a point
lower than the flow's, and a few hundred square microns of RTL change.

The mended RTL leaves the band. Placed in this outline (run rel-7a), it reads
56.4% over the L (24,467 of 43,374 um2), 52.8 to 54.5% in the port tiles and
62.3% in the shared region, whose twelve start searches and larger drop queue
added about 1,000 um2. The outline is the limits' die area goal, so the tiles
cannot grow, and the start stands in ``signoff/pending`` as a miss. The check
reports a start that lies within a point of the figure listed there as that
listed miss, and fails on any other.

Without a fence the placer drew a thousand of a port's registers out of its
tile towards the shared region, and the port's tree had to reach them. The
place stage therefore fences each port's cells into its tile during global
placement. The placer cannot fence a region of an L-shaped core (it charges
every fence with the notch and gives it a negative target density), so for
that stage the die and core become their bounding box, the notch gets rows and
fixed SRAM-sized blockers, and each port's SRAM joins the port's group, since a
fence sees only its own members. The fences come off before repair, so that
buffers added later go anywhere. With them every port tile reads 52 to 54% and
the shared region 57% after legalization, and no port register lies outside
its tile (run r1 in runs/tree-1.rst).

Tiles and SRAMs
~~~~~~~~~~~~~~~

Every SRAM stands upright (R0 or MY). Its signal pins are all on the M4 west
edge and its supply pins are horizontal M4 stripes, so the M5 straps must cross
them. Turned by 90 degrees, the 42 um side would not fit the 36.4 um tile.

In the arm, neighbouring tiles pair their SRAMs back to back at the north edge:
R0 at the north-east corner of the left tile and MY at the north-west corner of
the right one, so that each faces its pins into its tile's logic. Ports 1
and 2, 3 and 4, and 5 and 6 are pairs. Port 7's SRAM stands alone in R0 at the
north-east corner of its tile, against the east edge of the die. The logic
fills the column beside the SRAM, 36.4 - 16.7 = 19.7 um wide, and the band
below it, 91 - 42 = 49 um deep, down to the notch edge where the tile's
transmit pins are. With a halo of 1.08 um (four rows) the column keeps 18.6 um
of rows, more than the 14 um that a row needs for its taps.

Each SRAM then steps west by whole sites until its pin column lies between two
M5 tracks (x = 12 + 48k nm). A pin column with an M5 track on or inside it
gets via access points that the detailed router cannot use, and routing stops
(DRT-0255). The upright SRAMs step one site, the list memory four and port 7's
five, which leaves port 7's SRAM 0.27 um short of the east edge, inside its
halo.

Port 0's SRAM stands in the leg in MY, flush with the west and south edges,
with its pins facing east into the logic and towards port 0's transmit pins on
the vertical notch edge. The stream table and list SRAMs stand in MY against
the west edge of the west end, one above the other, with the stream table at
the north edge and their pins facing east into the filter and the fetch unit.
They first stood in R0 against the east side of the west end, at the corner
with the arm. With the ports fenced into their tiles, every route between the
shared region and the arm then had to pass them, and over an SRAM only M6
runs east to west, so global routing overflowed along that side (2,525 after
ten iterations, all between x = 80 and 100 um, run r1 in runs/tree-1.rst).
Against the west edge they stand aside from that traffic. Steps to the M5
grid go east there, since the core edge is in the way west. Every SRAM's
lower edge lies on a multiple of 2.160 um, so that each pin is on an M4 track
(runs/pin_escape.rst).

Pins
~~~~

Signals, pins included, use M1 to M7 only.

===================  ===================================================  =====  ========  =======
Edge                 Pins                                                 Count  Pitch     Span
===================  ===================================================  =====  ========  =======
west, shared region  ``desc_*`` and ``drop_*``                            100    0.672 um  66.5 um
notch, vertical      port 0 (``tx_valid[0]``, ``tx_data[31:0]``,          34     0.96 um   31.7 um
                     ``tx_ready[0]``)
notch, horizontal    ports 1 to 7, west to east, 31.7 um in each tile     238    0.96 um   222 um
north                clocks, resets, ``cfg_*``, ``ptp_time``,             156    0.672 um  104 um
                     ``scan_en``, ``test_mode``, ``scan_in``,
                     ``scan_out``
total                                                                     528
===================  ===================================================  =====  ========  =======

Pins on the west and vertical notch edges are on M4, and those on the north
and horizontal notch edges on M5. Each port's 34 transmit pins stay together
in bit order, centred on the port's edge. On the north edge ``clk_core`` sits
at the trunk's midpoint, and the other 155 pins form one row from the west end.
The ``ptp_time`` capture register and the synchronizers' first stages sit close
to those pins and to each other.

Power grid
~~~~~~~~~~

======  ==================================  =======  ===========  ==========
Layer   Use                                 Width    Pitch        Direction
======  ==================================  =======  ===========  ==========
M1, M2  rails along the rows                0.018    0.54 um      horizontal
M5      straps, crossing SRAM M4 supplies   0.12     5.4 um       vertical
M6      straps                              0.288    5.4 um       horizontal
M7      sparse straps                       0.544    21.6 um      vertical
M8      mesh                                1.6      21.6 um      horizontal
M9      mesh, block supply pins             1.6      21.6 um      vertical
======  ==================================  =======  ===========  ==========

Widths are in um, and pitches are from one VDD strap to the next. At 5.4 um at
least three M5 straps of each rail cross every SRAM's M4 supply stripes. The M5
pairs start 0.300 um from the core's west edge. At that offset port 0's and
port 6's pin columns lie under a pair, and the router left some 800 shorts and
spacing faults at each (full-1). Moving the whole grid 3.228 um east cleared
every column, but put a pair between the notch and the list memory at the
inner corner of the L, where global route then overflowed (full-2). So the
grid keeps its offset, and each M5 strap is cut over the SRAM's height, with
the halo, where it would pass within 0.3 um of a pin column; the pieces above
and below keep their vias and the rest of the grid joins them. Four segments
are cut, one pair at the pin columns of port 0's and port 6's SRAMs, each of
which still has three straps of each rail across it. Every column then keeps 0.366 um or more from a strap, and
the floorplan check holds it to 0.3 um. The
via arrays between M6 and M7 and between M8 and M9 use a wider cut pitch than
the tool's default, because the default breaks the kit's via spacing. The feed
points that sign-off uses are given in the integration notes.

Budgets and margins
-------------------

Size
~~~~

The specification estimates the block at about 52,000 placed cells plus the
ten SRAMs, and sign-off's size check allows 1.5 times that, 78,000 cells at
synthesis. The RTL misses this by far. With ``SHAPED_CLASSES`` at 2, the
lowest value accepted, it synthesizes to 21,851 flops and 138,311 cells, or
118,874 without the 19,437 buffers that ABC adds and the floorplan stage
removes: 2.7 times the estimate, and 1.8 times the check's bound. The miss
stands in ``signoff/pending``.

Our estimate before any synthesis was 6,500 cells a port and 5,500 in the
shared region around some 20,000 flops. The synthesis bore out the flops but
not the logic around them, which comes to about five cells a flop rather than
one or two. Each further pair of shapers adds about 9,700 cells (the size
record in runs/).

The table gives each unit's share of the netlist. It is the output of
``scripts/unit_cells.py`` on the synthesized netlist of the current RTL (run
rel-7 in runs/). Flops, clock gates and SRAMs keep their RTL names, and every
gate that synthesis named anew is given the unit of the flops, SRAMs and ports
that it drives, by the same walk back from them that the floorplan stage uses
to assign regions. A gate that feeds several units of one region is counted in
that region's row of logic between units, and one that feeds several regions
in the shared region's row, where the floorplan stage puts it too. Without
buffers, the region totals are the floorplan stage's own (8,475 to 8,584 cells
a port and 50,577 shared).

=============================================  ======  =======  ============  ========
Unit                                           Flops   Cells    No buffers    Per flop
=============================================  ======  =======  ============  ========
queues and head caches, eight ports            13,224  53,212   50,059        4.0
shapers, two a port                            832     9,927    9,148         11.9
output stages                                  648     6,406    5,637         9.9
port registers and counters                    592     2,565    2,464         4.3
port control and regional gates                8       83       83            10.4
logic between units of one port                        1,655    906
**eight ports**                                15,304  73,848   68,297        4.8
gate list trackers, eight                      2,608   19,345   17,362        7.4
gate list fetch and search                     644     7,938    7,484         12.3
enqueue stage (MAX_FRAME, occupancy counts)    1,571   11,477   10,713        7.3
stream-gate schedules                          566     5,198    4,543         9.2
register decode and counters                   275     3,392    3,147         12.3
time capture, synchronizers and conversion     218     839      787           3.8
stream filter                                  177     772      734           4.4
drop link                                      220     670      629           3.0
ingress                                        156     469      455           3.0
register-port front end                        91      265      220           2.9
region control, reset synchronizers, gate      21      69       69            3.3
logic between shared units, port ties                  2,116    1,054
logic between regions                                  1,854    521
logic that drives no flop, SRAM or port                10,059   2,859
**shared region**                              6,547   64,463   50,577        9.8
**block**                                      21,851  138,311  118,874       6.3
=============================================  ======  =======  ============  ========

Each port has 1,913 flops and 9,147 to 9,274 cells. Its queues are mostly
flops (head caches and landing buffers, whose enable multiplexers the
inferred clock gates replace), so a port comes to 4.8 cells a flop. The logic
sits in the shapers' 24-bit credit arithmetic, in the output stages, whose
registers the eight-way pick feeds, and above all in the shared region. There
the eight list trackers, with their bound decrements and read-ahead
comparisons, the enqueue stage, with its per-class compares and counts, and
the twelve start searches, one for each list and schedule, hold more than half
of the cells. The row of logic that drives nothing comes from prefix trees
whose nodes the RTL marks ``keep`` (the list adders and decrements, and the
Gray conversion of the time unit), so that synthesis keeps their structure.
Their unused nodes stay as well. The floorplan stage removes the buffers among
them, and the 2,859 other cells remain in the layout.

Timing
~~~~~~

A clk_core path between flops of one region has the following at SS.

==============================================================  =============
Item                                                            ps
==============================================================  =============
period                                                          1,250
setup uncertainty                                               -40
after 5% late derate on cells and nets (1,210 / 1.05)           1,152
clock to QN of a scan flop                                      -90
setup of a scan flop                                            -35
left for logic and wire                                         about 1,030
pick loop, 12 to 14 levels at 40 to 45 ps                       500 to 650
margin on the pick loop                                         380 to 530
==============================================================  =============

The pick loop runs from the eligibility flops through the eight-way priority
and the one-hot select to the output register, the head shift, the credit and
the guard registers. It stays within one port region, so it pays no
inter-region skew. Paths between regions lose up to 80 ps more. The SRAMs have
only a typical view and take a 10% derate, so a read gives 218 x 1.1 = 240 ps
clock to output, and we let it feed one level of registered logic at most.
The 64-bit fan-out crosses up to about 250 um of arm after the corner register,
some 200 to 300 ps of buffered wire, which leaves over 700 ps. ``tx_ready``
leaves 1,250 - 450 - 40 = 760 ps, less derate and setup, for its few levels to
the commit enables.

The block is a single level, so there is no flat timing across a hierarchy to
check and no budget shared between levels. For the same reason the 3% IR
budget below is not shared out, and it counts from the block's feed points.

IR drop
~~~~~~~

The limit is 3% of 0.63 V, or 18.9 mV per rail, at SS. Until the workload's
power is measured we size the grid for 60 mW: 18 mW of SRAMs (eight 256x64 at
2 mW and two others at 1 mW) and about 40 mW of logic, some 2 uW per flop with
its share of the tree and logic. Over 29,500 um2 that is 2 W/mm2, or a current
density J = 3.2 uA/um2 at 0.63 V.

A strap of resistance r per um that serves a band of width p and is fed every
s um drops J p r s^2 / 8 at its middle. We use the kit's 0.4 ohm per square on
M8 and M9.

======  =============  =========  ======  ========
Layer   r (ohm/um)     p (um)     s (um)  Drop
======  =============  =========  ======  ========
M1, M2  27.9           0.54       5.4     0.2 mV
M5      3.9            5.4        5.4     0.2 mV
M6      1.3            5.4        21.6    1.3 mV
M7      0.74           21.6       21.6    3.0 mV
M8      0.25           21.6       21.6    1.0 mV
M9      0.25           21.6       50      5.4 mV
total                                     11.1 mV
======  =============  =========  ======  ========

That is 1.8% against 3%, and the remaining 7.8 mV covers the vias and local
densities above the average (an SRAM draws 2 mW over 702 um2, 1.4 times the
average). The ends of the M9 straps beyond the outer feed points are 25 um at
most, which drops no more than a full 50 um span. These figures are estimates
from the kit's sheet resistances and are replaced by the sign-off analysis with
the workload's power.

Verification figures
--------------------

The testbench's workload run reports three figures. The windows over which
they are measured are defined with that run in the testbench README.

========================  =======  ========  ============================================
Figure                    Limit    Planned   Why
========================  =======  ========  ============================================
accept_per_kcycle         995      1,000     one descriptor a cycle, ports in turn, so
                                             each port needs 1.25 of its six credits
issue_per_kcycle          495      500       one commit every two cycles on one link
latency_cycles            10       8         the data path table above
========================  =======  ========  ============================================

The design review's findings, and the run that covers each, are listed in
*Moldingplane-EQS design review*.
