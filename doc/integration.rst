.. ==========================================================================
.. integration.rst
.. What chip integration needs from the block
.. ==========================================================================

===============================
Hawksbill-HB Integration Notes
===============================

The block ``hb_top`` is a hardened macro that contains four copies of the
hardened partition ``hb_part``. The layout figures in these notes were read
from the layouts of release 1.1 (commit 5e6ca26, the release run of
``runs/release_1_1.rst``), unless a table names another run. Release 1.1.1
(commit b77bc7e, ``runs/release_1_1_1.rst``) has the same layouts, byte for
byte in its DEFs, and its release run signed off both levels. Release 1.2
(``runs/release_1_2.rst``) is a functional ECO on release 1.1.1's routed
layouts of both levels, and section 11 lists what it changes for chip
integration. Releases 2.0, 2.1, 2.2 and 2.2.1 were laid out afresh, and
sections 12 to 15 list what they change.

1 Outline and Partitions
========================

The block is an L. Its bounding box is 4,050 x 3,000 um, and the notch
above and right of the inner corner at (2,079.84, 1,470.42) um is left to
the chip for the serializer and its reference block. The notch is
1,970.16 x 1,529.58 um, and the die area is 9.14 mm\ :sup:`2`. The LEF
abstract obstructs only the L, so the notch is free on every layer. Its
size is the bounding box, because a LEF macro is a rectangle, so a check
of macro boxes sees the notch as taken.

The outline vertices, in the order of the final DEF, are listed below.

======  ==================
Vertex  Position (um)
======  ==================
1       (0, 0)
2       (0, 3,000)
3       (2,079.84, 3,000)
4       (2,079.84, 1,470.42)
5       (4,050, 1,470.42)
6       (4,050, 0)
======  ==================

Each partition is 1,249.92 x 1,160.46 um and is placed upright (N). The
partition and output-buffer origins (lower-left corners) are listed below.

=====================================  ======================  ===================================
Instance                               Origin (um)             Place
=====================================  ======================  ===================================
``u_part1``                            (149.76, 37.80)         Bottom row, beside the feed channel
``u_part2``                            (1,455.36, 37.80)       Bottom row, middle
``u_part3``                            (2,760.96, 37.80)       Bottom row, under the notch
``u_part0``                            (149.76, 1,470.42)      Upper left, above the band
``u_output_buffer.u_sram_high``        (2,100.00, 1,311.66)    Band, under the notch
``u_output_buffer.u_sram_low``         (2,843.04, 1,311.66)    Band, under the notch
=====================================  ======================  ===================================

2 Pins
======

Every signal pin is 0.20 um wide and 1.00 um long. A pin on the bounding
box has one end on the die edge. The pins on the notch edges stop 0.24 um
inside the outline, because a pin that ends on the notch edge shorts to the
router's obstruction beyond it. Positions below are pin centres along the
edge. Signals are routed on Metal1 to Metal5, and the block has no signal
shape on TopMetal1 or TopMetal2.

The pin groups read from the block's final DEF are listed below.

=======================  =========================================  ========  ==========  ==========  =====  ===============
Edge                     Ports                                      Layer     First (um)  Last (um)   Count  Pitch (um)
=======================  =========================================  ========  ==========  ==========  =====  ===============
Bottom (y = 0)           Channels 0 to 15 (feed channel)            Metal2,   2.40        147.36      336    0.48 or 0.96
                                                                    Metal4                                   on each layer
Bottom (y = 0)           Channels 16 to 31 (``u_part1``)            Metal2    164.64      1,384.80    336    3.36
Bottom (y = 0)           Channels 32 to 47 (``u_part2``)            Metal2    1,470.24    2,690.40    336    3.36
Bottom (y = 0)           Channels 48 to 63 (``u_part3``)            Metal2    2,775.84    3,996.00    336    3.36
Left (x = 0)             ``frame_sync``, ``core_rst_n``             Metal3    1,206.66    1,208.34    2      1.68
Left (x = 0)             ``scan_en``, ``test_mode``, ``scan_*``     Metal3    1,210.02    1,278.90    42     1.68
Left (x = 0)             ``pclk``, ``presetn``, ``apb_*``           Metal3    1,280.58    1,425.06    87     1.68
Notch, vertical edge     Hit link (``hit_*``)                       Metal3    1,474.62    1,638.42    66     2.52
Notch, horizontal edge   ``core_clk``                               Metal4    2,084.64    2,084.64    1      One pin
=======================  =========================================  ========  ==========  ==========  =====  ===============

