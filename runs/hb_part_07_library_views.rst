.. ==========================================================================
.. hb_part_07_library_views.rst
.. Partition on the sign-off library, views from sign-off parasitics
.. ==========================================================================

===========================================================
hb_part Run 07: One Library Release, Views from Sign-off
===========================================================

1 Cause
=======

The partition was synthesized and laid out with the process kit's
standard-cell Liberty (release 0.1.4), while sign-off and the block's
layout flow read the stock platform's (release 0.1.3). Its timing views
were written from the same 0.1.4 libraries and from the layout tool's own
extraction at nominal RC at every corner. Timed alone at the fast corner
against its extracted netlist, the fast view was 30 to 98 ps optimistic on
hold at the inputs (block run record 06 gives the comparison).

Rebuilt on the platform's libraries, the partition's sign-off hold fell to
+45 ps, on the calibration SRAM's data inputs from the ``cfg_wdata`` ports.

::

   0.0451 cfg_wdata[4]  -> u_calib.u_table.u_macro
   0.0565 cfg_wdata[31] -> u_calib.u_table.u_macro
   0.0781 u_pair.pair_carried[2] -> u_pair.g_bank[0].u_queue.u_macro

The SRAM needs 0.32 ns of hold at its data pins at the fast corner. The
flow's own report after routing gave those paths +0.09 ns of the 0.15 ns
repair margin, and sign-off's extraction, with about 4 times the wire
resistance, took another 45 ps.

2 Fix
=====

The kit assembly copies the platform's standard-cell Liberty, which every
flow and check now reads. The views read sign-off's own SPEF of their
corner, from a run of its parasitics check alone after the final stage.
The partition's layout constraints give ``cfg_wdata`` and ``cfg_addr`` a
minimum input delay of -0.1 ns, so that repair leaves them 0.1 ns more hold
than sign-off asks for. A hold margin of 0.2 ns for the whole partition
gave +79 ps for 3,216 hold buffers and was not kept.

3 Results
=========

The figures of the partition's sign-off before (run 06, commit 347f8fa)
and after (commit 767b134; a whole run that failed only on the record
check, and ``make record``) are listed below.

======================================  ===========  ===========
Figure                                  Run 06       Run 07
======================================  ===========  ===========
Setup slack, slow                       +0.265 ns    +0.435 ns
Hold slack, fast                        +0.085 ns    +0.102 ns
Cells after synthesis                   18,218       18,171
Placed cells (fill and macros out)      26,127       24,926
Standard-cell area                      479,588 um2  466,570 um2
Power, workload                         26.888 mW    26.744 mW
======================================  ===========  ===========

The worst hold path is now inside the partition, from
``u_pair.pair_coarse[8]`` into a pending-queue SRAM. The fast view, timed
alone against the extracted netlist with the same SPEF, agrees within -9 to
+30 ps on hold at the inputs and +8 to +16 ps at the sorted-stream outputs.
The scan chains keep 1,087, 1,087, 1,087 and 1,086 flip-flops. The whole
sign-off run of this layout passed every check but the record, whose cell
area moved 2.7% from run 06; ``make record`` then wrote the new figures.

4 Not Checked
=============

The view's hold at ``cfg_rdata`` and ``cfg_ready`` lies up to 0.21 ns above
the extracted netlist's (block run record 06). Its cause was not traced.
