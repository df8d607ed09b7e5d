.. ==========================================================================
.. release_2_1.rst
.. Release 2.1 run: four RTL defects mended and laid out
.. ==========================================================================

=================
Release 2.1 Run
=================

1 Run
=====

Release 2.1 is commit ad713ff. It mends four defects of release 2.0's
RTL, adds a test for each to the project's benches, and lays both levels
out afresh from the mended RTL, with release 2.0's outlines, pins, power
grid, clock plan and spare-cell plan. No ECO was made, so release 2.0's
layout needs no script or patch of its own. The run was made from a fresh
clone of that commit with ``build/`` linked to an empty folder. ``make
signoff`` built both levels, ran the sign-off command at each with the
release bars, wrote the hand-off views and lists of spares, and ran every
own check. It started at 04:52:32 and took 40 min 33 s. Two earlier
starts did not end the release. The first, on commit 2abe76a at 03:10:15,
passed the partition and failed the block's clock check alone (section
3), which commit 2b73758 mended. The second, on 2b73758 at 04:01:38,
passed everything in 36 min 11 s (SIGNOFF PASS at both levels, 24
hand-off files, 17 of 17 own checks); a design review of the changes
(design review section 9) then led to a test of core resets shorter than
a ``pclk`` period and to corrections of the plan and specification, which
are commit ad713ff. Its layouts, timing and power equal the second
start's, byte for byte in the DEFs; the block's line coverage rose from
99.8% to 100% and its branch coverage from 99.2% to 99.5%.

The steps and their results are listed below. The times are read from the
files that each step wrote.

=================================  ===================================================  ================
Step                               Result                                               Ended after
=================================  ===================================================  ================
Partition layout and sign-off      SIGNOFF PASS hb_part: 30 passed                      9 min 8 s
Block layout and sign-off          SIGNOFF PASS hb_top: 31 passed                       35 min 52 s
Hand-off                           24 files; 4 SDC read-backs within 1 ps               38 min 41 s
Own checks                         17 of 17 passed                                      40 min 33 s
=================================  ===================================================  ================

The verdicts as the command printed them:

::

   SIGNOFF PASS hb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hb_top: 31 passed; not applicable: frozen, rebuilt, faults

The DEFs of both levels equal, byte for byte, those of the working
checkout's last layouts (section 3, ``hb_part`` 14 and ``hb_top`` 16),
and the pictures drawn again from the run's DEFs equal the committed ones.
CI passed on 2abe76a (8 of 8 steps, 14 min 21 s), on 2b73758 (8 of 8,
11 min 30 s) and on ad713ff (8 of 8, 12 min 40 s), each from a fresh clone
with an empty HOME, beside a release start.

2 Defects and Tests
===================

Each defect's test was run on release 2.0's RTL (a worktree of 77e001c)
and on the mended RTL with the simulator, and again by the sign-off
command. The results are listed below.

===================================  ========================  ===========================================  ====================
Defect                               Test (run)                Release 2.0's RTL                            Mended RTL
===================================  ========================  ===========================================  ====================
Pairing stops after a long idle      ``long_idle``             FAIL, 199 errors (no hits after the idle,    PASS
                                     (partition)               a 96-tick hit after 4,000 ticks)
Calendar drain slower than one       ``drain_rate``            FAIL, 15 errors (full buckets 4 and 6        PASS (24, 20, 22, 18)
entry a cycle                        (partition)               cycles apart, six in 28 cycles)
Core reset during a core register    ``core_reset`` (block,    FAIL, 60 errors (data 0 without an error)    PASS
read                                 ``reset_read`` phase)
Address 0x000C answers               ``registers`` (block,     FAIL, 8 errors                               PASS
                                     ``local_map`` phase)
===================================  ========================  ===========================================  ====================

2.1 Pairing after a long idle
-----------------------------

A queue head was compared with a new edge by the signed 24-bit stamp
difference, and queued edges never aged. After a stray or lost edge and
more than 2,048 idle ticks the difference wrapped, so every new rising
edge read as over-width and every falling edge as an orphan, until the
head was a whole wrap old and paired with an unrelated edge. The sweep
that forgets last trailing times now also checks each channel's newest
queued edge (its coarse count in steps of 64 ticks), and a queue 1,536
ticks old has expired: the channel's next edge removes its heads one at a
time as orphans. A new edge of the queue's polarity 1,536 ticks after the
head removes it the same way, and a queue word carries the lap of port
time, so the pairing difference keeps its sign up to 4,096 ticks
(interface specification, section 4.4). ``long_idle`` covers the nine
cases of the report and idle times past a whole wrap, pulses whose rising
edge falls before the time base, edges outlived by newer ones, queues that
wait out a delivery delay of 1,000 and queues kept for 1,496 ticks.

2.2 Calendar drain rate
-----------------------