Each channel's ports run in the order ``edge_valid[c]``, then
``edge_data[20c]`` to ``edge_data[20c+19]``, channel 0 on the left. Under
the partitions the 21 ports of a channel are 3.36 um apart, and the
channels start 76.80 or 77.28 um apart, each port straight under the
partition's own pin. In the feed channel the ports alternate between Metal2
and Metal4 in channel order, snapped to the 0.48 um tracks, so that 33
Metal2 and Metal4 pairs share one x.

The left edge runs upward in the order ``frame_sync``, ``core_rst_n``,
``scan_en``, ``test_mode``, then ``scan_in[b]`` and ``scan_out[b]`` for
``b`` = 0 to 19, then ``pclk``, ``presetn``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``,
``apb_paddr[0]`` to ``apb_paddr[15]``, and ``apb_pwdata[b]`` and
``apb_prdata[b]`` for ``b`` = 0 to 31. The link pins lie at x = 2,079.10 um
in the order ``hit_valid``, ``hit_data[0]`` to ``hit_data[63]`` and
``hit_ready``. The clock pin lies at y = 1,469.68 um.

3 Power
=======

The block's supply pins are its TopMetal1 straps. They run vertically,
2.20 um wide at a 76.80 um pitch, with VSS and VDD alternating every
38.40 um. Over each partition the top draws its straps on the partition's
own TopMetal1 supply pins, 10 um longer than the partition at each end.
Elsewhere the top's grid lies 1.10 um to the left of them, so the two
overlap by half a strap width. No strap of the block lies over the notch,
and the block draws nothing on TopMetal2.

The strap positions in the block's final DEF are listed below.

===========================  =====  ==========  ==========  =============================
Straps                       Net    Width (um)  Pitch (um)  Centres, x (um)
===========================  =====  ==========  ==========  =============================
Top grid                     VSS    2.20        76.80       13.46 + 76.80k
Top grid                     VDD    2.20        76.80       51.86 + 76.80k
Partition pins, carried      VSS    2.20        76.80       14.56 + 76.80k
Partition pins, carried      VDD    2.20        76.80       52.96 + 76.80k
Off the pitch                VSS    2.20        None        1,426.46, 2,732.90, 2,824.10,
                                                            4,032.50
Off the pitch                VDD    2.20        None        4,027.94
===========================  =====  ==========  ==========  =============================

The chip feeds the block through horizontal TopMetal2 straps that cross
these straps, with a via to TopMetal1 at every crossing. The IR-drop
figures below take one feed point at every crossing of TopMetal2 straps
every 120 um, the first 60 um above the block's lower edge, and the
partition's figures take the same straps at its place in the block. A
coarser TopMetal2 pitch raises the drop and must be checked again.

The specification limits the static drop to 3% per rail, split into 2.0%
inside a partition and 1.0% in the top, because the two drops add. The
shares and the worst drops that the release 2.2.1 run's sign-off measured
at each level's workload power (report folders ``build/signoff/hb_part`` and
``build/signoff/hb_top``) are listed below.

==========  =====  ==================  ==================
Level       Share  VDD                 VSS
==========  =====  ==================  ==================
Partition   2.0%   0.0653% (0.78 mV)   0.0508% (0.61 mV)
Top         1.0%   0.0495% (0.59 mV)   0.0618% (0.74 mV)
==========  =====  ==================  ==================

4 Clocks and Port Timing
========================

``core_clk`` (9.6 ns) enters on the notch's horizontal edge next to the
inner corner, and ``pclk`` (40 ns) on the left edge at y = 1,280.58 um. The
two clocks are asynchronous. The top's ``core_clk`` tree feeds its own
registers and clock gates, the four partitions' clock pins and the two
output-buffer SRAMs, and is balanced against the partitions' insertion
delay from their timing views.

The settings of the top's clock tree and of the repair after it are
listed below.

