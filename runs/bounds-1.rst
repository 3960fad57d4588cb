Bounds for the interface document (bounds-1)
============================================

The interface document gives three bounds that the ports alone cannot show
quickly: how soon the guard uses the real close, how soon a port's credit comes
back, and how soon a descriptor behind another one of its class becomes
eligible. We measured them on the mended RTL (6e65530 for the credits and
eligibility, f6b0972 for the guard, whose tracker is the same) with scratch
benches that drive the ports with random traffic and read internal signals.
The benches served this measurement only and are not in the repository; the
committed testbench checks the rules at the ports. All runs used Verilator 5
with ``SHAPED_CLASSES`` at 2. The figures are simulation results, not proofs.

Guard read-ahead
----------------

The bench drove ``eqs_gcl`` with random lists (1 to 32 entries, intervals of 4
to 3,000 ticks with values around 1,023, cycles cut and stretched, random
gates, bases near and in the past) and compared every class's ``open_ticks``
in every cycle with the true distance to its next close. 260 seeds gave
34,987,456,043 bound checks and 38,219,756 closed open runs. The bound was
never above the truth. For the guard, what counts is the bound up to 913
ticks, the most that a frame of 16,383 bytes and an ``EGRESS_LATENCY`` of 255
can need.

==================================  ===============================================
Lists                               Ticks until the guard uses the real close
==================================  ===============================================
entries of 32 ticks or more         263 after the end of the entry in which the
                                    class opened (296 after its start)
the same, list started before its   227 after the first entry boundary after the
start scan ended                    scan; the scan ended 59 ticks after the run bit
shorter entries                     447, growing with the length of the open run
==================================  ===============================================

The worst case with long entries is a restart at every entry boundary: each
entry of 32 to 36 ticks gives the pointer about 24 reads, so it finds a close
1,034 ticks away only 742 ticks before it. A class closed only in an entry that
``LIST_CYCLE`` cuts off was guarded as if it closed at the end of the cycle for
the whole run, the only case below the truth from opening to close. The
interface document gives 300 ticks, and 64 ticks for the start scan.

Credit return and eligibility
-----------------------------

The bench drove the whole block on all eight ports for 150,000 cycles a seed:
random PCPs and lengths from 1 to 16,383 bytes, bursts of one descriptor a
cycle (also to one port, and a run of a higher class after lower ones), random
``DEFAULT_GATES`` rewritten during traffic, shapers on some classes,
``MAX_FRAME`` lowered on ten classes, and ``tx_ready`` and ``drop_ready`` high,
random or held for 20 to 3,000 cycles. 120 seeds took 8,419,572 descriptors and
dropped 415,740 with reason 3 and 1,637,078 with reason 4. Every descriptor left
exactly once.

Each credit was paired with the write or drop that returned it (first in, first
out per port gave the same worst cases):

==============  ============  ======  ========  ==================
``tx_ready``    Descriptors   Most    Typical   Over 12 cycles
==============  ============  ======  ========  ==================
always high     4,188,940     17      7         0.95%
random          2,151,533     17      7
held            2,079,099     16      7         3.8%
==============  ============  ======  ========  ==================

A descriptor written to its ring or head cache from the port input register
returns its credit at edge 7 and a dropped one at edge 4. Waits in the skid
buffer for a credit (up to 5 cycles) and landing-buffer entries ahead (up to
4, each up to two cycles behind refill reads) make the rest.

For eligibility we took the pick's ``eligible`` flag for the class while the
descriptor was at its head, over the 3,371,050 descriptors that had one of
their class ahead of them and whose class was never held by a closed gate or a
negative credit after the take. The smallest bounds "N edges after the take or
M edges after the one ahead is committed, whichever is later" that held in
every case:

====  ==  ==  ==  ==  ==  ==
M     0   1   2   3   5   7
N     17  16  15  13  8   6
====  ==  ==  ==  ==  ==  ==

The interface document gives N = 17 with M = 0, and the credit bound of 17
cycles. The plan's credit loop of 10 cycles, with 12 allowed, held only for the
typical case.

Not run: builds with 4 or 6 shapers a port, and register accesses to the list
memory during the guard runs.
