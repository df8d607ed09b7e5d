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

The DRC check read the block with each partition cut down to the region
near its edges (the partitions had passed their own DRC). The main rules
found nothing, in this run and in a run of the main rules alone
(``build/so/top_maindrc``, extra rules off). Four of the six decks of the
extra rules finished and found 8 markers of M4.d, all on Metal4 via
landings of partitions 0, 1 and 3 some 3 um inside their top edges:

::

   M4.d  Min. Metal4 area (um2) = 0.144
   polygon: (1124.06,1195.22;1124.06,1195.595;1124.055,1195.595;1124.055,1195.885;1124.265,1195.885;1124.265,1195.595;1124.26,1195.595;1124.26,1195.22)

In the partition's own GDS the same landing is one polygon of 0.1449 um2,
from y = 1,157.375 um in the partition (1,195.175 in the block): the cut
that the command makes at the edge region removed its lower 0.045 um. A
project check (``make check-area-markers``, ``scripts/check_area_markers.py``)
measures each marker's polygon on the whole merged GDS and finds all 8 at
0.1449 um2; with the minimum raised by 1% it fails all 8, as it must. The
item stands in ``signoff/pending`` as a fault of the command.

4 Not Checked
=============

The record run fed the IR-drop analysis over all the block's TopMetal1
pin shapes. The feed points at the chip's TopMetal2 crossings were added
to the configuration after it, and were run on their own
(``build/so/top_ir_feed``). The DRC deck ran without the density rules.
Two decks of the extra rules (``extra0`` and ``extra4``) were still
running after 2 h 10 min when this record was written, so the run has no
verdict and the ``levels``, ``goals`` and ``record`` checks were not
reached.
