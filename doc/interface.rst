.. ==========================================================================
.. interface.rst
.. Ports, formats, registers and ordering rules
.. ==========================================================================

==========================
Hawksbill-HB Interface
==========================

1 Overview
==========

Hawksbill-HB takes rising and falling edges from 64 delay-line TDC channels,
pairs them into time-over-threshold hits, sorts the hits by leading edge and
sends them in frames over a 64-bit valid/ready link. This document defines
what is seen at the ports of the block (``hb_top``) and of its hardened
partition (``hb_part``), and the registers reached over APB. It is written so
that a testbench can be built from it alone.

Time is counted in ticks of ``core_clk`` (9.6 ns). A fine unit is 1/4096 of
a tick (2.34 ps). Every time stamp inside the block is 24 bits wide: a 12-bit
coarse part (ticks) above a 12-bit fine part (fine units). Time stamps wrap
at 4096 ticks, and two stamps are compared by their signed 24-bit difference,
so they must lie within 2048 ticks of each other.

All hit logic runs on ``core_clk``. The APB port runs on ``pclk``, which is
asynchronous to ``core_clk``. Both resets are active low and asserted
asynchronously.

2 Block Ports
=============

2.1 Port list
-------------

The ports of ``hb_top`` are listed below. Every input except the clocks and
resets is sampled on the rising edge of its clock.

=================  =====  =======  ==========  =====================================================
Port               Dir    Width    Clock       Function
=================  =====  =======  ==========  =====================================================
core_clk           in     1        --          Hit logic clock, 104 MHz
core_rst_n         in     1        --          Core reset, active low
pclk               in     1        --          APB clock, 25 MHz
presetn            in     1        --          APB reset, active low
edge_valid         in     64       core_clk    One bit a channel, high for one cycle per edge
edge_data          in     1280     core_clk    Channel ``c`` in bits ``20c+19:20c``
frame_sync         in     1        core_clk    Frame boundary marker from the readout system
hit_valid          out    1        core_clk    Link word valid
hit_data           out    64       core_clk    Link word
hit_ready          in     1        core_clk    Serializer accepts the word
apb_psel           in     1        pclk        APB select
apb_penable        in     1        pclk        APB enable
apb_pwrite         in     1        pclk        APB write
apb_paddr          in     16       pclk        Byte address
apb_pwdata         in     32       pclk        Write data
apb_prdata         out    32       pclk        Read data
apb_pready         out    1        pclk        Transfer complete
apb_pslverr        out    1        pclk        Transfer error
scan_en            in     1        --          Scan shift enable, low in functional mode
test_mode          in     1        --          Test mode, low in functional mode
scan_in            in     20       --          Scan chain inputs
scan_out           out    20       --          Scan chain outputs
=================  =====  =======  ==========  =====================================================

``scan_in[15:0]`` and ``scan_out[15:0]`` carry the 16 partition chains
(partition ``p`` uses bits ``4p+3:4p``), bits 16 to 18 the top's three
``core_clk`` chains and bit 19 its ``pclk`` chain. Chains are stitched during
layout. In functional mode the scan outputs carry the last flip-flop of each
chain and have no defined value, so nothing may depend on them.

2.2 Edge ports
--------------

Channel ``c`` presents an edge by raising ``edge_valid[c]`` for one cycle with
its word on ``edge_data[20c+19:20c]``. Every channel can present an edge in
every cycle, and there is no backpressure.

The edge word is listed below.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
19       rising      1 for a rising (leading) edge, 0 for a falling edge
18:7     coarse      Coarse count of the TDC, in ticks
6:0      code        Fine code of the delay line, 0 to 127
=======  ==========  ======================================================

The coarse count of an edge delivered without delay equals the port time of
the cycle in which it is presented (section 4.1). Edges may be delivered
late, and the rising and falling streams of one channel may be delayed by
different amounts. An edge is never presented before its coarse count, so
the block takes every coarse count as lying less than 4096 ticks before
port time when the edge is paired (section 4.4), a few cycles after it is
presented. An edge paired 4096 ticks or more after its coarse count is
taken to be a lap later, as a stray edge of that time. An edge presented
with a coarse count above port time is taken as late by 4096 ticks less
that difference. Channels 0 to 15 belong to partition 0, 16 to 31 to
partition 1, and so on.

