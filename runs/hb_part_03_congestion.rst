.. ==========================================================================
.. hb_part_03_congestion.rst
.. Global-route congestion at the left column
.. ==========================================================================

=================================
hb_part Run 03: Congestion
=================================

1 Cause
=======

Global routing of the first layout ended with 1,076 overflows (Metal3 520,
Metal2 281, Metal5 205, Metal4 70). The overflow boxes of
``congestion.rpt`` fall into two groups:

- Horizontal overflow at the mouth of the 70 um channel under the calendar
  (x 500 to 700 um, y 750 to 850 um), where every wire of the calendar's
  pins and the sort write logic leaves the channel for the opening. About
  700 of the overflows are here.
- Vertical overflow in the gcell column at the left die edge, from the
  calendar's bottom edge (its foot) up to its top (y 540 to 1,058 um), with
  17 to 19 wires where 11 fit. Those wires join the cells that the placer
  put into the strip above the calendar with the pairing logic below.
  Metal2 and Metal4 cannot cross the column, so the router took the 4.8 um
  between the macros and the die edge.

::

   [INFO GRT-9011] Tightest area (0.0, 835.2) (28.8, 864.0) um: 129% of what detailed routing can fill; 0.9% of the die is above 100%.

2 Fix
=====

The channel under the calendar grows from 70 to 110 um
(``HB_SORT_CHANNEL``), which moves the calendar up to y = 876.96 um. The
strip between the calendar's halo and the core top (52 um by 690 um) is a
hard placement blockage in ``flow/hb_part/macros.tcl``. No other setting
changed, and the layer adjustments stay as they were.

3 Results
=========

The global-route figures before and after the change are listed below.
The run also carried the clock tree change of run 02.

==========================================  ===========  ===========
Figure                                      Before       After
==========================================  ===========  ===========
Overflow, total                             1,076        6
Overflow, Metal3                            520          0
Overflow, Metal4                            70           6
Tightest gcell box                          129%         102%
Design area after the tree (um2)            1,061,522    1,061,297
Router violations                           0            0
==========================================  ===========  ===========

The 6 remaining overflows are on Metal4 at (1,022, 648) um, above the
calibration table, and detailed routing ended with no violation. The
utilization of the free area at the floorplan rises from 51.8% to 54.3%.
