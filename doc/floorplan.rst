.. ==========================================================================
.. floorplan.rst
.. Sizes, pins, power grid and scan of the top
.. ==========================================================================

==========================
Hawksbill-HB Top Floorplan
==========================

1 Outline
=========

The top is an L. Its bounding box is 4,050 x 3,000 um, and the notch for
the serializer and its reference block takes the upper-right quarter from
the inner corner at (2,079.84, 1,470.42) um. The die is a rectilinear
polygon in the layout database, so rows, placement and routing stop at the
notch without blockages. The core lies one site (5.28 um) and one row
(3.78 um) inside the die.

The outline is listed below.

=====================  ==============================  ==========================================
Item                   Value (um)                      Derivation
=====================  ==============================  ==========================================
Bounding box           4,050 x 3,000                   4:3, bottom row plus right margin
Notch                  1,970.16 x 1,529.58             From the inner corner to the die's corner
Inner corner           (2,079.84, 1,470.42)            Strip edge, band top
Die area               9.14 mm\ :sup:`2`               Box less notch
=====================  ==============================  ==========================================

2 Partitions and Channels
=========================

The four partitions (1,249.92 x 1,160.46 um) are placed upright (N). Three
sit side by side on the bottom row, and ``u_part0`` sits on the band above
``u_part1``. The step from one bottom partition to the next is the
partition width rounded up to a whole number of its TopMetal1 strap
pitches, so that one set of top straps lies on all four partitions' supply
pins. With the 76.80 um pitch the step is 17 pitches (1,305.60 um), a
multiple of 0.96 um, so the partitions' pins stay on the top's Metal2 and
Metal3 tracks. The floorplan script reads the width and pitch from the
partition's LEF, and stops if the step leaves a channel over 100 um or is
off the 0.96 um grid.

The partition origins are listed below.

==========  ======================  ===================================
Instance    Origin (um)             Place
==========  ======================  ===================================
u_part1     (149.76, 37.80)         Bottom row, beside the feed channel
u_part2     (1,455.36, 37.80)       Bottom row, middle
u_part3     (2,760.96, 37.80)       Bottom row, under the notch
u_part0     (149.76, 1,470.42)      Upper left, on the band
==========  ======================  ===================================

The regions between the partitions are listed below.

==================  ============  ===============================================================
Region              Size (um)     Use
==================  ============  ===============================================================
Feed channel        149.76 wide   ``u_part0``'s 336 edge signals and their repeaters, die edge to band
Port row            37.80 high    Port buffers under the bottom row (10 rows)
Channels            55.68 wide    Between bottom partitions, 17 x 76.80 - 1,249.92
Band                272.16 high   Streams, configuration, APB and clock routes, output buffer
Strip               680.16 wide   Merge, clustering, framing, register file, link registers
Above ``u_part0``   369.12 high   Spare core area under the die's top edge
Right margin        39.12 wide    Beside ``u_part3``
==================  ============  ===============================================================

The band lies between the bottom row's top edge (1,198.26 um) and the
inner corner. The partition grew from the 1,080 um of the first estimate to
1,160.46 um with the outline unchanged, so the band is 78 um lower than the
350 um of the plan. The strip width sets the inner corner, so the merge
sits where the four streams meet.

3 Feed Channel
==============

The feed channel carries 336 signals from the bottom edge to the band on
Metal2 and Metal4. Its 149.76 um hold 312 tracks on each layer at the
0.48 um pitch, 624 in all, so the signals take 54% of them. The rest is
left for the repeaters' connections and for crossings.

4 Output Buffer
===============

The two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros (702.83 x 136.97 um) are
placed upright in the band under the notch, from 20 um right of the inner
corner, 20 um below the notch and 40 um apart, with their pins facing the
band. Their origins are (2,100.00, 1,311.66) and (2,843.04, 1,311.66) um,
which leaves 113.4 um of band between them and the bottom row. A 10 um halo
keeps cells off their edges, and a 5 um halo keeps cells off the
partitions' edges.

5 Pins
======

Every pin is 0.2 um wide and 1.0 um long, and lies inside the die on a
track of its layer. Pins on the bounding box have one end on its edge. The
router takes the notch as an obstruction, so a pin that ends on a notch
edge shorts to it, and the notch pins end 0.24 um inside the outline, more
than the 0.21 um spacing of Metal3 and Metal4. The pin groups are listed
below.

====================================  ==================  ================  ==================================================
Ports                                 Edge                Layer             Position
====================================  ==================  ================  ==================================================
Channels 16 to 63                     Bottom              As the partition  Under the partition's own pin, same x
Channels 0 to 15                      Bottom              Metal2, Metal4    x = 2.40 to 147.36, layers alternate
``frame_sync``, resets, ``scan_*``    Left, at the band   Metal3            From y = 1,206.66 upward, 1.68 um apart
``pclk``, ``presetn``, ``apb_*``      Left, at the band   Metal3            Above the scan ports, up to y = 1,425.06
``hit_valid``, ``hit_data``,          Notch, vertical     Metal3            From y = 1,474.62 upward, 2.52 um apart,
``hit_ready``                                                               x = 2,078.60 to 2,079.60
``core_clk``                          Notch, horizontal   Metal4            x = 2,084.64, y = 1,469.18 to 1,470.18
====================================  ==================  ================  ==================================================