2.3 Hit link
------------

The link is a valid/ready stream. A word is transferred on a rising edge of
``core_clk`` at which ``hit_valid`` and ``hit_ready`` are both high. Once
``hit_valid`` is high it stays high, with ``hit_data`` unchanged, until the
word is transferred. ``hit_ready`` may change in any cycle. The link carries
frames (section 5).

2.4 APB port
------------

The APB port follows AMBA APB3 with wait states and error response. Every
access takes at least two ``pclk`` cycles, and accesses to registers in the
``core_clk`` domain take longer because they cross the clock domains.
``apb_paddr[1:0]`` is ignored, and every register is one 32-bit word. Bits
that a register does not define read as 0 and ignore writes.

An access ends with ``apb_pslverr`` high, and with read data 0, within 4
``pclk`` cycles when its address is not in the register map (section 6) or
when it targets a ``core_clk`` register while the core domain is in reset.
An access to a ``core_clk`` register that starts after the core domain has
left reset but before ``STATUS.core_ready`` reads 1 either ends so or waits
for the core domain and completes, and either is correct. Writes to
read-only registers are ignored without an error.

``apb_prdata`` and ``apb_pslverr`` change only in the ``pclk`` cycle that
ends a transfer, the one with ``apb_pready`` high. In every other cycle, wait
states included, they hold the values of the last transfer's end, and an APB
reset sets both to 0. A master that samples them outside a transfer therefore
sees the last response: a read's data and error, or after a write its error
and a data value that this specification does not define.

3 Reset and Clocking
====================

3.1 Core reset
--------------

``core_rst_n`` is synchronized to ``core_clk`` by a two-stage synchronizer.
The core logic leaves reset on the second rising edge of ``core_clk`` after
``core_rst_n`` rises. Its inputs are sampled from the third edge on. In
``test_mode`` the synchronizer is bypassed.

While the core domain is in reset:

* edges are ignored, and ``hit_valid`` is low;
* every APB access to a ``core_clk`` register ends at once with
  ``apb_pslverr`` high;
* ``pclk`` registers (``ID``, ``SCRATCH``, ``STATUS``) work normally, and
  ``STATUS.core_ready`` reads 0.

