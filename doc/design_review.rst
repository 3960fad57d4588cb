Moldingplane-EQS design review
==============================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it step by step and recomputing its budgets.
Only faults shown by a failing case were kept. A second review of the revised
plan followed the same way (rows S1 to S6). Every finding below was accepted,
and its fix is in the plan and the interface document.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A burst to one port at one descriptor a cycle fills its four-entry input
       buffer before the full flag reaches ``desc_ready``, and the descriptors
       already in stages 1 to 5 are lost with their buffers.
     - high
     - Six credits per port at the ingress, one per landing-buffer entry,
       returned when the entry leaves. A descriptor leaves the skid buffer only
       with a credit.
     - workload, backpressure
   * - R2
     - Over-SDU descriptors at one a cycle overflow a two-entry discard queue
       that drains every other cycle. Stalling instead lets one paused
       transmit link hold its tail drops and stop the input for all ports.
     - high
     - A drop return link to the packet buffer's free path, and tail drop
       decided at the enqueue stage from occupancy counts that the ports
       decrement by issue reports.
     - drops
   * - R3
     - The time capture register resets to 0 and reloads 8 ns after release,
       so the Gray bus jumps twice and the core computes a cycle start up to
       73 minutes off.
     - high
     - No reset on the capture register, time valid one clk_ptp edge after the
       first load, two samples within one tick required, and the count stepped
       only under ``rst_ptp_n``.
     - reset_ptp
   * - R4
     - At the first edge of a clk_core reset the registered ready and valid
       are still high, so a descriptor is taken while the ingress resets and a
       first beat leaves without its second, misframing the link.
     - high
     - ``desc_ready``, ``tx_valid`` and ``drop_valid`` gated by the
       asynchronously asserted reset, and the packet buffer's descriptor side
       reset with ``rst_core_n``.
     - reset_core
   * - R5
     - A 1,500-byte descriptor written straight into an empty class is picked
       on a guard bit left from a 64-byte frame and overruns a close 10 ticks
       away by 51 ticks.
     - high
     - For a direct write the guard bit is computed from the port input
       register's length and written with the head.
     - lists_guard
   * - R6
     - The guard counts from issue, but a 1,500-byte frame issued just before
       still occupies the wire, so a later class passes its guard and leaves
       inside another class's protected window.
     - high
     - ``tx_ready`` is a start promise within ``EGRESS_LATENCY``, and the guard
       measures from now plus that latency.
     - lists_guard, backpressure
   * - R7
     - The guard sees only the current entry, so a 9,000-byte frame on a class
       open in all 32 entries of 125 ticks never passes and the class's later
       traffic is dropped.
     - high
     - A read-ahead keeps each class's ticks to its next close (10 bits,
       saturated), a class open in every entry never closes, and entries are
       at least 4 ticks so that the fetch slots suffice.
     - lists_guard
   * - R8
     - Facing a 256x64 SRAM's pins south needs R90, which puts its 42 um side
       into a 36.4 um tile, its pins across M4 and its supply stripes parallel
       to the M5 straps.
     - high
     - Upright SRAMs in back-to-back pairs (R0 and MY), pins into the tile's
       logic column.
     - floorplan check
   * - R9
     - A one-cycle wake lets a stopped region's enable clear again before the
       head write at edge 6, so the descriptor is lost once a repeater stage
       is added.
     - medium
     - The port's enable is held while any descriptor for the port is between
       the enqueue stage and the port input register.
     - stop_wake
   * - R10
     - Port 0's leg (43 by 58 um) has 2,494 um2 against a port region's 3,300,
       which puts it at 71% utilization while an arm tile sits at 41%.
     - medium
     - Port 0 extends above the notch line to its full area, and utilization
       is reported per region.
     - floorplan check
   * - R11
     - Enable registers clocked at the tap run about 150 ps ahead of their
       region's flops, so the arrival spread in a region exceeds 80 ps.
     - medium
     - Enable registers on the tap's ungated branch at leaf level, balanced
       with the schedule-tracking flops. The launch still leaves about 900 ps
       to the gate.
     - trunk report
   * - S1
     - A descriptor was committed before a registered ``tx_ready`` could
       fall, so it waited behind the MAC's current frame beyond the promise
       and overran its class's close.
     - high
     - The provisional offer. Nothing is committed until its first beat is
       taken, and the offer may change until then.
     - backpressure
   * - S2
     - A single read-ahead pointer that has run ahead for one class misses the
       next close of a class that reopens, which then passes frames that
       overrun that close.
     - high
     - The read-ahead restarts from the current entry when a class opens, and
       until the close is found the class uses only the end of its own run
       read so far.
     - lists_guard
   * - S3
     - A frame longer than its class's whole gate window never passes the
       guard, so it blocks the class for good.
     - high
     - ``MAX_FRAME`` per port and class, with drop reason 3 at the enqueue
       stage.
     - drops
   * - S4
     - The shared region's clock gate also stopped the list SRAM, and it lost
       the issue reports of ports that were still draining, so their classes
       later read as full.
     - high
     - The list SRAM runs on the ungated branch, and the shared region stops
       only with no descriptor in its pipeline or offered, no drop pending, no
       port region running and no register access pending.
     - stop_wake
   * - S5
     - The shapers charged the frame length alone and left out the 20 bytes
       of preamble and gap, so 64-byte frames on a 50% slope took 66% of the
       line.
     - medium
     - Each commit charges length + 20 bytes.
     - shapers
   * - S6
     - A clk_cfg reset during an access let the front end change the address
       and data that clk_core was still using to complete it.
     - medium
     - clk_core takes its own copies when the synchronized request arrives,
       and the front end starts no new access until the core is idle.
     - reset_cfg