A full bucket holds its four entries in the release sorter for ten cycles,
from the start of its read until its last hit leaves, and a bucket starts
only when the sorter has room for all of them. With eight entries, two
full buckets filled the sorter and the next one waited two cycles. The
sorter now has ten entries, and ``drain_rate`` measures six full buckets
in 24 cycles and the mixed runs in 20, 22 and 18 (28, 24, 26 and 22
before).

2.3 APB crossing across a reset
-------------------------------

A core reset cleared the response word and the acknowledge toggle at
once, while the ``pclk`` half still saw the old acknowledge and a live
link for up to two ``pclk`` edges, so a read cut by the reset could end
without an error and with data 0. An APB reset likewise cleared the
request word and toggle while the core half could be loading them. The
request and response words and both toggles now have no reset, and each
toggle is realigned only while the other half is unlinked. The
``reset_read`` phase places a core reset at each tenth of a ``pclk``
period across a ``CLUSTER_WINDOW`` read at three phases (195 placements):
on release 2.0's RTL 60 ended with no error and data 0, on the mended RTL
107 end with 0x2A5 and 88 with an error and data 0. A later phase pulls
``core_rst_n`` low for only 5 ns or 25 ns, shorter than a ``pclk`` period,
at each tenth of a period across a write (140 placements): on the mended
RTL 80 writes end without an error and 60 with one, every one ends, and
none is taken again after the reset (this phase passes on release 2.0's
RTL too). Its APB-reset part (140
placements across a write) passes on both RTLs, since a simulation without
delays clears a word at once, so that half of the mend rests on the
structure alone (no reset on the words, realignment only while unlinked).

2.4 Address 0x000C
------------------

The ``pclk`` block decoded every address with ``apb_paddr[15:4]`` = 0, word
3 included. It now decodes ``ID``, ``SCRATCH`` and ``STATUS`` only, and
``local_map`` checks that writes and reads of 0x000C to 0x000F end with an
error and data 0.

3 Layouts
=========

Both levels were laid out afresh from the mended RTL. The first layouts
missed sign-off at three places, each mended in the flow before the next
layout. The layouts are listed below with sign-off's figures on their
extracted parasitics (slack and electrical checks alone, in the working
tree).

================================  ==========  ==========  ===============================================
Layout                            Setup (ns)  Hold (ns)   Outcome
================================  ==========  ==========  ===============================================
``hb_part`` 12, channels 90/110   +0.234      +0.114      FAIL electrical: slew 2.996 ns at a queue bank's
                                                          ``B_DIN[4]`` (limit 0.595), capacitance 354 fF
