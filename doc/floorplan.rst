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


9 Spare Cells
=============

From release 2.0 both levels carry clusters of spare cells, so that a
fix after tape-out can be made in the metal layers alone. The layout flow
inserts and places them (``flow/common/spares.tcl``); the RTL holds none.
This section is the plan for both levels: the partition and the top use
the same cluster, at different spacings.

9.1 Cluster contents
--------------------

A cluster is sized to serve one of the changes below, or two of them at
once (say a counter bit and a status flag), each with its wiring to the
nearest design nets.

=================================  ======================================================
Change                             Cells it takes
=================================  ======================================================
Counter bit with enable and        1 flip-flop, 1 XOR2 (toggle), 2 NAND2 and 1 inverter
saturation term                    (carry and enable), 1 AOI21 or NOR2 (stop at the limit)
Register-field decode (one new     1 flip-flop, 1 MUX2 (hold unless written), 1 NAND2 and
field bit, written and read back)  1 inverter (address match and write strobe), 1 AOI21 or
                                   OAI21 (into the read-back OR tree)
Status flag, set by an event and   1 flip-flop, 1 OAI21 or AOI21 (set or hold), 1 inverter
cleared by a write                 or NOR2 (clear)
Inverted polarity                  1 inverter, or 1 XNOR2 where a bit selects it
A long ECO wire                    1 strong buffer (9.3)
A wire that breaks the antenna     1 antenna diode
rule after the edit
A constant                         1 tie-high or tie-low
=================================  ======================================================

The union of two such changes gives the cluster below. The flip-flop is
the level's own register, ``sg13g2_sdfrbpq_1`` (asynchronous active-low
reset, scan twin), which every register of both levels becomes after the
floorplan. A register behind a clock gate is served through the MUX2,
which holds the spare flip-flop's value unless its enable is set.

=======================  =====  ===========================  ======
Cell                     Count  Kind                         Inputs
=======================  =====  ===========================  ======
``sg13g2_sdfrbpq_1``     2      flip-flop with reset (dff)   4 each
``sg13g2_mux2_1``        1      mux2                         3
``sg13g2_antennanp``     1      antenna diode (diode)        1
``sg13g2_xor2_1``        1      xor2                         2
``sg13g2_xnor2_1``       1      xnor2                        2
``sg13g2_buf_8``         1      buffer (buf)                 1
``sg13g2_nand2_1``       2      nand2                        2 each
``sg13g2_nor2_1``        2      nor2                         2 each
``sg13g2_inv_1``         2      inverter (inv)               1 each
``sg13g2_a21oi_1``       1      a21oi                        3
``sg13g2_o21ai_1``       1      o21ai                        3
``sg13g2_tiehi``         1      spare tie-high               0
``sg13g2_tielo``         1      spare tie-low                0
``sg13g2_tielo``         5      tie cells of the cluster     0
=======================  =====  ===========================  ======

The spare cells have 33 inputs besides the flip-flops' clocks. Each is
tied to one of the cluster's five tie-low cells, at most 7 to a tie cell,
since the kit's Liberty sets a fanout limit of 8. Outputs are left
unconnected. The cell list is ``flow/common/spare_cells.tcl``, which the
insertion and the check both read. A metal-only ECO frees an input by cutting the tie's wire at
it, and a tie cell whose loads are all cut becomes a spare tie-low. A
cluster is 22 cells of 312.1 um2, in two abutting rows: the flip-flops,
the MUX2 and the diode on the lower row (39.84 um), the rest on the upper
row (42.72 um). Cells take the orientation of their row.

Names carry the cluster and the kind: ``spare_NN_KIND_I`` for spare cells
(``spare_07_nand2_1`` is the second NAND2 of cluster 7), ``spare_NN_tie_T``
for the tie cells of the cluster and ``spare_NN_low_T`` for their nets. The
spare tie cells are ``spare_NN_tiehi_0`` and ``spare_NN_tielo_0``. The
checks, the scan stitcher and the scan checks find spares by this name.

9.2 Reach
---------

Every flip-flop of a level lies within a fixed Manhattan distance of a
complete cluster, measured from the flip-flop's centre to the nearest point
of the cluster's box: 150 um in the partition and 250 um at the top. A
metal-only ECO then adds at most twice that distance of wire, to the
cluster and back, plus the cluster's width.

