.. ==========================================================================
.. integration.rst
.. Notes for chip integration of the block
.. ==========================================================================

===============================
Hawksbill-HB Integration Notes
===============================

1 Deliverables
==============

The block is delivered as a hardened macro ``hb_top`` that contains four
copies of the hardened partition ``hb_part``. Both levels are built from
this repository by ``make handoff``, which collects the views below into
``build/handoff/``.

=========================  ==================================  ==========================================
View                       Partition                           Block
=========================  ==================================  ==========================================
GDS                        ``hb_part.gds``                     ``hb_top.gds`` (partitions merged)
LEF abstract               ``hb_part.lef``                     ``hb_top.lef``
Liberty                    ``hb_part_{slow,typ,fast}.lib``     ``hb_top_{slow,typ,fast}.lib``
Netlist                    ``hb_part.v``                       ``hb_top.v`` (partitions as instances)
Parasitics                 ``hb_part.spef``                    ``hb_top.spef``
Constraints                ``hb_part_func.sdc``,               ``hb_top_func.sdc``, ``hb_top_shift.sdc``
                           ``hb_part_shift.sdc``
=========================  ==================================  ==========================================

Each Liberty view is written in a session with only its own corner loaded,
from the functional constraints without a driving cell, so the clock port's
driver is not counted twice. The corners are slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C; the SRAMs' fast view is at -55 C).

2 Outline and Pins
==================

The outline is an L with the notch in the upper-right quarter. The die
polygon, the partitions' places and every pin position are given in the
floorplan document (``doc/floorplan.rst``). Signals use Metal1 to Metal5,
and no signal shape lies on TopMetal1 or TopMetal2. The LEF abstract
obstructs Metal1 to TopMetal1 over the L outline only, so the notch and
TopMetal2 stay free for the chip. The notch holds no
shape of the block on any layer, so the serializer and its reference block
may use every layer there, TopMetal2 included.

The pin groups are summarized below.

==============================  ===================================  ===========================
Ports                           Edge                                 Layers
==============================  ===================================  ===========================
``edge_valid``, ``edge_data``   Bottom, channels 0 to 63 left to     Metal2 and Metal4
                                right (0 to 15 in the feed channel)
``hit_*``                       Notch, vertical edge, from the       Metal3
                                inner corner upward
``core_clk``                    Notch, horizontal edge, at the       Metal4
                                inner corner
``apb_*``, ``pclk``,            Left, at the band                    Metal3
``presetn``, ``core_rst_n``,
``frame_sync``, ``scan_*``,
``test_mode``
==============================  ===================================  ===========================

3 Power
=======

The block's supply pins are its TopMetal1 straps, 2.20 um wide at a
76.80 um pitch, with VSS and VDD alternating every 38.40 um. The chip
feeds them from TopMetal2 straps that cross them. The static IR-drop
figures of this repository assume horizontal TopMetal2 straps at a
120 um pitch, the first 60 um above the block's lower edge, and take each
crossing as a feed point. A coarser TopMetal2 pitch raises the drop and
must be checked against the 1.0% share of the top (the partitions take
2.0%, for 3% per rail).

4 Clocks and Resets
===================

``core_clk`` enters at the inner corner and is balanced over the top's
registers, the output-buffer SRAMs and the four partitions' clock pins.
``pclk`` enters on the left edge and clocks only the APB register file. The
two clocks are asynchronous, and every crossing between them goes through
two-stage synchronizers with held data. The insertion delays measured by
the clock check are given in the README's results table.

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. The behaviour of each reset
alone is specified in the interface document (``doc/interface.rst``).

5 Timing at the Ports
=====================

The port budgets are the specification's and count from the mean clock
arrival at the block's registers. They are listed below.

=================================  =======================  ===============
Ports                              Budget                   Clock
=================================  =======================  ===============
``edge_valid``, ``edge_data``      3.8 ns input delay       ``core_clk``
``frame_sync``                     5.0 ns input delay       ``core_clk``
``hit_ready``                      4.3 ns input delay       ``core_clk``
``hit_valid``, ``hit_data``        4.3 ns output delay      ``core_clk``
``apb_*``                          20 ns each way           ``pclk``
``scan_*``, ``test_mode``          10 ns each way           shift mode
=================================  =======================  ===============

Every port is driven by ``sg13g2_buf_4`` and loaded with 10 fF in these
figures. The edge ports have no backpressure, and the TDC row must stand
next to the bottom edge to meet the 3.8 ns.

The delivered constraints count the port delays from the mean clock arrival
through the procedure ``at_mean_arrival``, which they source from the
sign-off installation (``/opt/signoff/sdc.tcl``). A chip-level flow without
it must replace those lines by ``-clock core_clk`` (or ``pclk``) and add the
block's mean insertion delay, given in the README, to each budget.

The readout system must raise ``frame_sync`` only in the cycle before its
TDCs' coarse count returns to 0, never before count 2048. After a core
reset the first pulse loads the time base, and one at 2048 would leave it
2,048 ticks off. Where the TDCs deliver one stream of edges late, software
writes ``PART_DELIVERY_DELAY`` before the first ``frame_sync``; one write, at
any partition's address, sets all four partitions.

6 Test
======

In ``test_mode`` the reset synchronizers are bypassed and every clock
gate is held open by ``scan_en``. The block has 20 scan chains, all of one
clock each: ``scan_in[4p+3:4p]`` to ``scan_out[4p+3:4p]`` run through
partition ``p`` (1,086 or 1,087 flip-flops each), ``scan_in[18:16]``
through the top's ``core_clk`` registers and ``scan_in[19]`` through its
``pclk`` registers. The chain lengths of the current layout are printed by
``make check-scan-top``. The SRAMs' BIST ports are tied inactive, so the
memories are tested only through their functional ports.
