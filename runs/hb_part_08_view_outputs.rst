.. ==========================================================================
.. hb_part_08_view_outputs.rst
.. Partition timing views at the configuration outputs
.. ==========================================================================

=========================================================
hb_part Run 08: Timing Views at the Configuration Outputs
=========================================================

1 Cause
=======

Block run record 06 compared the partition's fast view with its extracted
netlist and found the view's hold at ``cfg_rdata`` and ``cfg_ready`` up to
0.21 ns above the netlist's, and its setup up to 0.23 ns below. Both
timers' reports of ``cfg_rdata[30]``, the worst bit, were read on the
release 1.0 layout at the fast corner, with an ideal clock at
``core_clk``, zero port delays and the hand-off SDC's 10 fF port load.

The view's arc is a ``rising_edge`` arc related to ``core_clk``. Its table
is indexed by the clock pin's transition and the total output capacitance,
whose first point is the port net's own 0.2684 pF, and both of its timing
groups hold the same values. No case setting, exception or generated
clock is seen by one session only. The arrivals at the port in the four
sessions are listed below (ns, rise and fall).

==========================================  ===============  ===============
Session                                     Min              Max
==========================================  ===============  ===============
Netlist with SPEF, derates 0.95 and 1.05    1.1121 / 1.0809  1.2292 / 1.1946
Netlist with SPEF, no derates               1.1706 / 1.1378  1.1707 / 1.1378
View, instance without derates              1.1703 / 1.1375  1.1704 / 1.1377
Wrapper, ``read_spef -path``, derates       - / 0.8577       not read
==========================================  ===============  ===============

The view's clock-to-output arcs hold the delays without derates, one table
for early and late. A view written with both derates set to 0.8 had the
same output arcs, while all its input and clock pins changed. Its setup and
hold arcs hold derated delays, which delay derates do not touch again. So
the view agrees with the netlist when its instance takes the derates of
the session that reads it, as in the block's layout flow and sign-off,
whose SDC sets them for every cell and net.

The 0.21 ns came from the comparison itself. It linked the netlist in a
wrapper and read its SPEF with ``read_spef -path``, which left the port
nets without wire delay:

::

   0.2684  0.2545  0.1349  0.8577 v u/rebuffer5973/X (sg13g2_buf_2)
           0.2545  0.0000  0.8577 v cfg_rdata[30] (out)

Timed flat, the same net has 76 ps of wire to the port and a slower clock
path from ``core_clk``. The earlier comparison also took the view's
instance into the derates, which the hand-off check of the block did not
do, so that check listed the block's outputs about 5% early in setup.

2 Fix
=====

The views themselves were right and are unchanged. The comparison is now a
committed check in ``make check-views``: the partition's netlist is timed
flat with sign-off's SPEF of each corner, the view in a wrapper whose
instance keeps the SDC's derates, both under the same plain constraints,
and every port's arrival (outputs) and setup and hold slack (inputs) must
agree within 15 ps. Its self-test writes a fast view from the slow
corner's libraries and parasitics, which the check fails. The block's view
check now keeps the derates on the view's instance too, and the
integration notes say that a view is timed with the chip's derates.

3 Results
=========

The partition check on the release layout gave the differences below
(view minus netlist, ps; 1,932 figures of 483 ports at each corner).

========  =====================  ======================
Corner    Inputs (slack)         Outputs (arrival)
========  =====================  ======================
Slow      -8.2 to +11.5          -1.9 to +1.5
Typical   -5.3 to +10.8          -1.3 to +1.0
Fast      -3.0 to +10.0          -0.8 to +0.8
========  =====================  ======================

The largest input difference, setup at ``scan_in[0]``, comes from
interpolating the view's setup table between its input transitions. With
the input transition at the table's first point (0 ns) the largest
positive difference at the slow corner was 0.0 ps. The 15 ps bound covers
that. The self-test's wrong view lay 1,049 to 2,120 ps off at the outputs
and failed 1,921 of 1,932 figures.

With the derates on its instance, the block's view check lists its
``hit_data`` outputs up to 0.21 ns (slow) and 92 ps (fast) below the
block's sign-off in setup, against 55 ps before. The judged inputs did not
move. At an output, sign-off counts from a reference register's clock and
credits back the clock path that the launching register shares with it,
which a model can't hold, and the difference grows with the clock latency.

The block's view differed from its sign-off by 9 to 10 ps at
``scan_in[19]``. There the block's slow view and its extracted netlist,
timed in the same way, gave the same setup and hold slack within 0.1 ps
at input transitions of 0, 0.02, 0.05, 0.1 and 0.2 ns and behind the
budget's ``sg13g2_buf_4``. The difference therefore lies in the check's
rebuilding of sign-off's reference arrival (0.504 ns on ``pclk``), not in
the view. It stands within the check's 10 ps bound.

4 Not Checked
=============

The block's view was compared with its extracted netlist at
``scan_in[19]`` alone. The reference-arrival step of the block's check was
not traced further.