A core register access in progress when a core reset starts ends with
``apb_pslverr`` high and read data 0, unless the core domain had already
answered it. It then ends without an error, with the answer given before
the reset (a read's register value, or a write that has taken effect). A
calibration table write that ends with the error may still have taken
effect, since the tables keep their contents through a core reset.

A core reset clears every ``core_clk`` register to its reset value, empties
every FIFO, the calendars and the output buffer, and clears the time base.
The contents of the SRAMs are kept, so a calibration table loaded before a
core reset stays valid. ``STATUS.core_ready`` returns to 1 within 8
``pclk`` cycles after the core logic has left reset.

After a core reset, edges are ignored and no frame is sent until the first
``frame_sync`` (section 4.1).

3.2 APB reset
-------------

``presetn`` is synchronized to ``pclk`` by a two-stage synchronizer, bypassed
in ``test_mode``. While the APB domain is in reset, ``apb_pready`` is low and
the port accepts no access. An access that starts during the reset, or in the
first cycles after it, waits and completes once the APB domain has left reset.

An APB reset in the middle of a core register access has one of two outcomes,
and both are correct: an access that has already reached the core side
completes there (a write takes effect), and an access that has not is
abandoned. No response is given for either, and a write never takes effect
in part. Each half of the crossing stays in
reset until the other half has seen its reset, so a new access after the APB
reset always gets a response. Hit traffic is not affected by an APB reset.

4 Hit Processing
================

4.1 Time base
-------------

The block keeps a 12-bit time counter that follows the TDC's coarse count.
The first ``frame_sync`` sampled high after a core reset loads it: the port
time of the cycle after that sample is 0. Port time then counts up by one
each cycle and wraps at 4096. Until this first ``frame_sync``, edges are
ignored, and ``TIME_STATUS.synced`` reads 0. Edges presented at port times 0
and 1 are ignored too, because the partitions take the time base two cycles
later (section 7.2).

The readout system raises ``frame_sync`` only in the cycle before the TDC's
coarse count returns to 0, so at most once every 4,096 ticks. A pulse in the
cycle before coarse count 2048 cannot be told from one before 0, and a time
base loaded from it after a core reset alone would stay 2,048 ticks off.

Frames are 2,048 ticks long and start at port times 0 and 2048. A later
``frame_sync`` is expected in the cycle before port time 0 (port time 4095).
One that comes then is accepted and changes nothing. One that comes at any
other time, port time 2047 included, is ignored and counted in
``COUNT_SYNC_ERROR``.

4.2 Intake
----------

Each partition holds a four-entry FIFO for each of its 16 channels. An edge
that arrives at a full FIFO is dropped and counted in
``COUNT_INTAKE_OVERFLOW``. The intake grants at most one edge per cycle per
partition. Falling edges are granted ahead of rising edges, and within each
group the channels take turns (round robin). A channel is granted again only
after its previous edge has been decided by the pairing stage, which is at
most once every three cycles. An edge decided again (section 4.4) takes the
grant of the cycle in which it was decided, ahead of other edges, so each
head it removes holds its channel for three cycles. A calibration table
access (section 6.3) takes the calibration memory for one cycle, and no edge
is granted in that cycle.

At one edge per cycle over 16 channels, each channel presenting one edge
every 16 cycles, no edge is dropped.

4.3 Fine-time calibration
-------------------------

Each edge's code is turned into a calibrated fine time of 12 bits. With
``PART_CONTROL.cal_enable`` = 0 (the reset value) the fine time is
``code * 32``. With ``cal_enable`` = 1 it is read from the channel's
calibration table: word ``{channel[3:0], code[6:1]}`` holds two entries, the
one for an even code in bits 15:0 and the one for an odd code in bits 31:16.
Bits 11:0 of an entry are the fine time. Bits 15:12 are stored and read back,
and not used.

The edge's time stamp is ``{coarse, fine}``.

4.4 Pairing
-----------

Each channel holds a pending queue of up to 64 unpaired edges, all of one
polarity, in the order they were granted. A new edge of the same polarity as
the queue, or any edge with the queue empty, is appended. A new edge of the
queue's polarity that finds 64 edges queued, after the age rules below, is
dropped and counted in ``COUNT_QUEUE_FULL``.

Each channel keeps the trailing time of its last hit. A rising edge that is
not later than it (signed difference of 0 or less) is stale, since the
falling edge of its pulse has already been used or lost. A stale rising edge
is discarded and counted in ``COUNT_ORPHAN``, both when it arrives and when it
is the head that a new falling edge meets. The trailing time is kept
while port time is at most 1536 ticks past its coarse part, and is forgotten
by the time port time is 1553 ticks past it. The channel then has no last
hit, both for this rule and for pileup.

Queued edges age, so that an edge whose partner was lost leaves the queue.
An edge waits for a partner that is still kept at most 128 +
``PART_DELIVERY_DELAY`` ticks (section 4.6), and the age limit of 1536 ticks
is longer than that for every delay. A queue has expired once port time is
1536 ticks past the coarse part of its newest edge. It is kept while port
time is at most 1536 ticks past it, and has expired by the time port time is
1617 ticks past it. The channel's next edge then removes the heads of the
expired queue one at a time, and is appended once the queue is empty. A new
edge of the queue's polarity whose stamp is 1536 ticks or more later than the
head's also removes the head. Each edge removed by age is counted in
``COUNT_ORPHAN``.

A new edge of the other polarity is compared with the queue's head (the oldest
queued edge). Let ``d`` be the signed difference, falling time minus rising
time, of the two stamps. The age limit keeps every head less than 4096 ticks
from a new edge, so ``d`` is exact and never wraps. When ``0 <= d < 104``
ticks the two edges form a hit: the head is removed and the new edge is used.
Otherwise the pair is impossible, and the earlier of the two edges is
discarded and counted, while the later one is kept. The outcomes are listed
below, in the order in which the rules are applied.

