Moldingplane-EQS interface
==========================

The egress queue scheduler ``eqs`` exchanges frame descriptors with the packet
buffer on one input link, one drop return link and eight transmit links, and is
set up through a request and acknowledge register port. This document gives
what can be seen at those ports and registers. Times on the links are in
clk_core cycles, and times in the schedules are in ticks of 8 ns.

Ports
-----

=================  ====  =====  =========  ==============================================
Port               Dir   Width  Clock      Use
=================  ====  =====  =========  ==============================================
clk_core           in    1                 800 MHz datapath clock
clk_ptp            in    1                 125 MHz time clock, asynchronous
clk_cfg            in    1                 100 MHz register clock, asynchronous
rst_core_n         in    1                 reset of the clk_core domain, active low
rst_ptp_n          in    1                 reset of the clk_ptp domain, active low
rst_cfg_n          in    1                 reset of the clk_cfg domain, active low
desc_valid         in    1      clk_core   descriptor offered
desc_data          in    64     clk_core   descriptor
desc_ready         out   1      clk_core   descriptor taken when high with desc_valid
drop_valid         out   1      clk_core   drop word offered
drop_data          out   32     clk_core   drop word
drop_ready         in    1      clk_core   drop word taken when high with drop_valid
tx_valid           out   8      clk_core   bit p: beat offered on link p
tx_data            out   256    clk_core   bits 32p+31 to 32p: beat of link p
tx_ready           in    8      clk_core   bit p: beat taken on link p, and the start promise
cfg_req            in    1      clk_cfg    register request, four-phase
cfg_write          in    1      clk_cfg    1 for a write
cfg_addr           in    16     clk_cfg    word address
cfg_wdata          in    32     clk_cfg    write data
cfg_ack            out   1      clk_cfg    register acknowledge
cfg_err            out   1      clk_cfg    access refused, valid with cfg_ack
cfg_rdata          out   32     clk_cfg    read data, valid with cfg_ack
ptp_time           in    40     clk_ptp    time in ticks, Gray code
scan_en            in    1                 scan shift enable
test_mode          in    1                 test mode, holds every regional clock gate on
scan_in            in    12                scan chain inputs
scan_out           out   12                scan chain outputs
=================  ====  =====  =========  ==============================================

The top module has one parameter, ``SHAPED_CLASSES`` (2 to 6), the number of
credit-based shapers in each port. In functional use ``scan_en`` and
``test_mode`` are held low.

Data formats
------------

