.. ==========================================================================
.. budgets.rst
.. Partition size, port budgets and grid of hb_part
.. ==========================================================================

===========================
hb_part Sizes and Budgets
===========================

1 Outline
=========

The partition holds four SRAMs in two columns above an intake band along
its bottom edge. The left column stacks the two pending-queue banks
(``RM_IHPSG13_2P_512x32_c2_bm_bist``, 685.49 x 219.77 um) and the calendar
(the same macro) above them. The right column holds the calibration table
(``RM_IHPSG13_1P_1024x32_c2_bm_bist``, 416.64 x 336.46 um) on top of the
intake band. The width is set by the two columns and the opening of at
least 120 um between them, and the height by the standard-cell area at 52%
utilization of the area outside the macros and their halos.

The figures of the first synthesis of the partition RTL are listed below.
Scan flip-flops replace every flip-flop after the floorplan, so the
utilization counts the netlist with its scan flip-flops.

==========================================  =============
Figure                                      Value
==========================================  =============
Cells after synthesis                       17,130
Registers                                   4,536
Standard-cell area after synthesis          341,329 um2
Standard-cell area with scan flip-flops     414,861 um2
Macro area                                  592,133 um2
Macro area with 4 um halos                  620,140 um2
==========================================  =============

The outline that follows from these figures is listed below. The die is a
whole number of sites (0.48 um) and rows (3.78 um), with a core margin of 10
sites at the sides and 2 rows at the bottom and top.

==========================================  ======================
Item                                        Value
==========================================  ======================
Die                                         1,249.92 x 1,160.46 um
Core                                        1,240.32 x 1,145.34 um
Area outside macros and halos               800,448 um2
Blocked strip above the left column         35,975 um2
Standard-cell utilization at floorplan      54.3%
Opening between the columns                 137.6 um
==========================================  ======================

The width stays at the planned 1,250 um, because the bottom row of the top
holds three partitions side by side. The extra area goes into the height,
which the top has to spare.

2 Macro Placement
=================

The macros keep the positions listed below (lower-left corner, N is
upright and FS is flipped about the x axis). Every pin of these macros is on
one edge, and the macros block Metal1 to Metal4.

=====================  ======  =================  ============================
Macro                  Orient  Lower left (um)    Pins face
=====================  ======  =================  ============================
Queue bank 0           FS      4.80, 238.14       Up, into the pairing channel
Queue bank 1           N       4.80, 567.00       Down, into the pairing channel
Calendar               N       4.80, 907.20       Down, toward bank 1
Calibration table      N       827.52, 238.14     Down, into the intake band
=====================  ======  =================  ============================

The intake band is 230 um high, the pairing channel between the banks 110 um
and the channel under the calendar 120 um. Each macro has a 4 um hard halo,
and the 16 um in front of its pin edge is held to half density so that the
capture registers sit at the pins and still leave room for pin access.

The channel under the calendar carries the calendar's pins and the sort
write logic, and all of its wiring leaves through the opening on its right.
At 70 um its mouth overflowed horizontally in global routing, so it was
made 110 um high. The pairing channel was 90 um high until the queue ageing
and the two more release entries added about 1,400 cells there and beside
the calendar. The channels then filled to 86% and 90% of their area, hold
buffers for the banks' pins were placed on the far side of the banks, and
their wires (up to 1,800 um) failed sign-off's slew limit, so the two
channels grew by 20 um and 10 um. The strip between the calendar's halo and
the core top (22 um) is a placement blockage. Vertical wiring cannot cross the left column, because
the macros block Metal2 and Metal4, so cells placed there were reached only
through the 4.8 um between the column and the left die edge.

3 Clock
=======

``core_clk`` has a period of 9.6 ns in functional mode and 40 ns in scan
shift. The tree is built for the registers and clock gates alone, with a
skew limit of 0.15 ns and at most 8 sinks a leaf. The SRAMs' clock pins are
then joined to the nearest register leaf with room under that fanout, so
that they see the registers' insertion delay.

