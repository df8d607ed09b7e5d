.. ==========================================================================
.. plan.rst
.. Hawksbill-HB specification: architecture, floorplan, clocking
.. ==========================================================================

=====================================
Hawksbill-HB Specification
=====================================

1 Design
========

Hawksbill-HB is the 64-channel time-over-threshold hit builder of a PET
readout chip, in IHP SG13G2 at 104 MHz. Each channel is a delay-line TDC that
delivers its rising and falling edges separately, as in the trigger-less
readout described in *Sampling FEE and trigger-less DAQ for the J-PET
scanner*, sections 2.1 and 2.2. The block pairs the edges into hits, corrects
their times, sorts them by leading edge and sends them in fixed periods of
2,048 ticks, each tagged with a frame number and the chip ID, to the
serializer.

The block consists of four identical hardened partitions and a top. A
partition (``hb_part``) takes 16 channels, calibrates and pairs their edges,
corrects walk and sorts its hits. The top (``hb_top``) merges the four sorted
streams, marks clusters, frames the stream, buffers it for the link and holds
the APB register file. The ports, formats and registers are specified in the
interface document (``doc/interface.rst``).

The names below are fixed, because the specification's limits use them.

==========================  ===========================================
Item                        Name
==========================  ===========================================
Levels                      ``hb_top``, ``hb_part`` (``u_part0`` to ``u_part3``)
Clocks                      ``core_clk`` (9.6 ns), ``pclk`` (40 ns)
Resets                      ``core_rst_n``, ``presetn``
Modes                       ``func``, ``shift``
Sizing parameter            ``WALK_SEGMENTS`` (16; 16 to 64 accepted)
==========================  ===========================================

2 Partition
===========

2.1 Pipeline
------------

A partition accepts one edge per cycle. The stages below carry an edge from
its pins to the calendar write. The limit is 13 cycles from the falling edge
at the pins. The design uses 8, because every cycle saved is slack for the
calendar (section 2.3).

=====  =============  ========================================================
Cycle  Stage          Work
=====  =============  ========================================================
1      Port register  Edge ports registered at the partition's bottom edge
2      Intake         FIFO write, grant of one edge, same-channel spacing
3      Memory read    Calibration and pending-queue head addresses applied
4      Capture        Calibration word and both queue banks' read words registered at the macros
5      Pair           Half-word and bank select, time match, width, pileup, pointer update, queue write
6      Walk           Segment, fraction, table read, slope times fraction
7      Bucket         Correction subtracted, bucket checks, write address
8      Sort write     Hit written to the calendar
=====  =============  ========================================================

Every SRAM's read data goes straight into a register at its pins. The
slow-corner access times are 7.3 ns for the 1024x32 single-port, 6.6 ns for
the 512x32 two-port and 5.3 ns for the 256x32 two-port, so nothing else fits
on those paths in 9.6 ns less 0.29 ns of uncertainty.

2.2 Units and memories
----------------------

The partition's units and their storage are listed below.

=======================  ================================================  ===================================
Unit                     Function                                          Storage
=======================  ================================================  ===================================
Edge intake              16 four-entry FIFOs, falling edges first, round   Flip-flops
                         robin, overflow count
Fine-time calibration    Per-channel table of 128 fine times               ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
Pairing                  Pending queues of 64 edges per channel, pairing   Two ``RM_IHPSG13_2P_512x32_c2_bm_bist``,
                         by time, orphan, pileup and over-width counts     channels 0-7 and 8-15
Walk correction          ``WALK_SEGMENTS`` offsets and slopes              Flip-flops
Calendar sort buffer     128 buckets of 4 entries, drain pointer, release  ``RM_IHPSG13_2P_512x32_c2_bm_bist``
                         sorter, late, ahead and full counts
Configuration port       Registers, walk table and calibration access      Flip-flops
=======================  ================================================  ===================================

The pending queue of 16 channels x 64 edges x 32 bits was first planned on
one two-port 1024x32. That macro is withdrawn in the memory release used
here, so the queue is split over two two-port 512x32 banks by channel half.
The pairing stage reads the head of the granted channel from both banks in
cycle 3, registers both words in cycle 4 and selects by ``channel[3]`` in
cycle 5, so the decision still takes one cycle from registered read data.

Each channel also keeps the trailing time of its last hit in flip-flops,
which serves the pileup flag and the stale-edge rule. A rising edge that is
not later than it belongs to a pulse already closed and is discarded, so a
lost falling edge puts pairing out of step for one pulse at most. The
trailing time is forgotten 1536 ticks after its coarse count, by a sweep that
checks one channel a cycle, so it is never compared across the wrap of the
stamps. A hit whose trailing edge is already that old when the hit is made
leaves no trailing time.