Descriptor (``desc_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ==========================================================
Bits     Field         Meaning
=======  ============  ==========================================================
19:0     handle        buffer handle, returned unchanged
33:20    length        frame length in bytes, 1 to 16,383
41:34    stream        stream handle, index into the stream table
44:42    port          transmit port
47:45    pcp           priority code point
48       stream_valid  1 when the stream handle is meaningful
63:49    tag           passed through unchanged
=======  ============  ==========================================================

Egress word (transmit link)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress word is 64 bits and crosses the link in two beats, bits 31:0 first.

=======  ============  ==========================================================
Bits     Field         Meaning
=======  ============  ==========================================================
19:0     handle        from the descriptor
33:20    length        from the descriptor
36:34    queue         the class (internal priority) the descriptor was queued in
48:37    zero
63:49    tag           from the descriptor
=======  ============  ==========================================================

Drop word (``drop_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ==========================================================
Bits     Field         Meaning
=======  ============  ==========================================================
19:0     handle        from the descriptor
22:20    port          from the descriptor
25:23    reason        1 over the stream's maximum SDU, 2 stream gate closed,
                       3 over the class's maximum frame size, 4 class full
28:26    class         the internal priority given by the filter; for reasons
                       1 and 2, the entry's IPV for the current phase
31:29    zero
=======  ============  ==========================================================

Stream table entry
~~~~~~~~~~~~~~~~~~

The stream table has 256 entries of 34 bits. Bits 31:0 are read and written as
one register (``STREAM``); bits 33:32 are written as zero.

=======  ============  ==========================================================
Bits     Field         Meaning
=======  ============  ==========================================================
0        enable        the entry applies
14:1     max_sdu       largest length in bytes that passes
16:15    schedule      which of the four stream-gate schedules applies
19:17    ipv0          internal priority in phase 0
22:20    ipv1          internal priority in phase 1
23       open0         the stream gate is open in phase 0
24       open1         the stream gate is open in phase 1
31:25    reserved      stored and read back, no effect
=======  ============  ==========================================================

Gate control list entry
~~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ==========================================================
Bits     Field         Meaning
=======  ============  ==========================================================
23:0     interval      length of the entry in ticks, 4 or more
31:24    gates         bit c: the gate of class c is open during the entry
=======  ============  ==========================================================

Descriptor input
----------------

A descriptor is taken at a rising edge of clk_core at which ``desc_valid`` and
``desc_ready`` are both high. ``desc_ready`` comes from a register and may fall
while ``desc_valid`` is low. The packet buffer must hold ``desc_valid`` and
``desc_data`` until the descriptor is taken.

Each descriptor then meets exactly one of two outcomes: it leaves on the
transmit link of its port, or it leaves on the drop return link. Its class
(internal priority, IPV) is given by the stream filter:

1. If ``stream_valid`` is 0 or the entry's ``enable`` is 0, the class is the
   PCP and no stream check applies.
2. Otherwise, a length above ``max_sdu`` is dropped with reason 1.
3. Otherwise, the entry's schedule gives the phase (0 or 1). A descriptor that
   meets a closed stream gate (``open0`` or ``open1`` clear for that phase) is
   dropped with reason 2; one that passes gets ``ipv0`` or ``ipv1``.
4. A length above the port's ``MAX_FRAME`` register for that class is dropped
   with reason 3.
5. A class that already holds 34 descriptors of that port is full, and the
   descriptor is dropped with reason 4. The count includes descriptors still
   in the enqueue pipeline, so a descriptor can be dropped a few cycles before
   the class is really full.

The block takes one descriptor every cycle as long as no port receives more
than one every two cycles for longer than its six credits cover, and the drop
link is not held. A port's credit comes back at most 17 cycles after the edge
that took its descriptor: 7 cycles when the port had a free credit and its
landing buffer was empty, and 4 for a descriptor dropped with reason 3 or 4. A
stream table access from the register port holds the descriptor input for one
cycle.

Latency
~~~~~~~

Counted from the edge that takes a descriptor (edge 0), its first beat is
offered after edge 7 and taken at edge 8 when its class is empty, its gate
open, its guard passes, no other class of the port is waiting and the link is
ready. The limit is 10 edges, whether or not the port's region was stopped.
While its gate is open and no shaper of its class has a negative credit, a
descriptor of a class that is not empty is eligible, at the latest, 17 edges
after its take or at the edge that commits the descriptor ahead of it,
whichever is later.

Drop return link
----------------

A drop word is offered with ``drop_valid`` and taken at an edge at which
``drop_valid`` and ``drop_ready`` are high. Drop words leave in the order in
which their descriptors were taken, one per cycle at most. The descriptor
input stalls while seven descriptors could need the drop link: drop words not
yet taken, and descriptors taken but not yet past the enqueue stage.
``desc_ready`` falls before a descriptor is taken, so a descriptor already
taken reaches its transmit link or its queue with the latency above. A held
transmit link never stops the drop link, and a held drop link never stops a
transmit link.
``drop_valid`` and ``drop_data`` hold until the word is taken.

Transmit links
--------------

Beats and withdrawal
~~~~~~~~~~~~~~~~~~~~

A beat is taken on link p at an edge at which ``tx_valid[p]`` and
``tx_ready[p]`` are high. A descriptor is two beats, bits 31:0 of the egress
word first. Before its first beat is taken, an offer is provisional: the block
may change ``tx_data`` or drop ``tx_valid`` at any edge, for example because
``tx_ready`` was low and a higher class or a closing gate changed the choice.
Once the first beat is taken the descriptor is committed, its second beat is
offered from the next cycle on, and it holds until taken. A new first beat
is offered at the earliest in the cycle after the second beat is taken, so a
link carries at most one descriptor every two cycles.

Start promise
~~~~~~~~~~~~~

``tx_ready[p]`` high at the edge that takes a first beat is a promise of the
packet buffer: that descriptor starts on the wire within ``EGRESS_LATENCY``
ticks of that edge. The packet buffer lowers ``tx_ready[p]`` while it cannot
keep that promise, for instance while the MAC still sends an earlier frame.
Because the next first beat can be taken two edges after the one that took
the previous first beat, ``tx_ready`` may come from a register that the packet
buffer clears at the edge that takes the second beat. The provisional offer
keeps the block from committing a frame while ``tx_ready`` is low, so a frame
never waits in the block after it was charged and passed by the guard.

The guard and the shapers rely on the promise. A frame of L bytes takes
ceil((L + 20) / 25) ticks on the wire, counting preamble and gap.

Selection
~~~~~~~~~

A port has eight class queues of 34 descriptors, first in first out. A class
is eligible when it has a descriptor, its gate is open, the guard passes for
its first descriptor and its shaper credit is not negative. Among the eligible
classes the highest number wins (class 7 first). Selection is redone every
cycle until the first beat is taken.

Guard
~~~~~

A descriptor of length L may be committed at tick t only if its class's gate
stays open for the whole frame, counted as if it started at
t + ``EGRESS_LATENCY``:

   t + EGRESS_LATENCY + ceil((L + 20) / 25) + 1 <= close

where close is the tick at which the class's gate next closes. The extra tick
covers the time between selection and commitment. A class whose gate is open
in every one of the ``LIST_LENGTH`` entries of a running list never closes.
One that is closed only in entries that ``LIST_CYCLE`` cuts off may be guarded
as if its gate closed at the end of the cycle.

The block may pass the guard later than this rule allows, while its read-ahead
through the list has not yet found the close, but never earlier. With entries
of 32 ticks or more, the guard uses the real close from 300 ticks after the end
of the entry in which the class opened or the list started. For a list that
starts less than 64 ticks after its run bit is set, that count begins at the
end of the first entry that ends 64 ticks or more after the run bit. With
shorter entries the delay grows with the length of the class's open run.
Frames up to 16,383 bytes pass once the read-ahead has found the close.

Shapers
~~~~~~~

Each port has ``SHAPED_CLASSES`` credit-based shapers. Shaper s applies to the
class named in ``SHAPER_CONTROL[s]`` while it is enabled, and every enabled
shaper of a class must have a credit that is not negative for the class to be
eligible. A class without an enabled shaper always has credit.

Credit is a signed number of bytes with eight fraction bits. When a descriptor
of the class is committed, L + 20 bytes are subtracted, the same 20 bytes of
preamble and gap that the guard counts, so a shaper with an idle slope of S
bytes per tick holds its class to S / 25 of the line. In every tick in which
the class's gate is open and the class holds a descriptor or the credit is
negative, the idle slope is added. While time is not valid the shapers count
ticks of their own, five in every 32 clk_core cycles (8 ns on average), and a
change between these and the ticks of time gains or loses one tick at most.
While the gate is closed the credit is frozen. A positive credit with an empty
class is set to zero in the next cycle. Credit saturates at 0x7FFFFF and
-0x800000 (1/256 byte). Enabling, disabling or moving a shaper to another
class sets its credit to zero.

Gate control lists
------------------

Port p has its own list of ``LIST_LENGTH`` entries (1 to 32), stored in the
shared list memory at addresses 32p to 32p + 31. A running list repeats every
``LIST_CYCLE`` ticks. A cycle starts with entry 0; each entry lasts its
interval; after the last entry its gate states hold until the cycle ends, and
an entry still in progress at the end of the cycle is cut short.

The first cycle starts at ``LIST_BASE`` when that lies in the future (less
than 2^39 ticks ahead). When it lies in the past, the first cycle starts at
the next tick that is a whole number of cycles after ``LIST_BASE``. Each list
finds that tick on its own by stepping one cycle time in each clk_core cycle
without a tick (about 1.2 cycles a step), holding the default gate states
meanwhile, so a base far in the past delays the start of that list alone.

While a list is not running, not yet started, or time is not valid, the
port's gates are ``DEFAULT_GATES``, and the guard treats them as never
closing. The guard does not look past a list's start, so a frame passed just
before the first cycle may still be sending when that cycle closes its gate.
Software that needs the guard at the start sets ``DEFAULT_GATES`` to close the
classes that entry 0 closes. When time becomes valid again, a running list restarts by
the same rule as a new start.

All time comparisons are modular over the 40-bit tick count, which wraps
every 2.4 hours: a time lies in the future when the difference from now,
taken as a 40-bit two's complement number, is positive.

Stream-gate schedules
---------------------

Each of the four schedules has ``SCHED_CYCLE`` (T, in ticks, 1 or more),
``SCHED_BASE`` and a run bit. Its phase is the parity of the number of whole
cycles of T since ``SCHED_BASE``: 0 for the first T ticks from the base, 1 for
the next T, and so on. The start follows the same rule as a list's, and a
start from a base in the past keeps that parity, so a schedule stays paired
with lists that repeat every 2T. While a schedule is not running, not yet
started, or time is not valid, its phase is 0 and every stream gate that uses
it is open.

This is how cyclic queuing and forwarding is set up: a stream's ``ipv0`` and
``ipv1`` name the two classes of a pair, and the port's list opens the class
that is not being filled (see *IEEE 802.1Qch CQF: cyclic queuing and forwarding, one hop per cycle*, section 2).

Time
----

``ptp_time`` is a Gray-coded count of 8 ns ticks that advances by one at most
at each clk_ptp edge. It is captured by a register in clk_ptp that has no
reset and loads at every edge out of reset. Time becomes valid one clk_ptp
edge after the first load out of reset, and in clk_core only after two
successive samples that differ by 0 or 1. The time-sync unit may step the
count only while ``rst_ptp_n`` is asserted. All ports see the same tick in the
same cycle. ``STATUS`` bit 0 shows whether time is valid.

Registers
---------

``cfg_addr`` is a word address. An access to an address not listed here, a
write to a read-only register, a read or write of a shaper that the build does
not have, or a write that a rule below refuses, returns ``cfg_err`` high with
``cfg_rdata`` zero and changes nothing. Registers reset with rst_core_n to the
values given. The stream table and the list memory are not reset. Bits
outside a register's fields are ignored on write and read as zero, and the
refusal rules judge the fields alone.

================  ====================  ===  =========  =============================================
Address           Name                  Acc  Reset      Contents
================  ====================  ===  =========  =============================================
0x0000            ID                    R    see text   0x4551 in 31:16, SHAPED_CLASSES in 11:8,
                                                        version 1 in 7:0
0x0001            STATUS                R    0          bit 0: time valid
0x0002            TIME_LOW              R    0          now, bits 31:0; the read also copies
                                                        bits 39:32 into TIME_HIGH
0x0003            TIME_HIGH             R    0          bits 7:0: now, bits 39:32, as copied
0x0004            ACCEPT_COUNT          RC   0          descriptors taken
0x0005 to 0x0008  DROP_COUNT[r]         RC   0          drop words of reason r = 1 to 4
0x0010 + 4s       SCHED_CONTROL[s]      RW   0          bit 0: run, for schedule s = 0 to 3
0x0011 + 4s       SCHED_CYCLE[s]        RW   1          bits 23:0: T in ticks, 1 or more
0x0012 + 4s       SCHED_BASE_LOW[s]     RW   0          base time, bits 31:0
0x0013 + 4s       SCHED_BASE_HIGH[s]    RW   0          base time, bits 39:32 in 7:0
0x0100 + 32p      LIST_CONTROL[p]       RW   0          bit 0: run; bit 1 (read only): started
0x0101 + 32p      LIST_LENGTH[p]        RW   1          bits 5:0: entries, 1 to 32
0x0102 + 32p      LIST_CYCLE[p]         RW   4          bits 23:0: cycle time in ticks, 4 or more
0x0103 + 32p      LIST_BASE_LOW[p]      RW   0          base time, bits 31:0
0x0104 + 32p      LIST_BASE_HIGH[p]     RW   0          base time, bits 39:32 in 7:0
0x0105 + 32p      DEFAULT_GATES[p]      RW   0xFF       bits 7:0: gates while the list is not running
0x0106 + 32p      EGRESS_LATENCY[p]     RW   10         bits 7:0: ticks, see the start promise
0x0107 + 32p      ISSUE_COUNT[p]        RC   0          descriptors committed on link p
0x0108 + 32p + c  MAX_FRAME[p][c]       RW   16383      bits 13:0: largest length for class c
0x0110 + 32p + s  SHAPER_CONTROL[p][s]  RW   0          bit 0: enable; bits 3:1: class;
                                                        bits 16:4: idle slope in 1/256 byte per tick
0x0118 + 32p + s  SHAPER_CREDIT[p][s]   R    0          credit in 1/256 byte, sign-extended
0x1000 + n        STREAM[n]             RW   not reset  stream table entry n = 0 to 255
0x2000 + 32p + e  LIST_ENTRY[p][e]      RW   not reset  entry e = 0 to 31 of port p's list
================  ====================  ===  =========  =============================================

RC registers count up and wrap; a write of any value clears them, and an event
in the same cycle as the clear is not counted. ``DROP_COUNT`` counts a drop word
one clk_core cycle after the edge that takes it (the event is registered, since
``drop_ready`` arrives late in the cycle); the cycle of the count is the one
that meets the clear.

Refused writes (``cfg_err``):

- ``LIST_ENTRY``, ``LIST_LENGTH``, ``LIST_CYCLE`` and ``LIST_BASE_*`` of a port
  whose list runs (``LIST_CONTROL`` bit 0 set).
- ``SCHED_CYCLE`` and ``SCHED_BASE_*`` of a schedule that runs
  (``SCHED_CONTROL`` bit 0 set).
- ``LIST_ENTRY`` with an interval below 4, ``LIST_LENGTH`` of 0 or above 32,
  ``LIST_CYCLE`` below 4, ``SCHED_CYCLE`` of 0.

Writing run as 1 to a running list or schedule changes nothing.

Register port
-------------

An access is a four-phase handshake on clk_cfg:

1. The requester sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``, and holds all four until ``cfg_ack`` rises.
2. The block performs the access and raises ``cfg_ack``, with ``cfg_rdata``
   and ``cfg_err``, which hold while ``cfg_ack`` is high.
3. The requester drops ``cfg_req``.
4. The block drops ``cfg_ack``. The next request may be raised once
   ``cfg_ack`` is low.

An access takes a few clk_cfg cycles, plus the wait for a free slot of the
list memory, or for a stopped region to wake.

Where accesses meet traffic
---------------------------

=================================================  ===========================================================
Case                                               Outcome
=================================================  ===========================================================
Stream table write while a descriptor of that      Each descriptor sees the whole old entry or the whole new
stream is being looked up                          one. A descriptor taken after ``cfg_ack`` rose for the write
                                                   sees the new one. Which one an earlier descriptor sees is
                                                   free.
List entry write against the fetch unit            Only a stopped list can be written, so its tracker reads
                                                   nothing from it. The write waits for a free slot.
List entry read of a running list                  Served in a free slot; returns the stored entry.
Two drops due in one cycle (a filter drop and a    Both leave, in the order their descriptors were taken.
tail drop)
Credit returned to a port in the cycle a new       Both count; no credit is lost or made.
descriptor for it takes one
Access to a register of a stopped port region      The region wakes first; the access then completes.
Counter cleared in the cycle it counts             The event is not counted.
SHAPER_CONTROL, MAX_FRAME, DEFAULT_GATES or        Applies from the cycle after the write; a descriptor
EGRESS_LATENCY written during traffic              already committed is not affected.
LIST_CONTROL run cleared during traffic            The port's gates become DEFAULT_GATES within a few cycles.
=================================================  ===========================================================

Resets
------

Each reset is asserted asynchronously and released through a synchronizer of
its own domain. Each can be asserted alone.

rst_core_n
   ``desc_ready``, ``tx_valid`` and ``drop_valid`` go low at once, so no
   transfer completes at or after the edge where the reset is seen. All queued
   and in-flight descriptors are lost, and registers return to their reset
   values (lists and schedules stop). The stream table and the list memory
   keep their contents. A register request waits without an acknowledge and
   completes after the reset ends. A request that clk_core carried out in the
   last cycles before the reset is either acknowledged, a write then being
   undone by the reset, or carried out again after the reset ends. The chip
   asserts ``rst_core_n`` synchronously to clk_core and resets the packet
   buffer's descriptor side with it, which reclaims the lost buffers.

rst_ptp_n
   Time becomes invalid in clk_core within a few cycles: lists and schedules
   fall back to their defaults and restart once time is valid again.
   Queues, shapers and links go on, the shapers on ticks of their own (see
   Shapers).

rst_cfg_n
   ``cfg_ack`` goes low. An access already passed to clk_core completes there
   with the address, data and direction that clk_core copied when the request
   arrived; its acknowledge is discarded. After the reset ends, a new request
   waits until clk_core has finished that access.

In every case a request or a descriptor offered in the first cycle after the
reset ends is taken normally, once the block raises its ready or acknowledge.

Regional clock gates
--------------------

The clock of each port region, and of the shared region, is stopped while it
has nothing to do, without any change at the ports: a stopped region adds no
latency, loses no descriptor, report or register access, and wakes for a
register access to it. A port region stops only when its queues, head caches,
landing buffer and output stage are empty and no shaper credit is negative.
The shared region stops only when no descriptor is in its pipeline or offered
at ``desc_valid``, no drop word is waiting, no port region runs and no
register access is pending. Schedule tracking (time, schedules, list memory,
list fetch and gate trackers), the region enable registers, the descriptor
input's skid buffer and the register request synchronizer run from the
ungated clock. In shift mode and while ``test_mode`` is high every gate is on.
