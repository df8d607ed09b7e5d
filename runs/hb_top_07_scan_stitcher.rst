.. ==========================================================================
.. hb_top_07_scan_stitcher.rst
.. One scan stitcher for both levels
.. ==========================================================================

======================================
hb_top Run 07: One Scan Stitcher
======================================

1 Cause
=======

The block had a scan stitcher of its own that repeated most of the
partition's: the flops by clock, the serpentine order along 40 um bands,
the port nets behind the port buffers and the stitching itself. It added
fixed scan ports for each clock, kept synchronizer pairs together, kept
its port buffers from repair and placed each ``scan_out`` buffer beside its
port.

2 Fix
=====

``flow/common/scan_stitch.tcl`` serves both levels. Each level's settings
give what differs: the partition shares ``HB_SCAN_CHAINS`` (4) among its
clocks by flop count, the block names its ports by clock in
``HB_SCAN_PORTS`` (``core_clk`` on 16 to 18, ``pclk`` on 19), keeps its
port buffers (``HB_SCAN_PORT_BUFFERS = kept``) and places each ``scan_out``
buffer beside its port (``HB_SCAN_OUT_BUFFER = port``). A port buffer
stands a fixed distance inside its pin, on whichever die edge the pin lies,
which gives both levels' earlier places. A synchronizer's first stage is
followed by its second stage at either level; the partition has none.

3 Results
=========

The partition's placed DEF from the common stitcher (commit f89a1d0) is
byte-identical to the one from the old stitcher on the same netlist. For
the block, the old stitcher's chain order was computed on the new
stitcher's placed database and compared with the stitched scan nets:

::

   old order: scan_in[16] 1693 flops on core_clk, last u_merge.g_stream\[2\].u_stream.in_time\[4\]$_DFF_PP1_
   old order: scan_in[17] 1693 flops on core_clk, last u_cluster.history_channel\[64\]$_DFFE_PP0P_
   old order: scan_in[18] 1693 flops on core_clk, last u_merge.g_stream\[0\].u_stream.in_data\[3\]$_DFF_PP0_
   old order: scan_in[19] 125 flops on pclk, last u_apb_port.scratch\[26\]$_DFFE_PP0P_
   old order: 5204 flops, 0 links differ

The chain lengths are unchanged at both levels (1,087, 1,087, 1,087
and 1,086 in each partition, 3 x 1,693 and 125 in the top), and the scan
flush passes all 20 chains in the release run (``make check-scan-top``).

4 Not Checked
=============

The comparison of the block's chain order was a session of its own on one
placed database, not a committed check.