Each channel's ports are in the order ``edge_valid[c]`` then
``edge_data[20c]`` to ``edge_data[20c+19]``, channel 0 on the left. At the
feed channel's foot each layer carries every other port, 0.87 um apart on
average, which is snapped to its 0.48 um tracks. The 131 ports on the left
edge take the widest whole number of Metal3 tracks (four, 1.68 um) that
fits the band less 20 tracks at each end.

6 Power Grid
============

The top's grid uses Metal1 rails, Metal5 and TopMetal1. TopMetal2 is left
to the chip. The TopMetal1 straps take the partition's width, pitch and
offset, and run over the partitions on their TopMetal1 supply pins, which
they join by overlap. Metal5 straps (2.0 um at a 20 um pitch) cross the
memories' Metal4 supply pins and are joined to TopMetal1.

The partition's straps lie at 18.40 um (VSS) and 56.80 um (VDD) from its
left edge. The top's strap positions that follow from the origins above are
listed below.

=========  ==========  ==========  =====================
Net        Width (um)  Pitch (um)  First centre, x (um)
=========  ==========  ==========  =====================
VSS        2.20        76.80       14.56
VDD        2.20        76.80       52.96
=========  ==========  ==========  =====================

The top's own TopMetal1 straps lie 1.10 um to the left of these, at
13.46 + 76.80k (VSS) and 51.86 + 76.80k (VDD), and overlap the
partitions' straps by half their width. The top is fed where the
chip's TopMetal2 straps cross these straps, at the chip's TopMetal2 pitch
in y. Sign-off takes these crossings as its feed points.

Cells placed after the floorplan, such as the SRAMs' tie cells, and the
fill cells join the grid only when they are placed. ``check_power_grid``
therefore runs on both nets after detailed placement and again after fill,
and stops the flow on any part that is cut off.

7 Scan
======

Every flip-flop of the top becomes a scan flip-flop after the floorplan.
After global placement the top's own flops are stitched by location into
the chains listed below, each on one clock. A synchronizer's first stage
(``meta`` of ``hb_sync`` and ``hb_reset_sync``) is always followed in its
chain by its own second stage, so no chain reads it elsewhere or ends on
it.

==============================  ========  ==========
Chain                           Clock     Flops
==============================  ========  ==========
scan_in[16] to scan_out[16]     core_clk  1,695
scan_in[17] to scan_out[17]     core_clk  1,695
scan_in[18] to scan_out[18]     core_clk  1,694
scan_in[19] to scan_out[19]     pclk      125
==============================  ========  ==========

``scan_in[15:0]`` and ``scan_out[15:0]`` pass straight to the partitions'
own chains.

The layout is timed with ``constraints/hb_top_layout.sdc``, which is the
func mode with ``scan_en`` and ``test_mode`` left free. Placement, the tree
and repair then see the shift paths between scan flops and give them the
hold margin, and ``scan_en`` is buffered like any other net (fanout 8 at
most). The two mode pins reach registers of both clocks, so their paths are
bounded by the 40 ns shift period with a hold check at zero. Sign-off times
the func and shift modes from their own files.

8 Clock Tree
============

``core_clk`` enters at the inner corner. Its tree feeds the top's 4,434
registers and clock gates, the four partitions' clock pins and the two
SRAMs. Most registers lie in the strip and the band within about 1,000 um
of the corner, while the partitions' pins are up to 2,200 um away. The tree
builder counts each partition's insertion delay from its timing view
(about 1.3 ns at slow), so the partitions' pins are reached that much
earlier than the top's registers.

The tree is built with leaves of at most 8 sinks within 60 um, and a skew
limit of 0.45 ns, so that every register on a port path stays within the
0.5 ns of the mean clock arrival that sign-off allows with macros. Up to
0.3 ns of it may be spent on data paths, which the builder found did not
pay in this layout. The builder picks its own buffer distance, and the tree
is 8 to 18 cells deep. A set distance of 100 um, which the builder raised
to its least of 151 um, gave a tree 19 to 31 cells deep.

The SRAMs' clock pins are taken off the net before the tree is built,
because the builder would give them a short branch of their own. After the
tree, each SRAM's two clock pins are driven by one ``sg13g2_buf_4`` beside
them, which is fed from the nearest ``core_clk`` leaf that drives
flip-flops alone and has room under the fanout limit. A leaf of clock gates
is reached early and is not taken. The SRAMs are then clocked after the
register mean, by 0.2 to 0.4 ns at slow in the layouts built so far.

