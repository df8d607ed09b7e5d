.. ==========================================================================
.. power_02_clock_gating.rst
.. Clock gating of both levels, and its layout
.. ==========================================================================

===========================================
Power Run 02: Clock Gating and its Layout
===========================================

1 Change
========

The plan of power run record 01, as its review left it, was built in the
RTL: 94 new gates in the partition (port words and FIFO pointers a
channel, pairing state and last trailing times a channel, fill counters
by eight buckets, the release slots, the two read words, the event
counters and the read answer) and 36 in the top (the cluster history as a
ring of 31 gated entries, the merge streams' input words and the output
buffer's second word). Every gate's enable comes from registers, and the
new gates take ``scan_en`` as their test enable. Both benches passed on
the RTL before layout.

The first layout of the partition failed every bench run on its final
netlist and equivalence at six SRAM clock pins:

::

   FAIL  equiv   fail macros: 6 of 1094 macro inputs differ from the synthesised
                 netlist: u_pair.g_bank[1].u_queue.u_macro/A_CLK, ...
   FAIL  gatesim fail final/test=edge_rate: ... sort_time 18 passed a hit still to come

The layout hangs each SRAM clock pin on the nearest register leaf of the
tree, and the nearest leaves were now behind clock gates, so the SRAMs'
clock stopped with the gate. A leaf now qualifies only if buffers and
inverters alone lie between it and the clock port
(``flow/common/ungated.tcl``, read by both levels' tree hooks). The
partition's SRAM clock pins then hang on leaves 49 to 248 um from their
drivers, and the block's on leaves 70 and 304 um away, each through the
buffer beside the SRAM.

2 Results
=========

Sign-off's power check, on the same runs, corner and mode as release 1.0,
gave the figures below (``make power-breakdown``, sign-off of commit
d60cc19 in the working checkout).

=====================================  ============  ============
Figure (mW)                            Release 1.0   Now
=====================================  ============  ============
Partition, ``edge_rate``               26.744        12.914
Partition registers                    15.235        4.911
Partition clock gates                  0.164         0.351
Partition clock tree                   5.293         2.543
Partition memories                     3.122         3.081
Partition logic                        1.302         0.860
Partition layout buffers               1.628         1.168
Block, ``workload``                    140.017       77.886
Block's own registers                  13.448        8.484
Block's own clock gates                0.107         0.175
Block's own clock tree                 5.491         3.607
Block's output-buffer SRAMs            10.424        10.421
Block's own logic                      1.985         1.922
Block's layout buffers                 1.588         1.620
=====================================  ============  ============

The units that changed most are listed below (mW).

========================  ============  ============
Unit                      Release 1.0   Now
========================  ============  ============
Partition ``u_intake``    6.597         1.735
Partition ``u_pair``      5.743         3.260
Partition ``u_calendar``  3.450         1.886
Partition ``u_release``   1.782         0.886
Partition ``u_cfg``       0.807         0.090
Block ``u_cluster``       7.183         3.027
Block ``u_merge``         4.491         3.785
========================  ============  ============

The partition now has 3,887 registers behind 193 gates (2.558 mW) and 460
ungated (2.354 mW). The tree above the gates fell from 711 cells and
5.265 mW to 153 cells and 2.022 mW. Below the gates the tree builder
placed 904 buffers (0.521 mW), since the cells' fanout limit of 8 needs
three or more for each gate of 20 to 24 registers. The block has 3,909
gated registers (2.359 mW) and 1,300 ungated (6.125 mW), and its tree
above the gates fell from 729 to 481 cells and from 5.375 to 3.290 mW.

The repair and hold buffers cost 1.17 mW in the partition and 1.62 mW in
the block, about 2% of the block's power, and were left as they are. The
block's 8,230 other repair buffers and inverters (8,913 in release 1.0)
carry the long wires across the L and draw 0.91 mW in the rebuffer group.

The placed cells (``make cell-kinds``) are 24,707 in the partition and
30,459 in the block, against 24,926 and 32,485 before. The cells after
synthesis fell from 18,171 to 17,373 and from 19,630 to 17,465, because
the enable multiplexers moved into the gates and the cluster history no
longer shifts.

3 Timing and Checks
===================

The partition's whole run with the release bars passed (SIGNOFF PASS,
30 checks) with +0.306 ns of setup and +0.110 ns of hold, against +0.435
and +0.102 ns before. The block's figure checks gave +0.342 ns of setup
and +0.129 ns of hold, against +0.507 and +0.119 ns. The own checks other
than the view read-back, which needs the block's whole sign-off, and the
floorplan self-test passed on the same layouts. The release 1.1 record gives the figures of the release
run.

4 Not Checked
=============

The partition's power is judged at one edge a cycle, where its gates are
open most often. The ``edge_rate`` run barely reads the calibration
table, so calibration's power is not measured. The partitions count in the
block at their own run's power, not at the block workload's activity.