==========================================  =====================  ====================================================
Case                                        Queue holds            Outcome
==========================================  =====================  ====================================================
New rising edge is stale                    any                    Dropped, ``COUNT_ORPHAN`` + 1, and the queue is unchanged
Queue has expired                           either                 The head is removed, ``COUNT_ORPHAN`` + 1, and the new edge is decided again against the next head (or appended)
New edge 1536 ticks or more after the head  edges of its polarity  The head is removed, ``COUNT_ORPHAN`` + 1, and the new edge is decided again against the next head (or appended)
64 queued, new edge of their polarity       edges of its polarity  Dropped, ``COUNT_QUEUE_FULL`` + 1, and the queue is unchanged
Head rising edge is stale                   rising edges           The head is removed, ``COUNT_ORPHAN`` + 1, and the new falling edge is decided again against the next head (or appended)
0 <= d < 104 ticks                          either                 A hit: the head is removed, the new edge is used
d >= 104 ticks                              rising edges           Over-width: the head is removed, ``COUNT_OVER_WIDTH`` + 1, and the new falling edge is decided again against the next head (or appended)
d >= 104 ticks                              falling edges          Over-width: the new rising edge is dropped, ``COUNT_OVER_WIDTH`` + 1, and the head stays
d < 0                                       rising edges           The new falling edge is an orphan: dropped, ``COUNT_ORPHAN`` + 1, and the head stays
d < 0                                       falling edges          The head is an orphan: removed, ``COUNT_ORPHAN`` + 1, and the new rising edge is decided again against the next head (or appended)
==========================================  =====================  ====================================================

A lost rising edge, a stray falling edge or a stray edge after a reset costs
one hit and is counted once, and pairing recovers with the next pulse, also
after any idle time. A lost falling edge costs at most two pulses: the next
falling edge is paired with the lost one's rising edge when they lie within
104 ticks (a hit with the wrong width), the next rising edge is then stale
and counted, and pairing is back in step from the pulse after. A pulse of 104
ticks or more is counted as over-width, and its falling edge is then counted
as an orphan when the channel's next rising edge arrives or its queue
expires.

A hit's leading time ``L`` is the rising edge's stamp, its trailing time
``T`` the falling edge's, and its width ``W = T - L`` in fine units. A hit is
flagged as pileup when the previous hit of the same channel (since the core
reset) has a trailing time ``T'`` with ``L - T'`` below
``PART_PILEUP_GAP`` ticks. Each such hit is counted in ``COUNT_PILEUP``.
Pileup hits are kept.

4.5 Walk correction
-------------------

The walk table has ``WALK_SEGMENTS`` segments (16 in this design; the RTL
accepts 16, 32 or 64). Each segment ``s`` holds a signed 16-bit offset and a
signed 12-bit slope, both in fine units, reset to 0. With ``k =
log2(WALK_SEGMENTS)``, the segment of a width ``W`` is ``W[18:19-k]`` and its
fraction ``f`` is the eight bits ``W[18-k:11-k]``. The correction is::

    corr = offset[s] + ((slope[s] * f) >>> 8)

with an arithmetic shift, and the corrected leading time is ``L - corr``,
modulo 2^24. Every later stage uses the corrected leading time.

4.6 Calendar sort buffer
------------------------

Each partition writes its hits into a calendar of 128 buckets of one tick, 4
entries each, by the coarse part ``t`` of the corrected leading time. A
bucket becomes due at port time ``t + 128 + PART_DELIVERY_DELAY``. The delay
allows for TDCs that deliver one stream of edges, normally the falling
edges, far behind the other. In the block it is one value for all four
partitions: a write to ``PART_DELIVERY_DELAY`` at any partition's address
writes it in all four (section 6.3), so that the four calendars always run
equally late and the merge keeps leading-edge order. It should be written
before the first ``frame_sync`` after a core reset. A
change while the time base is loaded may lose hits as late or ahead.