=================================  =============================================
Setting                            Value
=================================  =============================================
Sinks per leaf cluster             At most 8, within 60 um
Skew limit                         0.45 ns
Skew spent on timing               At most 0.3 ns
SRAM clock pins                    Off the net while the tree is built, then one
                                   ``sg13g2_buf_4`` per SRAM fed from the nearest
                                   ``core_clk`` leaf that drives flip-flops alone
                                   and has no clock gate above it
Hold margin in repair              0.15 ns
Partition's own tree               Skew limit 0.15 ns, at most 8 sinks a leaf
Partition's hold margin in repair  0.10 ns, and 0.15 ns at its SRAMs' inputs
=================================  =============================================

The clock arrivals were measured by ``make check-clocks`` in the release
2.2.1 run, with sign-off's extracted parasitics of each level, and each
pin's arrival taken midway between its early and late arrival. The
register counts include the spare flip-flops, which are sinks of the tree
(44 at the top, 76 in each partition). They are listed below in ns, as
minimum, mean and maximum.

======================================  ========  ======  =====================  =====================
Sinks                                   Clock     Count   Slow                   Fast
======================================  ========  ======  =====================  =====================
Top registers                           core_clk  5,128   2.790, 2.929, 3.139    1.194, 1.240, 1.300
Top registers on port paths             core_clk  131     2.955, 3.098, 3.124    1.241, 1.292, 1.297
Output-buffer SRAM clock pins           core_clk  4       3.265, 3.291, 3.317    1.354, 1.362, 1.370
Partition clock pins                    core_clk  4       1.012, 1.022, 1.034    0.435, 0.444, 0.458
Partition registers, timed flat         core_clk  18,512  2.595, 2.691, 2.821    1.123, 1.173, 1.286
Partition registers, partition alone    core_clk  4,628   1.627, 1.712, 1.831    0.704, 0.745, 0.844
Top registers                           pclk      127     0.640, 0.647, 0.653    0.283, 0.286, 0.289
======================================  ========  ======  =====================  =====================

The top's registers span 0.349 ns at slow and 0.105 ns at fast, and three
quarters of them lie behind clock gates. Timed flat, the four partitions'
register means lie 0.227 to 0.250 ns from the top's register mean at slow
and 0.053 to 0.076 ns at fast, against the 0.5 ns that the check allows.

The port budgets are the specification's and count from the clock arrival
at the block's registers. They are listed below.

=================================  =======================  ==========
Ports                              Budget (max, min)        Clock
=================================  =======================  ==========
``edge_valid``, ``edge_data``      3.8 ns, 0 ns input       core_clk
``frame_sync``                     5.0 ns, 0 ns input       core_clk
``hit_ready``                      4.3 ns, 0 ns input       core_clk
``hit_valid``, ``hit_data``        4.3 ns, 0 ns output      core_clk
``apb_*``                          20 ns, 0 ns each way     pclk
``scan_*``, ``test_mode``          10 ns, 0 ns each way     core_clk (bit 19 pclk)
Every port in shift mode           10 ns, 0 ns each way     Either, 40 ns
=================================  =======================  ==========

Every input is driven by ``sg13g2_buf_4`` and every output loaded with
10 fF. The hand-off SDCs count each budget from the clock pin of one
register whose arrival lies nearest the mean of the block's registers
(``-reference_pin``). A chip-level flow that cannot use that option must
add the mean arrival of its clock at the top's registers, from the table
above, to each budget and use ``-clock core_clk`` (or ``pclk``) alone.

5 Resets
========

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own clock domain. The partitions take the
top's synchronized core reset. The behaviour of each reset alone, as the
interface specification (sections 3.1 and 3.2) gives it, is listed below.

==============  =============================================================================
Input           Effect
==============  =============================================================================
``core_rst_n``  Clears every ``core_clk`` register, FIFO, calendar, the output buffer and
                the time base. The SRAM contents, calibration tables among them, are kept.
                Edges are ignored and ``hit_valid`` is low. An APB access to a ``core_clk``
                register ends at once with ``apb_pslverr`` high, while ``ID``, ``SCRATCH``
                and ``STATUS`` work and ``STATUS.core_ready`` reads 0. An access in flight
                ends with the core's answer if it came before the reset, otherwise with
                ``apb_pslverr`` high and data 0. The core leaves reset
                on the second ``core_clk`` edge after the pin rises, and ``core_ready``
                returns to 1 within 8 ``pclk`` cycles after that. No frame is sent until the
                first ``frame_sync``.