Queued edges age by the same sweep, which also checks the coarse count of
each channel's newest queued edge, kept in steps of 64 ticks to save 96
flip-flops. A queue whose newest edge is 1537 to 1616 ticks old has expired,
and a new edge of the queue's polarity that is 1536 ticks later than the
head removes it, so no head is ever more than about 3,200 ticks older than a
new edge. An edge that is already 1600 ticks old or more when it is queued,
judged on the full 12-bit difference of port time and its coarse count,
expires its queue at once, since edges may be delivered late without a
bound. Both ages are exact up to a lap, because an edge is never presented
before its coarse count. A queue word carries one bit more than the
stamp, the lap of the edge's coarse count: port time's lap, or the one
before when the coarse count lies above port time, since an edge is
presented after its coarse count. The pairing difference then keeps its
sign up to 4,096 ticks. The limit exceeds the longest
wait for a partner that is still kept, 128 + 1023 ticks at the largest
delivery delay.

A channel is granted again only after its previous edge has written its
queue. The pairing decision therefore never needs a bypass, and a single busy
channel is granted at most once every three cycles. Three or more active
channels fill every cycle.

2.3 Calendar margin
-------------------

A bucket of leading time ``t`` is due at port time ``t + 128 + d``, where
``d`` is the programmed delivery delay (``PART_DELIVERY_DELAY``, 0 to 1023
ticks). The TDCs may deliver one stream of a channel's edges far behind the
other, and with ``d`` set to that stream's delay its hits meet their buckets
as if it came at once. The calendar still spans 128 ticks, so the window of
accepted write times moves with ``d`` and does not widen. The rest of this
section takes ``d = 0``. The hit of a
pulse of width ``w`` ticks is written ``w + 8`` cycles after its leading
edge, so its slack is ``128 - 8 - w`` cycles. For the widest kept pulse
(just under 104 ticks) this is 16 cycles. It must cover the intake wait,
which is at most 15 cycles when all 16 channels end a pulse together because
falling edges are granted first, and the TDC's delivery delay of the falling
edge. The interface specification states this bound.

The drain reads one entry per cycle and passes up to two empty buckets per
cycle. At the rated load about 2.5% of buckets hold two to four hits. With
random arrivals the merge's queue holds the partitions' releases, so a drain
can fall tens of ticks behind the due time before it catches up, and a pulse
of ``w`` ticks is lost as ahead once its drain lags by ``w + 8`` ticks or
more. A drain that passed only one empty bucket per cycle could never win
back such a lag. The release sorter holds ten entries. A bucket claims
room for all its entries when its read starts, and each entry is free for
a new claim from the cycle after its hit leaves. A full bucket's hits leave
six to nine cycles after its start, so when full buckets start every four
cycles, the third finds two entries of the first and four of the second
still claimed, and ten entries are exactly enough. Lateness is judged against
the drain pointer, not the due time, so a drain that lags delays hits
without losing them.

3 Top
=====

The top's units are the merge, clustering, framing, the output buffer (two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` used together as one 256x64 FIFO), the hit
link, the APB register file with its clock-domain crossing, the time base and
the reset synchronizers.

The merge pops the earliest of four FIFO heads every cycle. This
select-and-pop loop takes one cycle and cannot be pipelined, so the four head
registers, the six comparators and the pop logic are placed together at the
inner corner of the floorplan. The offered load at 1.6 Mhit/s on all 64
channels is 64 hits per 65 cycles, 98.5% of the merge's one hit per cycle.
Each frame adds a header and a trailer, so the link carries 2,018.5 words
per 2,048 cycles at this load.

With regular arrivals the merge FIFOs never fill. With random arrivals at the
same mean rate, queues build, and the ready to each partition holds its
release. Losses then move to the calendars, which count them, and to the
output buffer, which counts them too. The trailer reports every loss.

Clustering compares each hit with the 31 hits merged before it. The window
is shorter than a tick and each partition releases at most four hits a tick,
so no more than 31 earlier hits can lie within it, and the comparison is
exact. The history is a ring of 31 entries, and each hit overwrites the
oldest one, so only one entry is written a hit. Entries older than the
previous tick are dropped as each hit enters, and the history is cleared
after 256 cycles without a hit, so a stamp a whole wrap old is never taken
for a recent one.

The time base is loaded by the first ``frame_sync`` after a core reset, which
must mark coarse count 0. Frames are half a wrap long, so a sync at coarse
count 2048 would load the counter 2,048 ticks off. Such a pulse is counted as
an error, and the readout system raises ``frame_sync`` only at coarse count 0.