A drain pointer ``D`` names the next bucket to release. When the time base
is loaded the drain starts at bucket 0, so a hit whose corrected leading
time lies before port time 0 is late. The drain passes up to two empty due
buckets in one cycle, and reads a due bucket that holds hits one entry per
cycle, so it may fall behind the due time and then catch up. A bucket
written in the cycle it falls due is read from the next cycle, so its hits
leave one cycle later. The hits of one bucket are released in order of fine
time, ties in the order they were written.

A hit is dropped when it cannot be written, in one of the cases below.
Where several cases apply, the hit is counted once, in the first of them.

==================================================  =========================
Case                                                Counter
==================================================  =========================
``t`` earlier than ``D``, or ``t = D`` with the      ``COUNT_LATE``
drain already reading bucket ``D``
``t - D >= 128`` ticks (bucket of a later lap)       ``COUNT_AHEAD``
Bucket ``t`` already holds four hits                 ``COUNT_BUCKET_FULL``
==================================================  =========================

Without contention a hit is written 8 cycles after its later edge is
presented at the partition's pins, and at most 13. Contention is a grant in
the cycles the edge waits, to another edge, to an edge decided again or to a
calibration access. With the drain on time, a
hit whose write comes from port time ``t + PART_DELIVERY_DELAY + 1`` up to
``t + 128 + PART_DELIVERY_DELAY`` is neither late nor ahead. A pulse of the largest width
(just under 104 ticks) therefore has ``128 - 104 - 8 = 16`` cycles of slack,
which must cover the intake wait (at most 15 cycles when all 16 channels of a
partition end a pulse together) and the TDC's delivery delay of the falling
edge. This is the lateness bound: with no other traffic, a falling edge of a
pulse of width ``w`` ticks may arrive up to ``128 + PART_DELIVERY_DELAY - 8 -
w`` cycles after its coarse count and its hit is still kept. With a delay
set, a hit whose later edge arrives less than ``PART_DELIVERY_DELAY - 7 - w``
cycles after its coarse count is written too early and dropped as ahead, so
the delay is set to the smallest delivery delay of the slower stream.

4.7 Merge
---------

The top merges the four partitions' sorted streams into one stream in order
of corrected leading time, one hit per cycle at most. Hits with equal times
leave in partition order (0 first). Each stream has a 16-entry FIFO, and the
partition's release waits while the FIFO is nearly full, so no hit is lost in
the merge. The merge waits only while the framer writes a header or a
trailer. A stall of the link does not hold the merge: it fills the output
buffer, which then drops hits as section 5.2 says.

From the merge to the link, a hit passes a pipeline of fixed length that
holds it only while a word ahead of it is still to be sent. With
``hit_ready`` high the words leave one a cycle, and a frame boundary adds its
trailer and header words but no idle cycle: a hit alone in its bucket, with
the drain on time, leaves the link a fixed number of cycles after its leading
tick, or in the cycle after the link's previous word when that is later.

Above the rated load the link rate is not bound: hits that the calendars
cannot hold are dropped as ahead (section 4.6), and the merge may wait while
a drain catches up.

4.8 Clustering
--------------

Each merged hit is compared with every hit merged before it since the core
reset. It is flagged as clustered when one of them has a channel number
that differs by exactly 1 (across partition boundaries too, so 15 and 16 are
adjacent, but 63 and 0 are not) and a leading time 0 to ``CLUSTER_WINDOW``
fine units earlier (equal times count). The reset value of ``CLUSTER_WINDOW``
is 853 (2.0 ns). Because the window is shorter than a tick, only hits of
the same and the previous tick can qualify, and there are at most 31 of them
(four a tick in each partition).

5 Frames
========

5.1 Frame content
-----------------

Frame ``n`` holds every hit whose corrected leading time lies in frame ``n``'s
2,048 ticks, in leading-time order. Frame numbers count from 0 at the first
``frame_sync`` after a core reset and wrap at 65536. A frame is sent as a
header, its hits and a trailer, and is closed once no later hit can belong to
it. A frame is sent even when it holds no hit.

The link words are listed below. Bits 63:62 give the word type.

=========  ========  ==========================================================
Word       Bits      Field
=========  ========  ==========================================================
Header     63:62     ``01``
           61:54     Chip ID (``CHIP_ID``)
           53:38     Frame number
           37:22     Frames skipped since the previous header (saturates at 65535)
           21:0      0