The floorplan check is the script that holds the placed design to the
floorplan targets (scripts/check_floorplan). The trunk report gives each
region's insertion delay at its gate and the arrival spread at its flops and
SRAM clock pins.

Faults found later
------------------

Faults found after these reviews, and any later change to the architecture
with its own review, are added here in the same form as they are found.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A port region stopped with a class's guard threshold at the value it
       had then. After the wake, a 1,500-byte frame written straight into that
       empty class took the stale threshold and was committed 72 ticks too
       late for its gate.
     - high
     - The port input register samples the class's current ``open_ticks``
       and the frame's threshold as it loads, so the bit written with the
       head uses current data.
     - lists_guard (guard_direct, guard_ahead)
   * - L2
     - The time check, which wants each sample to be the previous one or one
       more, refused the step from all ones to zero, so time went invalid at
       the 40-bit wrap and every list and schedule restarted.
     - high
     - The successor check drops the carry out of the top bit.
     - time_wrap
   * - L3
     - A schedule restarted from a base in the past began in phase 0 even
       after an odd number of cycles, which inverted the CQF pairing against
       lists that repeat every two cycles.
     - medium
     - The phase is the parity of whole cycles since the base; the start
       search counts it.
     - time_wrap, unit bench eqs_time_tb
   * - L4
     - While the shared start search stepped one list through a base far in
       the past, a second list whose base lay in the future waited and
       started one or more cycles late.
     - medium
     - A timer whose base is due starts directly at that tick; only past
       bases use the search.
     - time_wrap (start_search)

Closure findings
----------------