The added delay at the slow corner follows from the slow Liberty and the
layout's wire values (2.07 ohm and 0.173 fF per um, taken 15% higher), for
an input slew of 0.3 ns and one pin of load at the far end. The gate delay
and the wire's own delay are listed below for the wire back from the
cluster, which is at most the reach plus the cluster's width (about 200 um
in the partition and 300 um at the top).

=========================  ==============================  ==============================
Spare gate driving         Partition: 200 um               Top: 300 um
=========================  ==============================  ==============================
``sg13g2_inv_1``           0.38 + 0.01 ns                  0.47 + 0.02 ns
``sg13g2_nand2_1``         0.50 + 0.01 ns, slew 0.45 ns    0.63 + 0.02 ns, slew 0.61 ns
``sg13g2_xor2_1``          0.63 + 0.01 ns, slew 0.59 ns    0.81 + 0.02 ns, slew 0.84 ns
``sg13g2_a21oi_1``         0.59 + 0.01 ns, slew 0.60 ns    0.77 + 0.02 ns, slew 0.84 ns
``sg13g2_buf_8``           0.24 + 0.01 ns, slew 0.07 ns    0.25 + 0.02 ns, slew 0.08 ns
=========================  ==============================  ==============================

The longest change in 9.1, the counter bit, puts three spare gates in
series (carry NAND2, saturation AOI21, toggle XOR2). Only the wire into the
cluster and the wire back out are long; the gates between them are wired
inside the cluster, within 45 um. The design gate whose net is tapped also
drives the extra wire into the cluster, which adds about 0.3 ns (partition)
or 0.5 ns (top) to its own delay for a ``sg13g2_nand2_1``. With 45 um
between the gates inside the cluster, the change then adds about 1.5 ns
in the partition and 1.8 ns at the top, against a period of 9.6 ns. The paths that such changes touch (counters,
configuration and status registers) start and end at registers inside one
level, and an ECO is judged on the slack that the final layout's report
gives them at the time. Every slew stays below the Liberty limit of
2.5 ns. A ``_1`` gate driving 1,000 um would reach 2.6 ns of slew, so a
wire longer than about 600 um goes through the cluster's ``sg13g2_buf_8``.

9.3 Sites
---------

Clusters are placed after the first full global placement, whose
registers set where clusters are needed, and before the scan chains are
stitched. A cluster's box (two rows by 42.72 um) reaches every point
within the reach of any point of the box, a diamond stretched by half the
box. Such a region holds the rhombus whose half-diagonals are the reach
plus half the box width in x and the reach in y, and these rhombi tile the
plane on a diamond lattice (a grid with every second point left out) of
that pitch. The insertion takes 15 um off the reach for the registers'
later moves (legalization, repair, the tree) and 5 um for snapping, so the
lattice pitch is 151 x 130 um in the partition and 251 x 230 um at the
top.