``presetn``     Holds ``apb_pready`` low, and no access is accepted. An access that starts
                during or just after the reset waits and completes. A ``core_clk`` register
                access in flight either completes whole or is abandoned, without a response. Each
                half of the crossing stays in reset until the other half has seen the reset,
                so the next access gets a response. Hit traffic is not affected.
``test_mode``   Bypasses both synchronizers, so that ``core_rst_n`` and ``presetn`` drive the
                registers' reset pins directly.
==============  =============================================================================

6 Timing Exceptions
===================

The constraints of the ``func`` and ``shift`` modes are those that sign-off
times and that the hand-off SDCs are written from. The layout constraints
add one exception of their own. No clock groups, multicycle paths or
disabled arcs are set. Every exception is listed below with the reason that
its constraint gives.

.. list-table::
   :header-rows: 1
   :widths: 22 24 22 10 40

   * - Constraint
     - From
     - To
     - Modes
     - Reason
   * - ``set_case_analysis 0``
     - ``scan_en``, ``test_mode``
     - Held at 0
     - func
     - Scan shift and test mode are off, so every flop's scan path and every
       clock gate's test enable are held inactive (both levels).
   * - ``set_case_analysis 1``
     - ``scan_en``, ``test_mode``
     - Held at 1
     - shift
     - Every flop takes its scan input and every clock gate is open (both
       levels).
   * - ``set_max_delay 9.6 -ignore_clock_latency``
     - ``pclk``
     - ``u_core_registers.u_*_sync.meta*``
     - func, shift
     - ``apb_up`` and the request toggle reach the core domain only through
       the first stages of two-stage synchronizers, so each path is bounded
       to one ``core_clk`` period.
   * - ``set_false_path -hold``
     - ``pclk``
     - ``u_core_registers.u_*_sync.meta*``
     - func, shift
     - The two clocks have no phase relation.
   * - ``set_max_delay 9.6 -ignore_clock_latency``
     - ``u_apb_port.request_write*``, ``request_address*``,
       ``request_wdata*``
     - ``core_clk``
     - func, shift
     - The request word is loaded with the toggle and held until the
       acknowledge returns. The core domain reads it two ``core_clk``
       cycles after the toggle at the earliest.
   * - ``set_false_path -hold``
     - Request word, as above
     - ``core_clk``
     - func, shift
     - As above.
   * - ``set_max_delay 9.6 -ignore_clock_latency``
     - ``core_clk``
     - ``u_apb_port.u_*_sync.meta*``
     - func, shift
     - The core domain's alive and linked levels and the acknowledge toggle
       reach the ``pclk`` domain only through synchronizer first stages.
   * - ``set_false_path -hold``
     - ``core_clk``
     - ``u_apb_port.u_*_sync.meta*``
     - func, shift
     - As above.
   * - ``set_max_delay 9.6 -ignore_clock_latency``
     - ``u_core_registers.response_rdata*``
     - ``pclk``
     - func, shift
     - The response word is loaded on the edge that toggles the
       acknowledge and held until the next request. The APB side reads it
       two ``pclk`` cycles after the toggle at the earliest.
   * - ``set_false_path -hold``
     - ``u_core_registers.response_rdata*``
     - ``pclk``
     - func, shift
     - As above.
   * - ``set_false_path``
     - ``scan_in[18:0]``
     - Any
     - func
     - The ``core_clk`` chains shift only in shift mode, their 10 ns
       budgets exceed the period, and the partitions' timing views keep
       the scan arcs that ``scan_en`` closes. The sign-off equivalence
       checks prove the routed netlists equal to the RTL with ``scan_en``
       held at 0, and in the RTL ``scan_in`` reaches no register.
   * - ``set_false_path``
     - Any
     - ``scan_out[18:0]``
     - func
     - As above. In the RTL ``scan_out`` is driven by no register.
   * - ``set_max_delay 9.6 -ignore_clock_latency``
     - ``core_rst_n``, ``presetn``
     - Any
     - func
     - Both resets are asserted asynchronously and enter through their own
       two-stage synchronizers, so they are bounded like a crossing.
   * - ``set_false_path -hold``
     - ``core_rst_n``, ``presetn``
     - Any
     - func
     - As above.
   * - ``set_max_delay 40.0``, ``set_min_delay 0.0``
     - ``scan_en``, ``test_mode``
     - Any
     - layout only
     - The mode pins change only in shift mode, where both clocks run at
       40 ns, and they reach registers of both clocks.

