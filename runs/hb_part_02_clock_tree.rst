.. ==========================================================================
.. hb_part_02_clock_tree.rst
.. Clock tree with the SRAMs on register leaves
.. ==========================================================================

=================================
hb_part Run 02: Clock Tree
=================================

1 Cause
=======

The tree builder gave the four SRAMs (seven clock pins) a shallow tree of
their own, beside the register tree. The SRAMs' clock pins arrived about
1.5 ns before the registers', and without a skew limit the builder also
spent skew on timing. The tree step reported:

::

   [INFO CTS-0901]  Latency 564.1 - 2006.1 ps, skew 1442.1 ps, largest slew at a register 114.3 ps

``report_clock_skew`` at the slow corner put the calibration table's
``A_CLK`` at 0.53 ns against 2.05 ns at a configuration register.

2 Fix
=====

``flow/common/pre_cts.tcl`` (``PRE_CTS_TCL``) takes the SRAMs' ``A_CLK`` and
``B_CLK`` off the clock net, so the tree is built for registers and clock
gates alone. ``CTS_ARGS`` bounds the skew at 0.15 ns and repeats the
cluster size of 8, which ``CTS_ARGS`` would otherwise drop. In
``flow/common/post_cts.tcl`` each SRAM clock pin joins the nearest leaf net
that drives registers and has fewer than 8 sinks, before the constraints
are read again and timing is repaired (with a hold margin of 0.1 ns in
this run, 0.15 ns from run 04 on).

::

   pre_cts.tcl: 7 memory clock pins taken off the clock net
   [INFO CTS-0901]  Latency 1395.6 - 1530.5 ps, skew 134.9 ps, largest slew at a register 115.1 ps, wire 113383 um
   post_cts.tcl: u_calib.u_table.u_macro/A_CLK on clknet_leaf_11_core_clk, 44.7 um from its driver

3 Results
=========

The figures after the tree (``flow/common/report.tcl`` on ``4_cts.odb``,
placement parasitics) are listed below. The run also carried the
floorplan change of run 03.

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
Register latency, tree step (ps)            564 to 2,006    1,396 to 1,531
Skew, tree step (ps)                        1,442           135
Setup WNS at slow (ns)                      +0.277          +0.588
Hold WNS at fast (ns)                       +0.101          +0.100
Hold buffers after the tree                 431             470
Initial hold WNS into the SRAMs (ns)        not read        -0.795
==========================================  ==============  ==============

The skew that ``report_clock_skew`` still shows (0.85 ns) is between a
register and an intake clock gate, which the tree drives early by design
(CTS-0927). With the flow's own extraction of the final layout, the worst
hold into an SRAM at the fast corner is -0.01 ns
(``u_calib.u_table.u_macro/A_DIN[26]``). Sign-off's clocks and slack
figures are in run 04.