Each lattice point takes the nearest free span of two abutting row levels
within half a pitch. A level is every row piece at one y, since macros cut
the top's rows. Spans under macros, their halos and every placement
blockage (hard or partial) are not free, nor are other clusters. Where
registers are still out of reach (beside macros, at the core's edges),
the free span nearest to one of them that reaches the most of them is
added, until every register is within reach. Clusters that no register
needs are then dropped.

On a trial placement of the partition without spares, this gives 26
clusters on the lattice and 13 added beside the macros and in the channels
between them: 39 clusters, 858 cells and 12,171 um2, which is 2.7% of the
partition's standard-cell area (the bounds are 1% and 3%). At the top, 49
lattice points find a span, 5 clusters are added along the band and 31
that no register needs are dropped: 23 clusters, 506 cells and 7,178 um2,
1.3% of the top's standard-cell area. The figures of each layout are in
its record.

9.4 Clock, reset and scan
-------------------------

Spare flip-flops hang on ``core_clk`` from their insertion, so the tree
builder balances them as sinks with the registers around them. An ECO that
takes one then needs no clock wiring, which in metal alone would be a long
wire on a clock net and a skew of its own. A tied-off clock would also
leave registers unclocked, which sign-off's checks of clocks and of
unconstrained paths count. The cost is their clock pins: the slow
Liberty's internal power of ``sg13g2_sdfrbpq_1`` held in reset gives 0.5
to 2.1 uW each at 104 MHz, with about 0.35 uW for the pin, so about 80 to
170 uW for a partition's 78 spare flip-flops before their share of the
tree. Sign-off's power figure of each layout includes them. At the top,
spare flip-flops are on ``core_clk`` only; an ECO in the ``pclk`` domain
would have to move a spare's clock pin onto a ``pclk`` leaf.

Reset is tied low with the other inputs, so a spare flip-flop is held at 0
from power-up, and a gate-level simulation of the final netlist sees no
unknown at its output.
An ECO that takes it cuts the tie and joins ``RESET_B`` to the level's
synchronised reset net next to it.

Spare flip-flops join no scan chain: ``SCE`` and ``SCD`` are tied low, the
stitcher passes over ``spare_*`` instances, and the chains, their lengths
and the scan-flush check stay those of the design. A spare flip-flop that
an ECO takes is then outside scan, and its faults are untested, unless the
ECO also splices it into the nearest chain (cut one link, route the
neighbour's ``Q`` to its ``SCD``, its ``Q`` on to the next ``SCD``, and
``SCE`` to the ``scan_en`` net). A spare on a chain would instead hold a
``Q`` that drives the chain, which every ECO that takes it must re-stitch.

9.5 How the spares survive the flow
-----------------------------------

The stages of the flow and what holds the spares through each are listed
below.

===============================  =================================================================
Stage                            What holds the spares
===============================  =================================================================
After global placement           ``spares.tcl`` makes the clusters: every cell FIXED, tie nets and
                                 every cell but the flip-flops marked do-not-touch once wired
Scan stitching                   the stitcher passes over ``spare_*`` flip-flops
Repair after placement           do-not-touch cells and nets are neither sized nor buffered; the
                                 flip-flops are free here but have nothing to repair (inputs
                                 constant, output unconnected)
Detailed placement               FIXED cells do not move; others legalise around them
Clock tree                       flip-flops are free sinks (a do-not-touch sink stops the tree
                                 builder); the post-tree hook then marks them do-not-touch
Repair after the tree and        every spare cell and tie net is do-not-touch
global route, antenna repair
Fill and lone-fill removal       filler goes only on empty sites; the removal touches fill only
Final                            ``make check-spares`` reads the placed and the final database,
                                 including each cell's master
===============================  =================================================================

9.6 How a metal-only ECO uses them
----------------------------------

The ECO starts from the level's final database and picks spares from the
hand-off list (instance, kind, location), nearest first. The spares and
tie nets that it takes must first lose their do-not-touch mark, which
otherwise refuses every connection change. For each spare it cuts the
inputs from the cluster's tie nets, connects them to the design nets,
connects the output to its loads (cutting the old driver's wire there),
and routes the changed nets incrementally. Changed nets are held to the
reach in 9.2, with the cluster's buffer on any longer wire and its diode
where the antenna check asks. The router also moves wires of nets next to
the changed ones, clock wires among them (seen in release 1.2's ECO), so
the ECO is judged by sign-off's frozen check with the base layers held,
and every moved wire is timed again. ``eco/place.tcl`` of release 1.2
clears every do-not-touch mark at its end, which a metal-only ECO must not
do to the spares it leaves.

9.7 Check
---------

``make check-spares`` reads the placed and the final database of each
level and checks: every cluster holds every kind at its count; every spare
cell is FIXED and every spare cell and tie net is do-not-touch (flip-flops
from the final database on, since they are free until the tree is built);
every input but a flip-flop's clock is on one of its own cluster's tie nets,
each tie net has at most 7 loads, and every spare flip-flop's clock is on
a net that leads back through the tree's buffers to ``core_clk``; no spare
output drives a net; the spares' area lies between 1% and 3% of the
level's standard-cell area (every cell but fill, spares included); and every
flip-flop of the design lies within the reach of a complete cluster. It
writes the list of spares (instance, kind, x, y in um) for the hand-off.
