.. ==========================================================================
.. hb_top_01_first_layout.rst
.. First top layout on the partition's own views
.. ==========================================================================

=====================================
hb_top Run 01: First Layout
=====================================

1 Setup
=======

The top was synthesized from the current RTL with ``hb_part`` as a black
box timed by its slow view, and laid out through global routing on the
partition's first hand-off LEF and Liberty (1,249.92 x 1,160.46 um,
TopMetal1 straps at a 76.80 um pitch). Synthesis gave 14,227 standard cells
of the top's own, 4,555 of them registers, against the estimate of 14,500.

2 Faults Found and Fixed
========================

The floorplan script took the strap pitch from the VDD and VSS pins
together, which gives half the pitch (38.40 um) and would have set the
partitions 16.5 pitches apart. It now reads the ground pins alone, so the
step is 17 pitches (1,305.60 um) and every top strap lies on a partition
pin.

The scan swap makes every flop anew. The stock flow then wrote its
constraints without the four crossing exceptions that name flops:

::

   [WARNING STA-3158] ... write_sdc: 4 exception(s) are left out: all objects of one of their lists are gone.

The floorplan hook now reads the constraints again after the swap.

The common report script reads the port budgets without the tree's mean
arrival, which showed hold misses of 1.0 ns at the partition pins that the
flow's own repair does not see. The top's report script sets the tree as
built from the clock tree on.

3 Results
=========

The figures of each stage (``make report-top``, placement parasitics,
setup at slow and hold at fast) are listed below.

==============  =========  ========  =========  ========  ===============  ===========  ==========
Stage           WNS (ns)   TNS (ns)  Hold (ns)  Hold TNS  Overflow         Std cells    Area (um2)
==============  =========  ========  =========  ========  ===============  ===========  ==========
Placement       +1.105     0.000     -0.210     -1.954    not routed       20,007       not read
Clock tree      +0.951     0.000     +0.014     0.000     not routed       22,317       not read
Global route    +0.766     0.000     +0.032     0.000     2,426 tracks     22,630       453,994
==============  =========  ========  =========  ========  ===============  ===========  ==========

The global router's overflow is against the adjusted capacity only (all
edges still have free tracks, and no part of the die is above 100%). The
tightest area is at (2,102, 1,253) um, just below the left SRAM's pins.
Early sign-off on the placed DEF passed lock, sdc, constrained and
exceptions (30,966 timed endpoints, 14 exceptions, 402 endpoints under
them).

4 Open Items
============

The tree builder put the SRAMs' clock pins on a shallow branch of their own
(0.75 ns against up to 2.82 ns at the registers) and spent 2.08 ns of skew,
with a depth of 19 to 31 cells:

::

   [INFO CTS-0901]  Latency 1205.8 - 2580.5 ps, skew 1374.7 ps, largest slew at a register 85.8 ps, wire 141024 um

The SRAM clock pins are to be taken off the net before the tree and joined
to register leaves after it, with a skew limit, as in the partition. The
figures above rest on placement parasitics and are not sign-off figures.
Detailed routing, the GDS and the power grid check after placement were
not run in this record.