In shift mode the reset synchronizers are bypassed, so ``core_rst_n`` and
``presetn`` are timed like any other input at 10 ns. The layout
constraints also ask for more hold than sign-off in four places: 0.25 ns
on ``frame_sync``, 0.1 ns on ``hit_valid`` and ``hit_data`` and 0.1 ns of
hold uncertainty at the output-buffer SRAMs' clock pins in the top, and
0.1 ns on ``cfg_addr`` and ``cfg_wdata`` in the partition. These are
margins, not exceptions, and the hand-off SDCs do not carry them.

7 Scan
======

Every flip-flop is a scan flip-flop, and no chain mixes clocks or ends on a
synchronizer's first stage. The chains are listed below with the lengths
that the scan stitcher printed during global placement of each level.

===============================================  ========  ===========================
Chains                                           Clock     Flip-flops per chain
===============================================  ========  ===========================
``scan_in[4p+k]`` to ``scan_out[4p+k]``,         core_clk  1,087 (k = 0, 1, 2),
partition ``p``, partition chain ``k``                     1,086 (k = 3)
``scan_in[16]`` to ``scan_out[16]``              core_clk  1,695
``scan_in[17]`` to ``scan_out[17]``              core_clk  1,695
``scan_in[18]`` to ``scan_out[18]``              core_clk  1,694
``scan_in[19]`` to ``scan_out[19]``              pclk      125
===============================================  ========  ===========================

The block has 20 chains and 22,597 scan flip-flops. Shift mode is entered
with the pin states below, and both clocks then run at 40 ns (25 MHz).

================================  ===========  ===========
Pin                               Functional   Shift
================================  ===========  ===========
``test_mode``                     0            1
``scan_en``                       0            1
``core_rst_n``, ``presetn``       1            1
``core_clk``, ``pclk``            9.6, 40 ns   40, 40 ns
================================  ===========  ===========

With ``test_mode`` high the reset pins reach the registers directly, so
both must be held high while the chains shift. In the top every clock gate
is opened by ``scan_en``, and in a partition by ``scan_en`` or
``test_mode``. In functional mode the scan outputs carry the last flip-flop
of each chain and have no defined value. The SRAMs' BIST inputs are tied
inactive, so the memories are tested only through their functional ports.

8 Programming
=============

The readout system must program the block as listed below after every core
reset. The registers are those of the interface specification, section 6.

====  ==================================================  ==============================================
Step  Action                                              Register or pin
====  ==================================================  ==============================================
1     Wait until the core domain is out of reset          ``STATUS.core_ready`` = 1 (0x0008, bit 0)
2     Write the chip ID and any calibration, walk and     ``CHIP_ID`` (0x0040) and the partition
      clustering settings in use                          registers and tables
3     Write the delivery delay once                       ``PART_DELIVERY_DELAY`` at 0x102C (or 0x202C,
                                                          0x302C, 0x402C), 0 to 1023 ticks
4     Raise ``frame_sync`` for one cycle, in the cycle    ``frame_sync``
      before the TDCs' coarse count returns to 0
5     Check that the time base is loaded                  ``TIME_STATUS.synced`` = 1 (0x0048)
====  ==================================================  ==============================================

``frame_sync`` may be raised only in the cycle before the TDCs' coarse count
returns to 0, so at most once every 4,096 ticks. The block checks every
later pulse against its own time base, and ignores and counts in
``COUNT_SYNC_ERROR`` one that comes at any other port time than 4095. It
cannot check the first pulse after a core reset, because until then it has
no time base, and a pulse in the cycle before coarse count 2048 looks the
same as one before count 0. A time base loaded from such a pulse stays
2,048 ticks off, and the correct pulses that follow then arrive at port
time 2047 and are counted as errors.

``PART_DELIVERY_DELAY`` is one value for the whole block, so that the four
calendars run equally late and the merge keeps leading-edge order. A write
at any partition's address writes all four, and a read at any of them
returns the common value (interface specification, sections 4.6 and 6.3).
It is set to the smallest delivery delay of the slower edge stream, and is
written before the first ``frame_sync`` after a core reset, because a
change while the time base is loaded may lose hits as late or ahead.

