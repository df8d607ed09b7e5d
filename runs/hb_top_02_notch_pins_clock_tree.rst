.. ==========================================================================
.. hb_top_02_notch_pins_clock_tree.rst
.. Notch pins off the outline, balanced core_clk tree
.. ==========================================================================

==============================================
hb_top Run 02: Notch Pins and Clock Tree
==============================================

1 Cause
=======

Detailed routing of run 01 ended with 67 shorts. The router takes the area
beyond the die polygon as an obstruction, and every pin on a notch edge
ended exactly on it: the 66 hit-link pins on Metal3 at x = 2,079.84 and
``core_clk`` on Metal4 at y = 1,470.42.

::

   violation type: Short
       srcs: net:hit_valid obstruction:
       bbox = (2079.8390, 1474.5200) - (2079.8410, 1474.7200) on Layer Metal3

The tree builder gave the two SRAMs a branch of their own, spent skew on
timing without a limit, and took the forced buffer distance of 100 um up to
its least of 151 um. The tree was 19 to 31 cells deep, and
``report_clock_latency`` put ``u_sram_high/B_CLK`` at 0.77 ns against
2.71 ns at a register.

2 Fix
=====

``pins.tcl`` ends the notch pins 0.24 um inside the outline, above the
0.21 um spacing of both layers. The pins keep their tracks, 0.2 x 1.0 um
(0.2 um2, over the 0.144 um2 minimum area).

``PRE_CTS_TCL`` takes the SRAMs' ``A_CLK`` and ``B_CLK`` off the net with
the partition's ``flow/common/pre_cts.tcl``. ``CTS_ARGS`` repeats the leaf
size of 8 and the 60 um diameter, drops the buffer distance and bounds the
skew at 0.45 ns. The depth of the tree follows from where the sinks lie:
the clock enters at the inner corner, most registers sit within 1,000 um
of it, and the partitions' pins lie up to 2,200 um away. After the tree, ``cts.tcl`` feeds each SRAM's two clock
pins from one ``sg13g2_buf_4`` beside them, on the nearest ``core_clk``
leaf that drives flip-flops alone. A first try hung the pins on the leaf
directly. The leaf nearest ``u_sram_low`` with room lay 285 um away, and
its pins then had 310 ps of slew at slow. A second try took any leaf with a
sequential sink, and ``u_sram_high`` landed on a leaf of two clock gates
(``sg13g2_slgcp_1``), which the tree reaches early. It was clocked 0.40 ns
before the register mean at slow.

A skew limit of 0.25 ns (tree depth 4 to 13) met +0.354 ns after the tree
and -0.269 ns at global route, on the CRC-32 path of the framer. A limit of
0.45 ns with 0.3 ns of useful skew changed little (-0.189 ns), because the
builder found that skew on purpose did not pay. Run 03 gives the setup
figures, which also carry its layout SDC.

::

   cts.tcl: u_output_buffer.u_sram_high.u_macro clock pins on clknet_leaf_78_core_clk through a buffer, 53.9 um from the leaf driver
   cts.tcl: u_output_buffer.u_sram_low.u_macro clock pins on clknet_leaf_54_core_clk through a buffer, 65.5 um from the leaf driver
   [INFO CTS-0102]  Path depth 8 - 18
   [INFO DRT-0199]   Number of violations = 0.

3 Results
=========

The clock figures after the tree (placement parasitics, the func SDC) are
listed below. They come from the last layout, which also carries run 03,
newer partition views and a new top netlist (14,328 cells). Partition pins
are reached earlier by the insertion delay of the partition's view (1.31
to 1.40 ns at slow, 0.60 to 0.66 ns at fast).

=========================================  ===============  ===============
Figure                                     Run 01           Run 02
=========================================  ===============  ===============
Tree depth (cells)                         19 to 31         8 to 18
Clock buffers, core_clk                    2,036            1,544
Register latency, slow (ns)                up to 2.82       2.478 to 2.587
Register mean, slow (ns)                   not read         2.542
SRAM clock pins, slow (ns)                 0.75             2.719 to 2.734
SRAM clock pin slew, slow (ps)             not read         73
Partition clock pins, slow (ns)            not read         1.122 to 1.143
Register latency, fast (ns)                not read         1.240 to 1.305
Partition clock pins, fast (ns)            not read         0.568 to 0.648
Router violations                          67               0
=========================================  ===============  ===============

4 Not Checked
=============

The SRAMs are clocked 0.18 to 0.19 ns after the register mean at slow,
which adds to hold into them. The flow repaired that with its 0.1 ns margin. The latency
figures are from placement parasitics. The extracted figures are in sign-off's
clocks item (run 03).