Hit        63:62     ``10``
           61        Clustered
           60        Pileup
           59:54     Channel, 0 to 63
           53:30     Corrected leading time: coarse in 53:42, fine in 41:30
           29:15     Width ``W[18:4]``, in units of 1/256 tick
           14:0      0
Trailer    63:62     ``11``
           61:46     Hits in this frame (the hit words sent)
           45:32     Hits dropped since the previous trailer (saturates at 16383)
           31:0      CRC-32
=========  ========  ==========================================================

The CRC-32 covers the header and hit words of the frame, each as eight bytes
with the most significant byte first. It uses the polynomial 0x04C11DB7, an
initial value of 0xFFFFFFFF, no bit reflection and a final XOR with
0xFFFFFFFF (the CRC-32/BZIP2 form, whose check value over the ASCII string
"123456789" is 0xFC891918).

5.2 Output buffer and losses
----------------------------

Words wait for the link in a 256-entry output buffer. Two entries are always
kept free for a trailer and the next header. A hit is written only when at
least three entries are free, and is otherwise dropped and counted. A header
is written only when at least two entries are free. When it cannot be
written, the whole frame is skipped: its hits are dropped, and the next header
sent counts it in its frames-skipped field. A frame that is sent is therefore
always complete, with its header and trailer. Up to four more words wait in
registers after the buffer.

Every hit lost after pairing is counted: in a partition's calendar
(``COUNT_LATE``, ``COUNT_AHEAD``, ``COUNT_BUCKET_FULL``) and in the output
buffer (``COUNT_OBUF_DROPPED``, which includes the hits of skipped frames). A
trailer's dropped field is the number of such losses since the previous
trailer was written. With random arrivals at the rated load of 64 channels at
1.6 Mhit/s the drains can fall tens of ticks behind their due time, and a
pulse of ``w`` ticks is lost as ahead once its drain lags by ``w + 8`` ticks
or more, so narrow pulses are lost first. The README gives the loss measured
in the block testbench's random-arrival run, with the pulse widths it holds
for.

6 Registers
===========

6.1 Address map
---------------

The APB address map is listed below. Addresses are byte addresses.

================  ==================================  ==========
Address           Contents                            Clock
================  ==================================  ==========
0x0000-0x0008     Block ID, scratch and status        pclk
0x0040-0x0064     Block registers                     core_clk
0x1000 + 0x1000p  Partition ``p`` registers           core_clk
0x1100 + 0x1000p  Partition ``p`` walk table          core_clk
0x8000 + 0x1000p  Partition ``p`` calibration table   core_clk
================  ==================================  ==========

6.2 Block registers
-------------------

The block's registers are listed below. Counters are 16 bits wide and are
cleared only by a core reset. From release 1.2 on, the loss and error
counters (``COUNT_SYNC_ERROR``, ``COUNT_OBUF_DROPPED``, ``COUNT_LOST``) stop
at 0xFFFF, so a value of 0xFFFF means 65,535 events or more. The event
counters (``FRAME_NUMBER``, ``COUNT_FRAMES_SKIPPED``, ``COUNT_FRAMES_SENT``,
``COUNT_HITS_SENT``) wrap, so that software can take differences between
two reads. Release 1.1.1 and earlier wrap every counter.

Software must read the wrapping counters at least once a second, because a
difference is right only while a counter has wrapped at most once between
two reads. ``COUNT_HITS_SENT`` and the partitions' ``COUNT_HITS`` and
``COUNT_PILEUP`` can take one event a cycle and wrap after 0.63 ms at the
most. ``COUNT_FRAMES_SENT`` and ``COUNT_FRAMES_SKIPPED`` take at most one
event a frame of 2,048 ticks (19.7 us) and wrap after 1.29 s at the least.