From release 1.2 on, the loss and error counters stop at 0xFFFF, and the
event counters (``FRAME_NUMBER``, the frame and hit counts) wrap. Software
must read the wrapping counters at least once a second and take
differences, as the interface specification, section 6.2, explains.

9 Hand-off Views
================

``make handoff`` writes the views of both levels into
``build/handoff/hb_part/`` and ``build/handoff/hb_top/``. All files are
copied from the layouts at one moment, and the hand-off stops if a source
changes during the copy. The corners are slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAMs' fast views at
-55 C). The standard-cell Liberty that every view and check reads is the
stock platform's release 0.1.3, the one that sign-off reads.

A Liberty view must be timed with the same derates on its instance as
the rest of the chip (early 0.95 and late 1.05 on cell and net delays).
Its clock-to-output arcs hold delays without derates, one table for early
and late, and take the derates of the session that reads them. Its setup
and hold arcs, which delay derates do not touch, hold the derated delays
of the level already. Timed so, each view agrees with its extracted
netlist (``make check-views``). A view taken out of the derates reads its
outputs about 5% early in setup and 5% late in hold.

The views, what makes them and what reads them back are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 34

   * - View
     - Files
     - Made by
     - Read back by
   * - GDS
     - ``LEVEL.gds``
     - The layout flow's final GDS, copied. The block's has the partitions
       and SRAMs merged.
     - Sign-off's DRC and LVS of each level read the same file. The
       hand-off records the hashes of the files that the block's sign-off
       report also holds.
   * - LEF abstract
     - ``LEVEL.lef``
     - An abstract of the final database, with the obstructions cut to the
       die outline and none on TopMetal2.
     - Block: ``make check-views``, which fails on any warning of the LEF
       reader. Partition: the block's layout flow and sign-off.
   * - Liberty, per corner
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - A timing model written one corner a session from the final database,
       with sign-off's parasitics of that corner and the functional SDC
       without ``set_driving_cell``.
     - Block: ``make check-views``, which times the view alone against the
       functional budgets and compares each input's setup and hold slack
       with the block's sign-off per-port slacks, within 10 ps at light
       inputs. Partition: ``make check-views``, which times the view and
       the partition's netlist with the same SPEF under the same plain
       constraints and compares every port's arrival (outputs) and setup
       and hold slack (inputs), within 15 ps. The partition view is also
       read by the block's layout flow, sign-off, clock check and hand-off
       SDC sessions.
       Flat timing (``make check-flat-timing``) times the same block with
       the partition's netlist and parasitics in its place.
   * - Netlist
     - ``LEVEL.v``
     - Written from the final database without the cells that have no
       signal pin (fill, decap, taps). The antenna diodes, which the SPEF
       names, are kept.
     - The SDC read-back below, which links it against the libraries
       without black boxes.
   * - SPEF, per corner
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Sign-off's extraction of each level (``signoff run ... --only
       parasitics``, in ``build/LEVEL/extraction``). Slow has max RC and
       fast min RC, the nominal capacitance times 1.12 and 0.88 by the
       SPEF's ``C_UNIT``, and typical is nominal. The hand-off checks each
       ``C_UNIT``.
     - The SDC read-back below, at every corner.
   * - SDC, per mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` on the final database after the mode's constraints
       are applied. The library name is taken off ``set_driving_cell``.
     - A fresh session without the sign-off installation, which refuses
       every ``source``. It reads the netlist, SDC and SPEFs, and must give
       the writing session's clocks, case values and every port's worst
       slack at every corner within 1 ps, with no timer warning.
   * - Spare cells
     - ``LEVEL_spares.csv``
     - ``make check-spares`` on the hand-off's copy of the final database:
       instance, cluster, kind, master and lower-left corner in um of every
       spare cell and tie cell of the clusters (floorplan section 9).
     - The check that writes it, which fails the hand-off unless every
       cluster is whole and every register within reach.
   * - Checksums
     - ``SHA256SUMS``
     - Written last, over every file above, once the four SDC read-backs
       have passed.
     - Not read back

The hand-off SDCs source no other file, so they need no sign-off
installation. The project's own constraint files still source its helper
for the mean clock arrival.

10 Not Checked
==============

The gaps known at the time of writing are listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - Reason
   * - Density rules, both levels
     - No metal fill is drawn, so the density rules were not run.
   * - The kit's extra rule decks, block
     - The block's sign-off sets ``decks.extra_rules = false``, as the
       command's own release bar does above 10,000 cells. ``make
       drc-extra-top`` runs them on the block alone, with the partitions'
       contents left out as in every block run of the command. It was not
       run on release 2.1's layout; release 2.0's record gives the last
       run, on that release's layout, with two decks unfinished. The
       partition's extra decks found no marker on release 2.1's layout.
   * - Insertion delay at the typical corner
     - ``make check-clocks`` times the slow and fast corners only.
   * - Scan capture
     - Capture, with ``test_mode`` high and ``scan_en`` low, is not timed as
       a mode of its own. Sign-off times the ``func`` and ``shift`` modes.
   * - Dynamic drop and current density
     - The IR check is static, with ideal supplies at the feed points, and
       does not judge current density. It writes the current of every grid
       segment (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` in each
       level's sign-off folder), which no check of the project reads.

