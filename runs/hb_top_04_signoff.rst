.. ==========================================================================
.. hb_top_04_signoff.rst
.. Full sign-off of the block
.. ==========================================================================

=================================
hb_top Run 04: Sign-off
=================================

1 Cause
=======

The timing groups of the sign-off command on the layout of run 03 (commit
6fbbb6b) failed three checks that only a whole run reads:

::

   FAIL  structure  fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   FAIL  crossings  fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_part3.scan_in[3] (core_clk)
   FAIL  electrical fail capacitance/func/slow_1p08V_125C: 1 pins over; worst scan_out_buffer_18/X 349.6 fF (at most 300)

2 Fix
=====

The byte address bits, which the interface specification ignores, are
listed as unread inputs, and the scan data into the partitions as a crossing
of scheme ``other`` in func mode, where a held-low ``scan_en`` leaves it
unused. The scan chain stitching had placed each ``scan_out`` buffer at its
chain's last flip-flop, marked so that repair may not touch it, so one
buffer drove the whole wire to the left edge. The buffers now stand beside
their ports, and repair buffers the chain's end instead.

3 Results
=========

The whole run (``signoff run signoff/hb_top.toml --record``, out folder
``build/signoff/hb_top``, layout of commit 8bada67) passed every check it
finished, as below.

::

   PASS  structure    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  crossings    7 of 7 items passed, 115 s
   PASS  bench        12 of 12 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 135 s
   PASS  electrical   19 of 19 items passed, 321 s
   PASS  slack        48 of 48 items passed, 331 s
   PASS  gatesim      16 of 16 items passed, 425 s
   PASS  power        4 of 4 items passed, 506 s
   PASS  clocks       16 of 16 items passed, 1347 s
   PASS  mutants      2 of 2 items passed, 1601 s
   PASS  ir           2 of 2 items passed, 1606 s
   PASS  lvs          11 of 11 items passed, 2600 s

The DRC deck had not finished when this record was written.