The APB crossing joins a ``pclk`` half and a ``core_clk`` half. Each half
raises a link level (``apb_up``, ``core_linked``) and shows that it is
alive, and each reads the other's levels through two-stage synchronizers.
The core half's synchronizer of ``apb_up`` leaves its reset high, so the
core half always waits to see ``apb_up`` low before it links. A request is
a toggle with a held word (write, address, data), and the answer is a
toggle with a held read word. No toggle or word has a reset, so neither
half's reset can change what the other may be sampling. The ``pclk`` half
drops ``apb_up`` when it sees the core half down or unlinked, sets its
request toggle to 0 once it has seen the core half unlinked for a cycle,
and raises ``apb_up`` a cycle later. The core half stays unlinked after
its own reset until it has seen ``apb_up`` low and then high. While it sees
``apb_up`` low it sets its answer toggle to the synchronized request
toggle, and while unlinked it takes that toggle as already seen. An access
ends when the answer toggle equals the request toggle while both halves
are linked, and with an error when the link drops first, so an access cut
by a reset of any length ends, and no request is taken twice.

4 Floorplan
===========

The outline is an L whose bounding box is about 4:3, with the upper-right
quarter notched for the serializer and its reference block. Three partitions
stand on the bottom edge and the fourth in the upper-left quarter. The top's
logic fills a band between the rows and a strip between ``u_part0`` and the
notch, so the merge sits at the inner corner where the four streams meet. The
sizes are derived in the floorplan document (``doc/floorplan.rst``).

Inside a partition the intake fills a band along the bottom edge, next to the
edge pins, with no macro in between because the macros block Metal1 to
Metal4. The two queue banks are stacked in the left column and face each
other, so the pairing logic sits in their pin channel. The calendar sits
above them with its pins facing down. The calibration macro stands in the
right column above the intake with its pins facing down. An opening of at
least 120 um between the columns carries the traffic between the intake and
the upper half. Every macro is placed N or FS, and none is rotated.

Signals use Metal1 to Metal5. The grids use Metal5 and TopMetal1, and
TopMetal2 is left to the chip.

5 Clock, Power and Test
=======================

The clock enters at the inner corner. The top's tree feeds the four partition
clock pins, its own registers and the two output-buffer macros, and is
balanced against the partitions' insertion delay from their timing views.

Both levels build their grids on Metal5 and TopMetal1. A partition's supply
pins are its TopMetal1 straps, and the top's TopMetal1 straps run on the same
pitch and offset straight over them. Metal5 straps cross the SRAMs' Metal4
supply pins. The static IR-drop limit of 3% per rail is split into 2.0%
inside a partition and 1.0% in the top, because the drops add.

Registers that load only on an enable sit behind clock gates, grouped by
the enable: the partition's channel FIFO entries, port words, FIFO
pointers, pairing state and last trailing times (one gate a channel), its
calendar fill counters (one gate for eight buckets), release slots, read
words, event counters and read answer, and the top's merge FIFO entries,
stream input words, cluster history entries and output-buffer second word.
Each gate's enable is taken from registers, with at most a compare after
them, and the exact load condition stays in the registers' data
multiplexer. Every gate also opens while reset is asserted, so a reset
held from power-up clears its registers at the first clock edges. The
SRAMs are enabled only for an access.

Every flip-flop is a scan flip-flop, including the SRAMs' capture registers.
A partition has 4 chains. The top has 3 ``core_clk`` chains and 1 ``pclk``
chain, and passes ``scan_in[15:0]`` and ``scan_out[15:0]`` to the 16
partition chains. No chain mixes clocks or ends on a synchronizer's first
stage. Clock gates are ``sg13g2_slgcp_1`` cells behind a wrapper, with
``scan_en`` on the test enable. The partition's channel FIFO, walk and
configuration gates take ``scan_en`` or ``test_mode``, and all later gates
take ``scan_en`` alone, so that capture sees their enables. In ``test_mode`` the reset synchronizers are
bypassed. The SRAMs' BIST inputs are tied inactive, and ``A_DLY`` and
``B_DLY`` are tied high.

The ``func`` mode times ``core_clk`` at 9.6 ns and ``pclk`` at 40 ns with
``scan_en`` and ``test_mode`` low. The ``shift`` mode times both clocks at
40 ns with both high. The port budgets are derived in the budget document
(``doc/budgets.rst``).

6 Verification
==============

The partition and the block each have a self-checking testbench, written from
the interface specification against a reference model. The benches print the
figures that the specification's limits read. A bench cannot look inside the
design, so the latency is measured at the partition's ports: the latency run
delays one falling edge a cycle at a time, finds the last arrival at which
the hit is still kept, and derives the latency from the due rule of section
2.3. The throughput run pulses channel ``c`` at cycles ``c + 65k``, so the
load is regular. A second run at the same mean rate with random arrivals
reports the loss and checks that every lost hit is counted.

The figures are listed below.

===========================  ==============================================  ==============
Figure                       Run                                             Limit
===========================  ==============================================  ==============
``hit_rate_per_kcycle``      Block workload, 1.6 Mhit/s on 64 channels       At least 984
``edge_rate_per_kcycle``     Partition, one edge per cycle over 16 channels  At least 1000
``edge_to_sort_cycles``      Partition latency run, no contention            At most 13
===========================  ==============================================  ==============