11 Changes in Release 1.2
=========================

Release 1.2 makes ten loss and error counters saturate (interface
specification, sections 6.2 and 6.3). It was made as a functional ECO on
release 1.1.1's routed databases (``doc/eco.rst``): only the counters'
input logic was replaced, and no cell of release 1.1.1 was moved or
resized. The changes for chip integration are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Ports, pins and outline of both levels
     - Unchanged. The frozen check of each ECO configuration held ports,
       pins, pin order and outline to release 1.1.1's.
   * - Power grid and feed points
     - Unchanged, so the feed-point tables of both levels stand.
   * - Clock tree
     - Its cells, places and sinks are release 1.1.1's at both levels
       (frozen check). The router moved some clock wires to make way, so
       the insertion delays in section 4 are those of the release 1.2
       run.
   * - Partition views (LEF, Liberty at three corners) and GDS
     - New. The LEF differs from release 1.1.1's only in the antenna
       figures of its pins. The block holds the new views and GDS.
   * - Block views (LEF, Liberty at three corners), GDS, netlist, SPEF and
       hand-off SDCs
     - New, from the release 1.2 run, in ``build/eco/handoff/``.
   * - Programming
     - Unchanged, but the loss and error counters stop at 0xFFFF (section 8).


12 Changes in Release 2.0
=========================

Release 2.0 is laid out afresh from release 1.2's RTL on release 1.2's
floorplans, and carries spare-cell clusters for metal-only ECOs after
tape-out (floorplan section 9). The changes for chip integration are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Ports, pins and outline of both levels
     - Unchanged. Each LEF abstract equals release 1.2's pin by pin (name,
       direction, use and port shapes; ``scripts/lef_pins.py``), only the
       antenna figures differ.
   * - Power grid and feed points
     - Unchanged, so the feed-point tables of both levels stand.
   * - Clock tree
     - Built afresh on the same clock plan. The spare flip-flops are sinks
       of ``core_clk`` at both levels. The insertion delays of section 4
       are those of the release 2.0 run: the block's registers at a mean
       of 2.304 ns slow and 1.034 ns fast.
   * - Spare cells
     - New: 39 clusters (858 cells) in each partition and 23 (506 cells)
       in the top, listed with kind and location in ``LEVEL_spares.csv``
       of the hand-off. Every spare input is tied low by its cluster's tie
       cells and every spare output is open, so they do not take part in
       the function, and equivalence and gate-level simulation of the
       final netlists pass with them.
   * - Views (LEF, Liberty at three corners), GDS, netlist, SPEF and
       hand-off SDCs of both levels
     - New, from the release 2.0 run, in ``build/handoff/``.
   * - Power
     - Partition 13.75 mW and block 81.35 mW in sign-off's workloads, up
       from 12.92 and 77.90 mW; 0.50 mW of a partition's rise is measured
       against the same RTL laid out without spares.
   * - Programming
     - Unchanged from release 1.2 (the loss and error counters stop at
       0xFFFF, section 8).

13 Changes in Release 2.1
=========================