=======  ====================  ====  ===========  ============================================
Address  Name                  Type  Reset        Bits
=======  ====================  ====  ===========  ============================================
0x0000   ID                    RO    0x48420001   31:0 block ID
0x0004   SCRATCH               RW    0            31:0 free for software
0x0008   STATUS                RO    0            0 core_ready: the core domain is out of reset
0x0040   CHIP_ID               RW    0            7:0 chip ID for frame headers
0x0044   CLUSTER_WINDOW        RW    853          11:0 clustering window, fine units
0x0048   TIME_STATUS           RO    0            0 synced: the time base is loaded
0x004C   FRAME_NUMBER          RO    0            15:0 number of the frame being built
0x0050   COUNT_SYNC_ERROR      RO    0            15:0 ``frame_sync`` off port time 4095, saturating
0x0054   COUNT_FRAMES_SKIPPED  RO    0            15:0 frames skipped, wrapping
0x0058   COUNT_OBUF_DROPPED    RO    0            15:0 hits dropped at the output buffer, saturating
0x005C   COUNT_FRAMES_SENT     RO    0            15:0 frames whose header was written, wrapping
0x0060   COUNT_HITS_SENT       RO    0            15:0 hit words written to the output buffer, wrapping
0x0064   COUNT_LOST            RO    0            15:0 every hit lost after pairing, all causes, saturating
=======  ====================  ====  ===========  ============================================

6.3 Partition registers
-----------------------

Partition ``p`` decodes the low 12 bits of its addresses, listed below as
offsets from ``0x1000 + 0x1000p``. Its counters behave as the block's
(section 6.2). From release 1.2 on, the loss and error counters stop at
0xFFFF, and ``COUNT_PILEUP`` and ``COUNT_HITS`` wrap.

======  =======================  ====  =====  ===============================================
Offset  Name                     Type  Reset  Bits
======  =======================  ====  =====  ===============================================
0x000   PART_CONTROL             RW    0      0 cal_enable
0x004   PART_PILEUP_GAP          RW    4      7:0 pileup gap, ticks
0x008   COUNT_INTAKE_OVERFLOW    RO    0      15:0 edges dropped at a full intake FIFO, saturating
0x00C   COUNT_QUEUE_FULL         RO    0      15:0 edges dropped at a full pending queue, saturating
0x010   COUNT_ORPHAN             RO    0      15:0 orphan edges, saturating
0x014   COUNT_OVER_WIDTH         RO    0      15:0 pulses of 104 ticks or more, saturating
0x018   COUNT_PILEUP             RO    0      15:0 hits flagged as pileup, wrapping
0x01C   COUNT_HITS               RO    0      15:0 hits written to the calendar, wrapping
0x020   COUNT_LATE               RO    0      15:0 hits late for their bucket, saturating
0x024   COUNT_AHEAD              RO    0      15:0 hits for a bucket of a later lap, saturating
0x028   COUNT_BUCKET_FULL        RO    0      15:0 fifth and later hits of one bucket, saturating
0x02C   PART_DELIVERY_DELAY      RW    0      9:0 calendar release delay, ticks
0x100   WALK_OFFSET[s]           RW    0      15:0 segment ``s`` offset, at 0x100 + 8s
0x104   WALK_SLOPE[s]            RW    0      11:0 segment ``s`` slope, at 0x104 + 8s
======  =======================  ====  =====  ===============================================

``PART_DELIVERY_DELAY`` is one register of the block seen at four
addresses: a write at offset 0x02C of any partition writes all four
partitions, and a read at any of them returns the common value. A partition
alone (``hb_part``) has its own copy at 0x02C.

Walk table addresses of segments ``s >= WALK_SEGMENTS`` are outside the map.
The calibration table of partition ``p`` is the 1024 words at
``0x8000 + 0x1000p + 4w``, for ``w`` = 0 to 1023, read and written as whole
words. Its contents are not cleared by any reset.

6.4 Requests that meet
----------------------

Where two requests can meet on one address or resource, the outcome is
defined below.