``hb_part`` 13, channels 110/120  +0.160      +0.098      PASS (12-bit queue ages)
``hb_part`` 14, ages in steps     +0.256      +0.073      PASS, utilization at the floorplan 54.0%
of 64 ticks
``hb_top`` 11, first views        +0.223      +0.105      PASS (partition 12's views)
``hb_top`` 12, wires cut at       +1.118      +0.116      FAIL electrical: 376 fF and 336 fF in the band
800 um                                                    (limit 300)
``hb_top`` 13, wires cut at       +0.253      +0.120      PASS; crossings FAIL (``core_rst_n`` reaches
500 um                                                    1,281 clock-gate enables)
``hb_top`` 14, reset outputs      +0.311      +0.130      PASS, crossings PASS; first release start:
kept as nets                                              clocks FAIL (slew 228 ps, limit 150)
``hb_top`` 15, far leaf driver    -0.755      +0.032      clocks PASS; slack FAIL (3 endpoints)
sized up
``hb_top`` 16, last setup repair  +0.156      +0.016      PASS (clocks, slack, electrical, crossings)
at 0.5 ns margin
================================  ==========  ==========  ===============================================

Partition. The new logic (1,356 cells after synthesis) went into the channels between the left column's SRAMs,
which filled to 86% (pairing channel) and 90% (sort channel), against 76%
and 85% in release 2.0. Hold repair then placed the buffers for the queue
banks' data pins on the far side of bank 1, and their wires ran round it:

::

   u_pair.g_bank[1].u_queue.u_macro/B_DIN[4]    0.595200    2.995890   -2.400690 (VIOLATED)
   net9899: hold10508 (sg13g2_dlygate4sd1_1) at 83.04 774.9, wire 1799.3 um

Global routing was over capacity by 617 tracks, with its tightest gcell
at 138%. The left column had 36 um to spare below the core top, so the
pairing channel grew from 90 to 110 um and the sort channel from 110 to
120 um (budgets, section 2). Layout 13 passed, with 144 tracks over and
the hold buffers for the banks back at 130 (147 in layout 14; 144 in
release 2.0). Layout 13 stood at 55.1% utilization at the floorplan,
over the floorplan check's 55% for this fixed outline, because 192 new
flip-flops held each channel's newest coarse count. They now hold bits
11:6 only (96 flip-flops fewer), which moves the expiry bound from 1,553
to 1,617 ticks (interface specification, section 4.4) and gives 54.0%.

Block. With the new partition views, sign-off read two nets in the band
over the cells' 300 fF: a 671 um two-pin net routed in 1,362 um (376 fF)
and a 616 um one routed in 1,260 um (336 fF). The capacitance repair after
timing repair cut wires at 800 um, which left nets under that length that
the router's detours doubled. At 0.27 fF/um routed and twice the length a
net stays under 300 fF up to about 540 um of global route, so the cut is
now 500 um (1,176 more buffers, 31,283 placed cells against the bound of
32,485). On that layout the crossings check failed:

::

   fail reset/core_rst_n: core_rst_n reaches u_cluster.g_entry[0].u_gate.u_cell.GATE,
   which is no flip-flop, ... and 1278 more

Synthesis had built the core reset's choice in test mode as three gates
with the consensus term ``held & core_rst_n``, which case analysis on
``test_mode`` cannot cut, so in functional mode the reset pin reached
every core register and clock gate past its synchronizer, and the reset
exception covered 5,158 endpoints (6 in release 2.0). Release 2.0's
netlist had a plain mux there; the new netlist differed only by the
synthesis of the changed crossing. The synthesis now keeps the two
synchronizers' output nets, so each choice is one ``sg13g2_mux2_1`` and
the registers take the synchronized reset directly. Layout 14 passed the
crossings, structure and register checks, with 402 excepted endpoints
as in release 2.0.

The first release start (commit 2abe76a, layouts ``hb_part`` 14 and
``hb_top`` 14) passed the partition (SIGNOFF PASS, 30 checks) and failed the
block on its clock check alone:

::

   FAIL  clocks       14 of 16 items passed, 556 s
           fail slew/func/typ_1p20V_25C: 228.27 ps (at most 150), spare_09_dff_1/CLK; 2 of 5255 pins over

The output buffer's low SRAM joins the nearest ``core_clk`` leaf with
room through a buffer of its own, and the nearest was the spare
flip-flops' leaf, 351 um away, whose ``sg13g2_buf_1`` then drove the long
wire. A leaf joined from over 100 um away now gets a ``sg13g2_buf_4``
driver (``hb_top`` 15). That changed the SRAM's clock and everything that
repair did after it, and the new layout missed setup:

::

   fail setup/func/slow_1p08V_125C: -0.75527 ns (at least 0),
     u_core_registers.operation_address[9]$_DFF_PN0_/Q to u_part3/cfg_addr[9]; 3 of 12158 endpoints miss
     rebuffer5683/Y (sg13g2_inv_1)  234.9 fF  1.356 ns
     rebuffer5680/Y (sg13g2_inv_1)  176.1 fF  1.718 ns
     rebuffer5687/Y (sg13g2_inv_1)  142.8 fF  1.400 ns
     rebuffer10095/Y (sg13g2_inv_1) 151.4 fF  1.296 ns

The flow's own report gave this layout a worst slack of -0.00 ns: the last
setup repair had closed the path at zero margin on the global routes'
estimate with four ``sg13g2_inv_1`` on wires that sign-off then read at
about twice that capacitance, as the router detours in the band. The
last setup repair now keeps 0.5 ns of margin on its estimate
(``hb_top`` 16), which passed every check tried on it, with 30,357 placed
cells.

4 Sign-off and Own Checks
=========================

The main figures of the run against release 2.0's are listed below, from
the sign-off reports and the own checks.

====================================  ================  ================  ================  ================
Figure                                hb_part 2.0       hb_part 2.1       hb_top 2.0        hb_top 2.1
====================================  ================  ================  ================  ================
Setup slack, slow corner (ns)         +0.305            +0.256            +0.537            +0.156
Hold slack, fast corner (ns)          +0.103            +0.073            +0.095            +0.016
Scan shift setup, slow (ns)           +24.386           +24.302           +7.389            +7.326
Power (mW)                            13.748            14.422            81.354            84.093
Static IR drop, worst rail (%)        0.0826            0.0614            0.0851            0.0784
Synthesized cells                     17,516            18,872            17,439            17,515
Placed cells, spares out              24,584            26,667            30,810            30,357
Spare clusters and cells              39, 858           37, 814           23, 506           22, 484
Coverage, lines and branches (%)      100, 100          100, 100          99.8, 99.2        100, 99.5
Mutants caught, all and control       29/30, 18/20      29/30, 18/20      27/30, 19/20      27/30, 19/20
====================================  ================  ================  ================  ================

Flat timing across the hierarchy gave setup +0.160 ns and hold +0.016 ns
(+0.16 and +0.12 ns across the partition boundary), and shift setup
+7.326 ns. The block's registers see ``core_clk`` at a mean of 2.687 ns
slow and 1.132 ns fast (2.304 and 1.034 ns in release 2.0), and the
partitions' register means lie 0.030 to 0.231 ns from it at slow, against
the 0.5 ns that ``make check-clocks`` allows. The hand-off SDCs read back
within 1 ps; the partition's Liberty views lay -11.4 to +13.2 ps from its
extracted netlist at the inputs (bound 15 ps), and the block's views
within 10 ps of its sign-off at light inputs. The 20 scan chains flushed
(16 of 1,138 flip-flops, 3 of 1,694 or 1,695, 127 on ``pclk``), with the
spare flip-flops (74 in each partition, 44 in the top) on none.

The LEF abstracts of the hand-off equal release 2.0's pin by pin (488 and
1,544 pins, 0 differences; ``scripts/lef_pins.py`` against release 2.0's
abstracts rebuilt from 77e001c, which differs from b3eff04 in documents
only). A copy of the partition's LEF with moved rectangles fails with 488
differences.