Release 2.1 mends four defects of release 2.0's RTL (pairing after a long
idle, the calendar drain's rate, the APB crossing across a reset and
address 0x000C) and lays both levels out afresh from the mended RTL on
release 2.0's outlines, pins, power grid, clock plan and spare-cell plan.
The changes for chip integration are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Ports, pins and outline of both levels
     - Unchanged. Each LEF abstract equals release 2.0's pin by pin
       (``scripts/lef_pins.py``, 488 and 1,544 pins); only the antenna
       figures differ.
   * - Partition floorplan
     - The pairing channel between the queue banks is 110 um high and
       the channel under the calendar 120 um (90 and 110 um before), so
       bank 1 and the calendar sit 18.9 and 30.2 um higher. Nothing of
       this shows at the partition's pins.
   * - Power grid and feed points
     - Unchanged, so the feed-point tables of both levels stand.
   * - Clock tree
     - Built afresh on the same clock plan. In the release 2.1 run the
       block's registers saw ``core_clk`` at a mean of 2.687 ns slow and
       1.132 ns fast.
   * - Spare cells
     - 37 clusters (814 cells) in each partition and 22 (484 cells) in
       the top, listed in ``LEVEL_spares.csv`` of the hand-off.
   * - Views (LEF, Liberty at three corners), GDS, netlist, SPEF and
       hand-off SDCs of both levels
     - New, from the release 2.1 run, in ``build/handoff/``.
   * - Power
     - Partition 14.42 mW and block 84.09 mW in sign-off's
       workloads, up from 13.75 and 81.35 mW, with the added logic.
   * - Programming
     - Address 0x000C (word 3 of the ``pclk`` block) now ends with
       ``apb_pslverr`` high and data 0. A core register access cut by a
       core reset ends with the answer given before the reset or with an
       error and data 0 (section 5). A channel's queue expires once its
       newest edge is more than 1,536 ticks old, and the channel's next
       edge then removes the queued edges, each counted in
       ``COUNT_ORPHAN`` (interface specification, section 4.4).

14 Changes in Release 2.2
=========================

Release 2.2 mends the pairing of edges delivered long after their coarse
counts and lays both levels out afresh from the mended RTL on release
2.1's outlines, pins, power grid, clock plan and spare-cell plan. The
changes for chip integration are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Ports, pins and outline of both levels
     - Unchanged. Each LEF abstract equals release 2.1's pin by pin
       (``scripts/lef_pins.py``, 488 and 1,544 pins).
   * - Power grid and feed points
     - Unchanged.
   * - Clock tree
     - Built afresh on the same clock plan.
   * - Spare cells
     - 38 clusters (836 cells) in each partition and 21 (462 cells) in
       the top, listed in ``LEVEL_spares.csv`` of the hand-off.
   * - Views, GDS, netlist, SPEF and hand-off SDCs of both levels
     - New, from the release 2.2 run, in ``build/handoff/``.
   * - Power
     - Partition 14.30 mW and block 84.09 mW in sign-off's workloads.
   * - Programming
     - None. An edge is never presented before its coarse count. One
       paired 4,096 ticks or more after its coarse count is taken a lap
       later (interface specification, section 2.2).

15 Changes in Release 2.2.1
===========================

Release 2.2.1 keeps release 2.2's RTL, constraints, outlines, pins, power
grid, clock plan and spare-cell plan, changes the partition's hold
margins and the Metal5 capacitance of its last repairs, and lays both
levels out afresh. The changes for chip integration are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Ports, pins and outline of both levels
     - Unchanged. Each LEF abstract equals release 2.2's pin by pin
       (``scripts/lef_pins.py``, 488 and 1,544 pins).
   * - Power grid and feed points
     - Unchanged. Section 3 gives the drops.
   * - Clock tree
     - Built afresh on the same clock plan. Section 4 gives its arrivals.
   * - Hold across the partition boundary
     - +0.082 ns in flat timing at the fast corner (+0.154 ns in release
       2.2), on a block input into a partition's input register; the
       partition's repair now keeps 0.10 ns of hold in hand there.
   * - Spare cells
     - 38 clusters (836 cells) in each partition and 22 (484 cells) in
       the top, listed in ``LEVEL_spares.csv`` of the hand-off.
   * - Views, GDS, netlist, SPEF and hand-off SDCs of both levels
     - New, from the release 2.2.1 run, in ``build/handoff/``.
   * - Power
     - Partition 14.27 mW and block 83.92 mW in sign-off's workloads.
   * - Programming
     - None.
