.. ==========================================================================
.. hb_top_06_hierarchy_hold.rst
.. Hold across the hierarchy, views and libraries
.. ==========================================================================

==============================================
hb_top Run 06: Hold Across the Hierarchy
==============================================

1 Cause
=======

Flat timing of run 05 (``make check-flat-timing``) gave +6 ps of hold in
shift mode and +37 ps in func mode, against +85 ps in the partition's
sign-off and +94 ps in the block's. The layouts of commit 52a86c7 were
rebuilt in a separate checkout and timed again, which gave the same figures
and the worst paths below.

::

   flat_timing.tcl: func fast PASS hold 0.037 ns, across the boundary 0.097 ns
   flat_timing.tcl: shift fast PASS hold 0.006 ns, across the boundary 0.097 ns

=======  ====================================  =======================================  =========
Mode     Start                                 End                                      Slack
=======  ====================================  =======================================  =========
func     ``u_cluster.out_hit[33]`` (top)       ``u_merge...g_entry[9].entry[10]/SCD``   +0.037 ns
shift    ``scan_in[17]`` (port)                ``u_merge...g_entry[8].entry[8]/SCD``    +0.006 ns
both     ``edge_valid[37]`` (port)             ``u_part2/u_intake.port_valid[5]``       +0.097 ns
=======  ====================================  =======================================  =========

Neither thin path crosses the partition boundary. Both end on a merge FIFO
register behind its entry's clock gate, whose clock arrives about 0.25 ns
after the ungated registers'. The shift path starts at a port, whose budget
counts from a reference register. Timed flat, that register is chosen among
the partitions' registers too and fell on ``u_part1/u_pair.count[74]``,
whose clock path shares only the top's trunk with the capturing register.
The derated early and late halves of the rest are then charged to the
path. The block's sign-off chooses among the top's own registers.

Reading the views and extractions behind the figures showed four faults of
the method, each found by timing the same paths two ways:

1. Flat timing read the flows' own extraction, scaled by 1.12 and 0.88 for
   max and min RC. Sign-off extracts afresh with about 4 times the wire
   resistance and 4% less capacitance. On one layout the flow's SPEF gave
   +62 ps of flat hold and +102 ps across the boundary, sign-off's +39 ps
   and +59 ps.
2. The timing views were written from the layout tool's extraction at
   nominal RC at every corner. Timed alone at the fast corner, the
   partition's fast view was 30 to 98 ps optimistic on hold at its inputs
   against the extracted netlist. A view from sign-off's SPEF of the same
   corner agreed within -3 to +22 ps.
3. The kit assembly took the process kit's standard-cell Liberty (release
   0.1.4), which the partition's flow, both levels' views and flat timing
   read, while the block's layout flow and sign-off read the stock
   platform's (release 0.1.3). The block's views timed its inputs up to
   0.4 ns apart from sign-off (the hand-off check's own measurement).
4. With 1 to 3 mended, the worst flat path was the link output
   ``hit_data[47]`` at +46 ps, against +180 ps in the block's sign-off. Its
   reference register, timed flat, lies in ``u_part0`` behind a clock gate
   (clock at 1.00 ns late against 0.83 ns at the launching register).

2 Fix
=====

Every flow, view and check now reads the platform's standard-cell
Liberty. After the final stage of each level, a run of sign-off's
parasitics check alone writes its SPEF of each corner
(``build/LEVEL/extraction``), and the views and flat timing read those
files. The partition's layout constraints give its configuration inputs
0.1 ns more hold than sign-off asks for, since their paths into the
calibration SRAM (0.32 ns of hold at fast) kept 45 ps at sign-off. The
block's give the link outputs 0.1 ns more. The block's repair keeps a 15%
capacitance margin, because sign-off judges the 300 fF limit at max RC: a
rebuffered net repaired to 288 fF read 322 fF.

A hold margin of 0.2 ns in the whole partition was tried and dropped. It
gave +79 ps at sign-off for 3,216 hold buffers, where the targeted input
margin gave +102 ps for 827.

3 Results
=========

The figures before (commit 52a86c7, rebuilt) and after (commit 21b2dda) are
listed below. Flat timing before read the flows' extraction, after
sign-off's.

==========================================  ===========  ===========
Figure                                      Before       After
==========================================  ===========  ===========
Flat hold, func, fast                       +0.037 ns    +0.066 ns
Flat hold, shift, fast                      +0.006 ns    +0.066 ns
Flat hold across the partition boundary     +0.097 ns    +0.119 ns
Flat setup, func, slow                      +0.073 ns    +0.531 ns
Partition sign-off hold                     +0.085 ns    +0.102 ns
Partition sign-off setup                    +0.265 ns    +0.435 ns
==========================================  ===========  ===========

The worst flat hold path after is inside the top, from
``u_framer.write_word[14]`` into an output-buffer SRAM data input. The
worst across the boundary starts at the port ``edge_data[1025]`` and ends
at ``u_part3/u_intake.port_data[65]``. Register-to-register paths across
the boundary keep +0.35 ns.

The partition's fast view, timed alone against its extracted netlist with
the same SPEF at the fast corner, now agrees within -9 to +30 ps at the
inputs (hold), and at the outputs within +8 to +16 ps on the sorted
stream. At ``cfg_rdata`` and ``cfg_ready`` the view's hold lies up to
0.21 ns above the netlist's and its setup up to 0.23 ns below. These
outputs hold more than 0.3 ns in flat timing, so integration meets no
error there, but a chip that timed these pins from the view alone would
read their hold optimistic by that much. The comparison was a session of
its own (the view linked in a wrapper against the netlist with the
partition's budgets at zero), not a committed check.

4 Not Checked
=============

The causes of the view's error at ``cfg_rdata`` were not traced further.