Faults of the physical design found in the full runs, each with the run that
shows its fix. Runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Run
   * - C1
     - The placer, guided but not fenced, drew 462 to 1,083 of each port's
       registers out of the port's tile towards the shared region, and each
       port's gate then reached them across other tiles (full-4: 572.7 ps of
       insertion and 256.2 ps of skew).
     - high
     - Each port's cells are fenced into its tile during global placement,
       with the work-arounds that let the placer fence on an L.
     - r1 (tree-1): 0 to 3 registers outside a tile; rel-2 (clean
       checkout): 5, trunk report PASS at the tree stage
   * - C2
     - The trunk was a spine with taps hung along it, balanced by chains of
       BUFx2 delay cells, eleven on port 4's branch (about 190 ps).
     - high
     - One chain of equal stages to each tap, the shorter chains lengthened by
       wire until the gates agree.
     - r1 (tree-1): no delay cell, gates at 170 to 177 ps
   * - C3
     - The skew was paid for in hold: 9,927 hold buffers after the tree, and
       three HB4xp67 cells (about 490 ps) on full-4's worst setup path.
     - medium
     - Leaf trees of equal depth in compact tiles. Open: the shift paths
       still take most of the hold buffers.
     - r1 (tree-1): 8,586 hold buffers
   * - C4
     - Every pin of nine SRAMs stood 6 nm off its M4 track, so the router
       reached each from above and left 150 to 170 violations at the pin
       columns, with shorts and opens in LVS.
     - high
     - SRAM lower edges on a multiple of 2.160 um, which puts every pin on
       its own track.
     - pin-escape (cut-out, 0 violations); rel-2 on the die: 0
       violations after iteration 7, no cap; sign-off's LVS and DRC not
       yet run on it
   * - C5
     - The scan ports, stitched after the ports were buffered, got their
       buffers only in the routed-database ECO, at the pins, so the chains'
       last flops drove the long wires (3 slew misses in full-5).
     - medium
     - The legalization stage buffers every port beside its pin and repairs
       the wires to the buffers before routing.
     - r1: 25 port buffers at legalization; rel-2: no port without a
       buffer at the ECO; sign-off's electrical check not yet run on it
   * - C6
     - full-3 and full-4 differed from global route on, with the same inputs
       at 8 threads.
     - low
     - Synthesis did not repeat: ``splitnets`` ordered its new wires by
       address, and the netlist's order changed from run to run. ``sort``
       after it made two syntheses identical. The stages from placement to
       global route then gave identical databases twice, and at 3, 4 and 8
       threads alike. rel-3, in a later session, repeated rel-2 from the
       clean checkout through the eco stage: the same trunk report, global
       route figures, detailed-route violation counts at every iteration
       and ECO figures. rel-5, at 14 threads, repeated rel-4's figures (8
       threads) through the detailed route, and the ECO stages of rel-4c,
       which ran them from rel-4's detailed route. rel-6, a second clean
       run of that flow at 14 threads, repeated every figure of rel-5 and
       built the same views byte for byte (sign-off's ``rebuilt`` passes on
       rel-5's committed views), the same final netlist, and a GDS that
       differs from rel-5's only in its date records. Release 1.0, a third
       clean run at 14 threads, repeated rel-5 in the same way.
     - repeat-1; rel-3 against rel-2; rel-5 against rel-4 and rel-4c; rel-6
       and release 1.0 against rel-5 (closed)
   * - C7
     - The block's pins stood on the layer offsets of the technology LEF, 9
       to 12 nm off the block's own tracks, so a top placed on the same
       48 nm grid reached none of them (DRT-0073).
     - medium
     - The pins stage centres every pin on a track of its layer. Until a
       run writes new views, the chip places full-5's abstract 12 nm east
       and 9 nm north of the grid.
     - views-route on full-5's abstract: 528 of 528 pins routed, 0
       violations
   * - C8
     - The ECO route's detailed route stopped with DRT-1231 on the SE pin of
       ``u_gcl.g_tracker[1].u_tracker.next_base[0]``, a flop that no edit
       touched and that had no new or resized cell within 3 um (rel-2
       twice, rel-3 once).
     - medium
     - The router, started on a database that keeps its wires, takes each
       routed net's pins in its first iteration from the wires that touch
       them inside each worker's box, and stops where all access points of
       such a pin lie outside that box. A router that stops has already
       taken every wire out of its database, so each try runs in a process
       of its own on a database written before it. Between tries the stage
       reads the pin that the error names from the try's log, connects its
       net again so that the incremental global route gives it guides,
       destroys its wires and routes again (the remedy in ``signoff help
       closing``). The new cells keep a free site on either side, a
       precaution that did not bear on this pin. After three tries that
       stop, the whole die is routed again from the main route's guides.
       rel-3b's incremental try stopped in its third iteration on a second
       pin that no edit touched, and rel-3c's tries stopped on the same two
       pins, so the stage now routes the whole die at once (every wire
       destroyed, the guides kept) and the tries stay in the script unused.
     - rel-3: the second try, which routed the whole die, went through;
       rel-3b: stopped at a second pin (runs/rel-3.rst); rel-4: the whole
       die routed again at once, 0 violations in about 33 minutes, routing
       and LVS clean at sign-off (closed)
   * - C9
     - The ECO route rerouted the whole die: the database kept the main
       route's guides on every net, the router routes every net with guides,
       and rel-3's first try, which stopped (C8), had taken every wire out
       of the database before its second (40,961 violations after its first
       iteration against the main route's 40,689, 58 minutes), so the wires
       signed off were not those on which the ECO had judged its edits.
     - high
     - Before each try, the guides of every net that keeps its wires are
       cleared, so that only the edited nets are routed, and each try runs
       on a saved database (C8).
     - rel-3b: 1,556 guides routed instead of the whole die; no try has
       gone through (C8). Superseded: the stage routes the whole die again
       on purpose and times the result (C15, rel-4)
   * - C10
     - rel-3's ECO route left no fill at all: its second round removed the
       fill and placed it again on the legalizer's stale grid, which placed
       none, and sign-off's LVS found 16,365 n-wells without a tap.
     - high
     - Fill comes out only where cells move, the legalizer runs before it
       goes back, and the stage counts the fill and stops if less than half
       of the routed database's comes back.
     - rel-3b: 136,367 fill cells back against 136,355; rel-4: 136,814
       against 136,812, every n-well tapped in sign-off's LVS (closed)
   * - C11
     - The ECO route's slew repair took the HB1xp67 delay cell for three of
       its eleven buffers; after routing, one drove 26.6 fF at 0.61 ns of
       slew and stood on the worst setup path (rel-3: setup -25.9 ps, and 2
       pins over the capacitance and 16 over the slew limits in sign-off's
       electrical check).
     - high
     - The delay cells are kept out of the ECO's ``repair_design``.
     - rel-4: no delay cell in the slew repair; setup +33.4 ps at sign-off, 0
       pins over the capacitance limit (closed)
   * - C12
     - The trunk's balance does not survive routing: the gates, within 6 ps
       of each other on placement wires (170.8 to 177.0 ps at SS), arrive at
       150.8 (port 0) to 190.9 ps (shared) on rel-3's extracted wires, and
       clk_core reads 363.4 ps of insertion and 103.4 ps of skew at SS
       (263.8 and 86.8 ps at FF) against 350 and 80 ps. Sign-off's port
       skew passes (45.4 ps, at most 62.5).
     - high
     - The main route's database of rel-3 read the same (366.1 and 106.0 ps
       at SS). The trunk is balanced on an M5 estimate and given double
       width on M6 and M7, but nothing holds it there: the router put 57% of
       its 2,219 um on M4, 35% on M5 and 8% on M6 and M7, in a different mix
       on each branch (port 7's second segment 118.8 um all on M4, port 2's
       72.3 um on M6). The clock nets that clock no register directly (the
       trunk, the taps, the middle and level buffers) are now routed on M6
       and M7 (the global router's clock layer range, which it gives to
       exactly those nets) and estimated with M6's and M7's values. Trial t1
       (rel-3's placement, flow of this change to global route): the
       trunk's guides lie on M6 and M7 only; at the tree stage the gates
       arrive at 154.6 to 165.0 ps and clk_core reads 326.1 and 66.6 ps at
       SS; setup and hold at global route +1.37 and +7.54 ps (rel-3:
       -16.73 and -0.65). Still open: at global route port 2's gate arrives
       at 212.5 ps against 156.7 to 166.2 ps for the others, since the
       global router took port 2's second trunk segment from (227, 145) to
       (138, 111) round by the die's top edge, 272 um of guides for 123 um
       of distance. The global route kept a quarter of M6's and M7's
       tracks back, as on M4 and M5; with none kept back (trial e2, the
       same tree database) every trunk segment took M6 and M7 near its
       shortest path (port 2's 146 um), the gates arrived at 156.2 to
       166.6 ps and clk_core's registers at 262.6 to 325.7 ps at SS on
       global-route wires. M6 and M7 now keep all their tracks.
     - rel-4 (runs/rel-4_trunk_final.txt): clk_core 320.8 ps of insertion
       and 75.9 ps of skew at SS, 221.0 and 56.1 ps at FF on sign-off's
       extracted wires, gates at 140.1 to 157.2 ps (closed); trials t1 and
       e2
   * - C13
     - rel-3's two M6.W.3 markers (a horizontal M6 wire whose width is an
       even multiple of the minimum) stood at (130.0, 138.45) um on a
       0.108 x 0.064 um M6 piece under a 0.064 um wide M7 wire: a trunk net
       drawn at the double width of its non-default rule.
     - medium
     - The trunk's rule keeps the minimum width on M6 and M7 and doubles
       only the spacing.
     - rel-4: 0 markers on sign-off's draw and on ``--seed 2`` and
       ``--seed 3`` (closed)
   * - C14
     - 8 registers of port 2's queue saw 125 to 128 ps of clock slew at TT
       in rel-3 (sign-off's limit 60 ps): their leaf net also held the
       queue SRAM's clock pin, at the top of its pin column 36 um away,
       which drew the buffer off the registers' centre and the net to
       97 um. The SRAM leaf nets of the other ports read 54 to 70 ps at
       their worst pin.
     - medium
     - Each SRAM's clock pin gets a leaf buffer of its own beside the pin.
     - rel-4: clock slew at TT at most 45.6 ps (closed)
   * - C15
     - Since the ECO route routes the whole die again (C8), the wires that
       sign-off times are not those on which the flavour swaps and the ECO
       route's edits were judged: rel-3's flow read +1.31 ps of setup before
       the ECO route and -25.94 ps after it.
     - medium
     - The flavour swaps run once more on the ECO route's wires
       (``flow/eco_final.tcl``); a swap moves no wire. On rel-3's ECO-route
       database (trial t3) 29 swaps took setup to +5.70 ps, hold +5.87 ps.
     - rel-4: the stage ran on the rerouted wires (+33.04 ps, no swap
       needed); sign-off +33.4 ps (closed)
   * - C16
     - The ECO route's ``repair_design`` judges slew on the resizer's own
       estimates, which on a routed database are none (EST-0027, wire load
       models), not on the extracted wires that the timer reads: on rel-4's
       routed database it found 3 violations where the timer counted 53
       pins over 320 ps at SS, and left 17, all loads of one 61-pin net. Two
       such nets read 384 and 341 ps on routed wires against 259 and 220 ps
       on global-route wires (trial e3), so no margin at the global route
       would have caught them.
     - medium
     - After ``repair_design``, the loads that the timer still finds over
       their limit get a buffer of their own at their centre, per net (trial
       t4: the 17 pins on one buffer). That was not enough: the reroute of
       the whole die moves the loads over the limit from net to net (rel-4:
       three other nets, 31 pins at SS up to 6.5 ps over; rel-4b, the ECO
       route again with trial t4's change, two other nets, 21 pins by the
       flow's count), and a faster flavour for their drivers (the last
       flavour swaps) left them over. So the loads are taken from 15% under
       the limit (272 ps): on rel-4's routed database (trial t4b) 1,694
       loads on 37 nets (26 more pins were drivers' outputs) got 37 buffers,
       among them every net over the limit in rel-4 and rel-4b.
       The nets that ``repair_design`` itself makes have no extracted wire
       when the stage judges slew: in rel-7 two long-wire repeaters were left
       with 101 and 70 loads, and routed, their loads were every pin over the
       limit at sign-off (88 at FF, up to 0.42 ns). Each such net with more
       than 24 loads now has its loads split by location into groups of at
       most 24, each on a buffer of its own.
     - rel-5: 38 slew buffers in the ECO route, 0 pins over the slew limit at
       every corner in both modes at sign-off (worst 0.2815 ns at SS). rel-8:
       16 split and 47 slew buffers, 0 pins over (worst 0.293 ns at SS)
       (closed)
