.. ==========================================================================
.. hb_part_04_timing_signoff.rst
.. Timing sign-off of the routed partition and hold margin
.. ==========================================================================

=======================================
hb_part Run 04: Timing Sign-off
=======================================

1 Cause
=======

Sign-off's timing groups (``--only slack,electrical,clocks,sdc,
constrained,exceptions,corners,parasitics``) passed on the layout of runs
02 and 03, but with 1 ps of hold slack at the fast corner. The closest
path runs from ``cfg_wdata[26]`` through three buffers to the calibration
table's ``A_DIN[26]``, whose hold time is 0.345 ns. Sign-off times the fast
corner with min RC (0.88 times the nominal capacitance), while the flow
repaired hold to 0.1 ns on nominal wire estimates.

::

   hold/func/fast_1p32V_m40C  0.000773 ns (at least 0), cfg_wdata[26] to u_calib.u_table.u_macro/A_DIN[26]

2 Fix
=====

``HOLD_SLACK_MARGIN`` rises from 0.1 to 0.15 ns in
``flow/hb_part/config.mk``. The flow then adds 1,069 hold buffers after
the tree and 230 after global routing, against 470 and 138 before.

3 Results
=========

The sign-off figures of the two layouts are listed below. The port
budgets were given by ``[[timing.port]]`` entries in a copy of the
sign-off configuration, which the committed one still lacks.

==========================================  ==============  ==============
Figure                                      Margin 0.1 ns   Margin 0.15 ns
==========================================  ==============  ==============
Setup slack, func, slow (ns)                +0.554          +0.616
Hold slack, func, fast (ns)                 +0.001          +0.083
Hold slack, func, slow (ns)                 +0.072          +0.268
Clock latency, slow (ns)                    1.449           1.441
Port skew, slow (ns, limit 0.5)             0.126           0.101
Clock-pin slew, typical (ps, limit 150)     67              68
Global-route overflow                       6               4
Design area at route (um2)                  1,066,181       1,071,739
Sign-off timing groups                      8 of 8 passed   8 of 8 passed
==========================================  ==============  ==============

The early run (``--early build/hb_part/place.def``) passes lock, sdc,
constrained and exceptions with the same entries, and fails sdc without
them. Not checked here: drc, lvs, antenna, power, ir, the equivalence of
the routed netlist, and the views against flat timing at the top.