==================================================  ==========================================================
Requests                                            Outcome
==================================================  ==========================================================
Calibration table access against edge traffic       The access wins; the intake grants no edge in that cycle
Calibration write against an edge using that word   An edge granted before the write reads the old entry, one granted after it the new one
Walk table write against hits in the pipeline       A hit in the walk stage during the write may use the old or the new value (order free)
Two edges of one channel                            Decided in arrival order, one at a time (section 4.2)
Edges of several channels in one cycle              All accepted into their FIFOs; granted as section 4.2 says
Hit for a bucket that the drain is reading          Late (section 4.6)
Fifth hit of one tick in one partition              Dropped, ``COUNT_BUCKET_FULL``
Merge heads with equal times                        Lower partition first
Output buffer full                                  Section 5.2
APB access to a core register during a core reset   Ends at once with ``apb_pslverr`` high
Core reset during a core register access            Ends with the answer given before the reset, otherwise with ``apb_pslverr`` high and data 0 (section 3.1)
Core register access as the core reset ends         Started before ``STATUS.core_ready`` reads 1: ends with ``apb_pslverr`` high, or waits and completes; either is correct (section 2.4)
APB reset during a core register access             Completed or abandoned (section 3.2); either is correct
Counter increment against its read                  The read returns the value before or after the increment
Events at a saturating counter, several a cycle     Added; the sum stops at 0xFFFF (release 1.2 on)
==================================================  ==========================================================

7 Partition Ports
=================

7.1 Port list
-------------

A partition (``hb_part``) knows only local channel numbers 0 to 15. Its
ports are listed below; all are on ``core_clk``.

=============  =====  =====  ===========================================================
Port           Dir    Width  Function
=============  =====  =====  ===========================================================
core_clk       in     1      Clock
core_rst_n     in     1      Reset, already synchronized by the top
edge_valid     in     16     As the block's, for local channels
edge_data      in     320    As the block's, channel ``c`` in bits ``20c+19:20c``
time_sync      in     1      Registered frame sync from the top
sort_valid     out    1      Sorted hit valid
sort_data      out    44     Sorted hit
sort_ready     in     1      The top accepts the hit
sort_time      out    12     Release time (watermark)
sort_lost      out    1      One cycle per hit lost in the calendar
cfg_valid      in     1      Configuration request
cfg_write      in     1      1 for a write
cfg_addr       in     11     Word address
cfg_wdata      in     32     Write data
cfg_rdata      out    32     Read data, valid with ``cfg_ready``
cfg_ready      out    1      One-cycle pulse that ends the request
scan_en        in     1      Scan shift enable
test_mode      in     1      Test mode
scan_in        in     4      Scan chain inputs
scan_out       out    4      Scan chain outputs, undefined in functional mode
=============  =====  =====  ===========================================================

7.2 Time sync
-------------

``time_sync`` reaches a partition two cycles after ``frame_sync`` reaches the
block's pin. A partition therefore takes the port time of the cycle after
``time_sync`` is sampled high as 2, so that its port time equals the block's.
Until the first ``time_sync`` after its reset, a partition ignores edges.
Later pulses of ``time_sync`` are ignored by the partition, since the top
filters them.

7.3 Sorted stream
-----------------

``sort_valid``, ``sort_data`` and ``sort_ready`` form a valid/ready stream
with the rules of section 2.3. The hit word is listed below.

=======  ==========================================================
Bits     Field
=======  ==========================================================
43       Pileup
42:39    Local channel
38:15    Corrected leading time
14:0     Width ``W[18:4]``
=======  ==========================================================

``sort_time`` is the coarse time of the last bucket released: every hit with a
corrected leading coarse time up to and including ``sort_time`` has been
transferred. It only moves forward. After the time base is loaded, and
while ``sort_ready`` is not held low for long, it stays within 2048 ticks
behind port time.

7.4 Configuration port
----------------------

The top raises ``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
and holds them until ``cfg_ready`` is high for one cycle, then lowers
``cfg_valid`` for at least one cycle. ``cfg_addr[10]`` = 1 selects the
calibration table word ``cfg_addr[9:0]``; ``cfg_addr[10]`` = 0 selects the
register at byte offset ``4 * cfg_addr[9:0]`` of section 6.3. An address
outside the map reads 0 and ignores writes, and the top answers the APB
access with an error. A request ends within 8 cycles. ``cfg_rdata`` is
defined only at the end of a read. ``apb_prdata`` carries read data at the
end of an APB read, and holds it as section 2.4 says.