The block's hold slack at the fast corner is thin, +0.016 ns, on the scan
and functional paths alike. The partition's power rose by 0.67 mW with
the ageing registers and the two release entries, and the block's by
2.74 mW, of which 2.70 mW are the four partitions. The block's clock
insertion delay rose by 0.38 ns at slow; its register skew (0.371 ns at
slow) and the offsets across the hierarchy stay within their bounds.

On the partition's layout of this run (the working checkout's, whose DEF
equals the run's) the DRC with every extra rule (``make drc-extra-part``,
862 rules) found no marker, in 647 s.

5 Mutants
=========

The command draws its mutants from each expression's own text, so the
mended RTL drew some new ones. The runs of the mended RTL before the
release left these survivors, and the tests that followed are listed
below.

==========================================================  ===========================================
Survivor                                                    Answer
==========================================================  ===========================================
Partition 28: ``port_time[6]`` stuck at 1 in the queue age   New ``long_idle`` phase: stray rising edges
(new code)                                                  kept 1,496 ticks, 52 to 63 ticks into an
                                                            even step of 64; the mutant expired them a
                                                            step early and now fails (8 orphans, 0
                                                            over-width, against 4 and 4)
Partition 24: a new entry in the release sorter's tenth     ``drain_rate`` now writes each bucket's
slot marked complete                                        codes in the order 10, 30, 20, 0, which
                                                            fails a copy with the constant changed in
                                                            every slot (41 errors); the command's
                                                            mutant changes the tenth slot alone, and
                                                            survives (below)
Partition 90: ``entry_valid`` stuck at 1 in the slots'       None (below)
data choice
Partition 103: ``memory_valid`` without reset                None (below)
Block 3, 4, 11 and 93                                       None; the same survivors as in release 2.0
==========================================================  ===========================================

The partition's three survivors of the release run are reasoned, not
proved. Mutant 24 acts only on an entry that lands in the sorter's tenth
slot. A bucket starts only when the sorter has room for all of its
entries, so an entry lands there only as its bucket's last, and the
bucket's open flags are cleared by that same entry. Mutant 90 changes the
slots' data only in cycles without a new entry; a bucket's entries arrive
in consecutive cycles, so no slot is then open, and the change reaches
``sort_data`` only while ``sort_valid`` is low, where the stream leaves
it undefined (release 2.0 gave the same reason for a mutant of this
choice). Mutant 103 leaves the pipeline's valid flag without reset; it
loads a reset register at every clock edge in reset. The block's
survivors keep release 2.0's reasons (README, Known weaknesses).

6 Not Checked
=============

- The block's extra rule decks were not run on this layout, and the
  density rules at neither level, since no metal fill is drawn.
- The queue's expiry bound is tested at 1,496 ticks (kept) and from 2,100
  ticks on (expired), not inside 1,537 to 1,617 ticks, where the design's
  64-tick steps and 16-cycle sweep decide the exact tick.
- The APB-reset half of the crossing's mend rests on its structure (no
  reset on the words and toggles, a toggle realigned only while the other
  half is unlinked). A simulation without delays clears a word at once,
  so the part-cleared write that the old RTL allowed cannot be shown, and
  the new test passes on both RTLs. The crossings check passes, and
  checks the structure only.
- ``reset_read`` cuts ``CLUSTER_WINDOW`` reads with 240 ns core resets and
  writes with 5 ns and 25 ns ones, at one clock ratio (four ``core_clk``
  periods to a ``pclk`` period). Partition, walk and calibration accesses
  cut by a core reset are not covered.
- ``drain_rate`` measures one partition with ``sort_ready`` held high; the
  rate under backpressure at the block is not measured.
- The ageing of a head by a newer edge of its polarity is tested with
  queues of one to four edges, not near the 64-edge limit.
- The partition's power rise is not split between the new logic and the
  new layout.