Timing repair keeps 0.1 ns of hold slack at the fast corner at every
end, and 0.15 ns at the SRAMs' inputs. The SRAMs' hold times (0.35 ns at
the fast corner for the calibration table's ``A_DIN``) make the short
paths into them the closest hold paths, and sign-off times the fast
corner with min RC, 12% below the flow's nominal wires: on release 2.2's
layout it read them up to 0.09 ns worse than repair's estimate on the
global routes, and the paths between registers up to 0.04 ns worse in 99
of 100. After the clock tree the flow therefore gives the SRAMs' clock
pins 0.1 ns of hold uncertainty, 0.05 ns more than the clock's; sign-off
reads the constraints, which give every pin the clock's. The repairs on
the global routes read Metal5 at 0.154 fF/um, the capacitance that
sign-off extracts there, against the platform's 0.086 fF/um.
The uncertainty is 0.29 ns for setup and 0.05 ns for hold, and cell
and net delays are derated by 5% early and late. Every port is driven by
``sg13g2_buf_4`` and every output carries 10 fF.

4 Port Budgets
==============

The port budgets are shares of the top's budgets. Each delay counts from
the mean clock arrival at the partition's registers, so that the top can
balance its own tree against that mean. The functional budgets are listed
below.

==============================================  =========  ======  ======
Ports                                           Kind       Max     Min
==============================================  =========  ======  ======
``edge_valid``, ``edge_data``                   Input      5.6 ns  0.0 ns
``core_rst_n``, ``time_sync``, ``sort_ready``,  Input      5.6 ns  0.0 ns
``cfg_valid``, ``cfg_write``, ``cfg_addr``,
``cfg_wdata``
``scan_en``, ``test_mode``, ``scan_in``         Input      5.6 ns  0.0 ns
``sort_*``, ``cfg_rdata``, ``cfg_ready``        Output     4.0 ns  0.0 ns
``scan_out``                                    Output     4.0 ns  0.0 ns
==============================================  =========  ======  ======

An edge port has 3.8 ns of input delay at the top's pin. The feed channel
to the partition adds up to 1.8 ns, so the partition sees 5.6 ns and keeps
3.71 ns (9.6 - 0.29 - 5.6) for its port register.

The stream and configuration ports are registered at both ends. The
partition's output delay of 4.0 ns leaves 5.31 ns inside the partition for
clock-to-output and the wire to the pin, and 4.0 ns in the top for the wire
across the band and the setup of its register. The inputs from the top are
registered at the partition's pins and take the same 5.6 ns as the edge
ports. ``core_rst_n`` leaves the top's synchronizer and reaches every
register of the partition, so its 3.71 ns cover a buffer tree of about
4,500 reset pins.

In scan shift every input and output has 12.0 ns: the top's 10 ns at its
own pins and 2 ns for its wiring to the partition.

5 Power Grid
============

The partition's grid uses Metal1 rails under the cells, Metal5 straps over
the SRAMs and TopMetal1 straps over the whole partition. TopMetal2 is left
to the chip. The TopMetal1 straps are the partition's supply pins, and the
top must run its own TopMetal1 straps over them at the figures below.

=========================  =======================================
Item                       Value
=========================  =======================================
TopMetal1 strap width      2.20 um
TopMetal1 pitch            76.80 um, each pitch one VDD and one VSS
VSS strap centres          18.40 um + k x 76.80 um from the left die edge
VDD strap centres          56.80 um + k x 76.80 um from the left die edge
Metal5 straps over SRAMs   2.00 um wide, 25.20 um pitch
=========================  =======================================

The pitch is a multiple of 0.96 um, so partitions set a whole number of
pitches apart in the top stay on the Metal2 and Metal3 track grids. The
top's strap offset follows the partitions' placement.
The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on
Metal4 and are joined to the Metal5 straps that cross them.

6 Pins
======

The edge ports lie on the bottom edge on Metal2, one 76.9 um slot a channel,
channel 0 on the left. A slot holds ``edge_valid[c]`` and then
``edge_data[20c]`` to ``edge_data[20c+19]`` at a pitch of 3.36 um. Every
other port lies on the top edge on Metal2, in the right third of the width,
at a pitch of 2.40 um. Signals route on Metal2 to Metal5.

7 Size at Layout
================

The floorplan check holds each outline to the utilization that sized it.
It measures the floorplan database, which holds the netlist with its scan
flip-flops and tie cells but none of the buffers and clock tree that later
steps add. Every standard cell counts except fill, tap and antenna cells,
over the core inside the die outline less each macro grown by its halo
(4 um in the partition, 5.04 um around a partition and 10.08 um around an
SRAM in the top). The blocked strip above the left column is not
subtracted, so the partition's figure compares with the 52% of section 1.
The window is 49% to 55% for the partition and 14.5% to 18% for the top,
which an outline 2% too wide and high, or too small, leaves. The
utilization after placement is reported but not judged.

The figures of the final layouts (``make check-floorplan-part`` and
``check-floorplan-top``, layouts of release 1.0) are listed below.

==========================================  ==========  ==========
Figure                                      hb_part     hb_top
==========================================  ==========  ==========
Utilization at the floorplan                51.4%       16.1%
Utilization after placement                 55.7%       17.9%
==========================================  ==========  ==========

``make cell-kinds`` counts the placed cells of each final layout by kind.
A cell is known by its name in the synthesized netlist, its master, or the
name that repair, the tree builder or the scan stitcher gave it, and a
cell of no kind fails the target. A hold buffer counts for the first input
that its fanout reaches before the next register, in the order SRAM pin,
partition pin, register pin other than scan data, scan data pin and output
port. The counts of the layouts of release 1.0 are listed below.

==========================================  ==========  ==========
Kind                                        hb_part     hb_top
==========================================  ==========  ==========
Cells after synthesis                       18,171      19,630
Synthesized cells removed by repair         -1,180      -1,569
Logic from synthesis                        12,644      12,857
Scan flip-flops                             4,347       5,204
Tie cells                                   896         511
Hold buffers into SRAM pins                 210         203
Hold buffers into partition pins            0           255
Hold buffers into scan data pins            244         921
Hold buffers into other register pins       351         11
Hold buffers into output ports              22          26
Other repair buffers and inverters          3,844       8,913
Gates rebuilt by repair                     397         0
Clock tree cells                            1,100       1,997
Port buffers                                481         1,290
Antenna diodes                              390         297
Placed cells, fill and macros out           24,926      32,485
==========================================  ==========  ==========

The scan flip-flops replace the synthesized ones one for one, so they add
area (276,090 um2 in the partition against 121,015 um2 of other logic) but
no cells. Nearly every tie cell holds an SRAM input that the design leaves
constant (the BIST pins, bit masks and unused data bits). The largest term
that layout adds is repair's buffers and inverters. In the partition most
of them come from the repair inside timing-driven global placement. In the
top they also carry the long wires across the L: after timing repair on
the global routes, every wire over 800 um is cut and repaired again for
capacitance (689 buffers), because sign-off's extraction reads such nets
at up to twice the global routes' capacitance. The top's clock tree has
one cell for every 2.6 registers because it reaches across the L to the
partitions' clock pins and the SRAMs. Most of the top's hold buffers sit
between scan flip-flops, where only a clock-to-output delay stands against
the 0.15 ns hold margin.

From release 2.0 the spare cells (floorplan section 9) are a kind of their
own, which the placed-cell bound leaves out like fill and macros: in
release 2.1, 814 cells (11,547 um2) in the partition and 484 (6,866 um2)
in the top. The
cell report's sequential and antenna counts include the spare flip-flops
and diodes, which the target takes off before it compares them.

Release 2.1 adds function to the partition: the ageing of the pending
queues and two more release entries, 1,356 cells after synthesis (18,872
against 17,516). The partition's bound grows by those cells at release
2.0's ratio of 1.40 placed cells to each synthesized one, from 24,926 to
26,829. The top's bound stays at 32,485.

8 Power
=======

Power is judged by sign-off's power check at the typical corner in the
func mode, with extracted parasitics: the partition on its bench's
``edge_rate`` run (one edge a cycle over its 16 channels) and the block on
its ``workload`` run, which counts each partition at its own run's power.
The goals, set in each level's own sign-off configuration, and the
figures of release 1.1's layouts (power run record 02) are listed below.

==========================  ============  ============  ============
Level                       Goal          Release 1.0   Release 1.1
==========================  ============  ============  ============
``hb_part``                 22.0 mW       26.74 mW      12.91 mW
``hb_top``                  118.0 mW      140.02 mW     77.89 mW
==========================  ============  ============  ============

Registers that load only on an enable are gated by group. A register
whose data never moves still draws 4.46 uW at 104 MHz on its clock alone,
so a group of 20 registers that loads one cycle in 16 saves about 80 uW
behind one gate, whose own draw is about 2 uW. The block's 77.89 mW are
four partitions (51.66 mW), the two output-buffer SRAMs (10.42 mW), the
top's registers and gates (8.66 mW), its clock tree (3.61 mW), logic
(1.92 mW) and layout buffers (1.62 mW).
