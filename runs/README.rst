.. ==========================================================================
.. README.rst
.. Layout and sign-off runs of both levels
.. ==========================================================================

=================
Hawksbill-HB Runs
=================

1 Runs Table
============

Every layout run that decided something is listed below, with its record
where one was written. Setup is the worst slack at the slow corner and hold
the worst at the fast corner. Figures marked (s) come from the sign-off
command on the extracted layout, the others from the flow's own reports on
estimated wires. Overflow is the global router's count over the adjusted
capacity, DRC the detailed router's count, and area the level's standard
cells and macros.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 8 10 10 7 13

   * - Run
     - Commit
     - Stage reached
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - ``hb_part`` 00, first layout
     - d65870f
     - Detailed route
     - +0.277
     - 0
     - +0.101
     - 1,076
     - 0
     - 1,061,522
   * - ``hb_part`` 01, technology LEF (no layout change)
     - de7e609
     - Detailed route
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``hb_part`` 02 and 03, clock tree and congestion, hold margin 0.1
     - de7e609
     - Detailed route
     - +0.554 (s)
     - 0
     - +0.001 (s)
     - 6
     - 0
     - 1,066,181
   * - ``hb_part`` 04, hold margin 0.15
     - de7e609
     - GDS
     - +0.616 (s)
     - 0
     - +0.083 (s)
     - 4
     - 0
     - 1,071,739
   * - ``hb_part`` 05, sign-off (fill fix, frozen RTL)
     - fb69529
     - GDS
     - +0.470 (s)
     - 0
     - +0.086 (s)
     - not read
     - 0
     - 467,752 (cells)
   * - ``hb_part`` 06, second review fixes (sign-off)
     - 347f8fa
     - GDS
     - +0.265 (s)
     - 0
     - +0.085 (s)
     - not read
     - 0
     - 479,588 (cells)
   * - ``hb_top`` 01, first layout
     - 5b80d71
     - Detailed route
     - +0.766
     - 0
     - +0.032
     - 2,426
     - 67
     - 453,994 (cells)
   * - ``hb_top`` 02, notch pins and clock tree
     - see record
     - Detailed route
     - see record
     - 0
     - see record
     - see record
     - 0
     - see record
   * - ``hb_top`` 03, shift paths and GDS
     - see record
     - GDS
     - +1.099 (s)
     - 0
     - +0.038 (s)
     - 2,622
     - 0
     - 455,979 (cells)
   * - ``hb_top`` 04, sign-off (scan port buffers, frozen RTL)
     - 8bada67
     - GDS
     - +1.715 (s)
     - 0
     - +0.084 (s)
     - not read
     - 0
     - see record

   * - ``hb_top`` 05, second review fixes, hold margin 0.15 (sign-off)
     - 3766d34
     - GDS
     - +1.008 (s)
     - 0
     - +0.094 (s)
     - not read
     - 0
     - 548,811 (cells)
   * - ``hb_part`` 07, platform Liberty, views from sign-off parasitics,
       configuration input hold margin
     - 767b134
     - GDS
     - +0.435 (s)
     - 0
     - +0.102 (s)
     - not read
     - 0
     - 466,570 (cells)
   * - ``hb_top`` 06, hold across the hierarchy, capacitance repair after
       global routing
     - 767b134
     - GDS
     - +0.507 (s)
     - 0
     - +0.119 (s)
     - not read
     - 0
     - 580,040 (cells)
   * - ``hb_top`` 07, one scan stitcher for both levels (no layout change)
     - f89a1d0
     - Placement
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``hb_part`` 08, timing views against the extracted netlist (no
       layout change)
     - a165263
     - GDS
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``hb_part`` 09, clock gating, SRAM clocks on ungated leaves (power
       record 02)
     - 9144ce1
     - GDS
     - +0.306 (s)
     - 0
     - +0.110 (s)
     - not read
     - 0
     - 471,104 (cells)
   * - ``hb_top`` 08, clock gating and ring history (power record 02)
     - 9144ce1
     - GDS
     - +0.342 (s)
     - 0
     - +0.129 (s)
     - not read
     - 0
     - 563,170 (cells)
   * - ``hb_part`` ECO, first trial: cones copied, no repair
       (release 1.2 record)
     - 59e4a35
     - ECO, GDS
     - +0.306 (s)
     - 0
     - +0.110 (s)
     - not read
     - 0
     - 471,443 (cells)
   * - ``hb_top`` ECO, first trial: cones copied, no repair
     - 59e4a35
     - ECO, GDS
     - -0.898 (s)
     - -12.24
     - passed (s)
     - not read
     - 0
     - not read
   * - ``hb_part`` ECO with repair, incremental routing, own fill
     - 96f50c3
     - ECO, GDS
     - +0.306 (s)
     - 0
     - +0.110 (s)
     - not read
     - 0
     - 471,443 (cells)
   * - ``hb_top`` ECO with repair, incremental routing, own fill
     - 96f50c3
     - ECO, GDS
     - +0.342 (s)
     - 0
     - +0.129 (s)
     - not read
     - 0
     - 563,627 (cells)
   * - ``hb_part`` 10, release 1.2's RTL laid out afresh, no spares
       (release 2.0 record)
     - e9066ee
     - GDS
     - +0.150 (s)
     - 0
     - +0.113 (s)
     - not read
     - 0
     - 469,336 (cells)
   * - ``hb_top`` 09, release 1.2's RTL laid out afresh, no spares
     - e9066ee
     - GDS
     - +0.75
     - 0
     - not read
     - not read
     - 0
     - 560,769 (cells)
   * - ``hb_part`` 11, spare clusters after global placement (39)
     - cc70e74
     - GDS
     - +0.305 (s)
     - 0
     - +0.103 (s)
     - not read
     - 0
     - 483,182 (cells)
   * - ``hb_top`` 10, spare clusters after global placement (23)
     - cc70e74
     - GDS
     - +0.537 (s)
     - 0
     - +0.095 (s)
     - not read
     - 0
     - 570,148 (cells)
   * - ``hb_part`` 12, mended RTL, channels 90 and 110 um (release 2.1 record)
     - b18766d
     - GDS
     - +0.234 (s)
     - 0
     - +0.114 (s)
     - 617
     - not read
     - not read
   * - ``hb_part`` 13, channels 110 and 120 um
     - b18766d, channels of 17d6b89
     - GDS
     - +0.160 (s)
     - 0
     - +0.098 (s)
     - 144
     - not read
     - not read
   * - ``hb_part`` 14, queue ages in steps of 64 ticks
     - 17d6b89
     - GDS
     - +0.256 (s)
     - 0
     - +0.073 (s)
     - 302
     - 0
     - 511,971 (cells)
   * - ``hb_top`` 11, mended RTL, views of ``hb_part`` 12
     - c438a75
     - GDS
     - +0.223 (s)
     - 0
     - +0.105 (s)
     - not read
     - not read
     - not read
   * - ``hb_top`` 12, views of ``hb_part`` 14, wires cut at 800 um
     - 780a479, channels of 17d6b89
     - GDS
     - +1.118 (s)
     - 0
     - +0.116 (s)
     - 536
     - not read
     - not read
   * - ``hb_top`` 13, wires cut at 500 um
     - 17d6b89
     - GDS
     - +0.253 (s)
     - 0
     - +0.120 (s)
     - not read
     - not read
     - not read
   * - ``hb_top`` 14, reset synchronizer outputs kept in synthesis
     - 4e16a39
     - GDS
     - +0.311 (s)
     - 0
     - +0.130 (s)
     - not read
     - 0
     - 572,958 (cells)
   * - ``hb_top`` 15, a far SRAM clock leaf's driver sized up
     - 2abe76a, ``cts.tcl`` of 2b73758 without the margin
     - GDS
     - -0.755 (s)
     - not read
     - +0.032 (s)
     - not read
     - not read
     - 567,820 (cells)
   * - ``hb_top`` 16, last setup repair at 0.5 ns margin
     - 2b73758
     - GDS
     - +0.156 (s)
     - 0
     - +0.016 (s)
     - not read
     - 0
     - 566,938 (cells)
   * - ``hb_part`` 16, hold margin 0.10 ns, SRAM clock pins' hold
       uncertainty in the layout constraints (release 2.2.1 record)
     - cc8c002
     - GDS
     - +0.088 (s)
     - 0
     - +0.093 (s)
     - not read
     - not read
     - 511,603 (cells)
   * - ``hb_part`` 17, SRAM clock pins' hold uncertainty set in the flow
     - not kept
     - GDS
     - -0.072 (s)
     - not read
     - +0.068 (s)
     - not read
     - not read
     - not read
   * - ``hb_part`` 18, Metal5 read at 0.154 fF/um on the global routes
     - 95bad6e
     - GDS
     - +0.332 (s)
     - 0
     - +0.083 (s)
     - not read
     - 0
     - 510,409 (cells)
   * - ``hb_top`` 20, views of ``hb_part`` 18
     - 95bad6e
     - GDS
     - +1.005 (s)
     - 0
     - +0.130 (s)
     - not read
     - 0
     - 576,206 (cells)

2 Sign-off Runs
===============

The whole sign-off runs are listed below with their verdicts.

=================================  ==========  ==================================================
Run                                Commit      Verdict
=================================  ==========  ==================================================
``hb_part`` first whole run        de7e609     FAIL: power, ir (workload checked scan_out), drc (2)
``hb_part`` with ``--record``      fb69529     SIGNOFF PASS, 29 checks passed
``hb_top`` with ``--record``       8bada67     unfinished: all finished checks pass; DRC: 8 M4.d (cut polygons), 2 decks still running
``hb_part`` with ``--record``      347f8fa     SIGNOFF PASS, 29 checks passed
``hb_top`` with ``--record``       3766d34     SIGNOFF PASS, 30 checks passed (extra rule decks left out)
``hb_part`` whole run              b59d3aa     FAIL: record only (cell area 2.7% from the record)
``hb_part`` ``make record``        501c2ff     14 figures recorded (figure checks alone)
``hb_top`` ``make record``         501c2ff     15 figures recorded (figure checks alone)
``hb_part`` ``--release``          b937aa1     SIGNOFF PASS, 30 checks passed (release 1.0 run)
``hb_top`` ``--release``           b937aa1     SIGNOFF PASS, 31 checks passed (release 1.0 run)
``hb_part`` ``--release``          690b1f5     SIGNOFF PASS, 30 checks passed (release 1.0.1 run)
``hb_top`` ``--release``           690b1f5     SIGNOFF PASS, 31 checks passed (release 1.0.1 run)
``hb_part`` ``--release``          9144ce1     SIGNOFF PASS, 30 checks passed (clock gating)
``hb_part`` ``--release``          d60cc19     SIGNOFF PASS, 30 checks passed (first release 1.1 run)
``hb_top`` ``--release``           d60cc19     FAIL: mutants only (first release 1.1 run)
``hb_part`` ``--release``          5e6ca26     SIGNOFF PASS, 30 checks passed (release 1.1 run)
``hb_top`` ``--release``           5e6ca26     FAIL: mutants only, 25 of 30 (release 1.1 run)
``hb_part`` function checks        77e4229     SIGNOFF PARTIAL, 6 passed (new tests; mutants 30 of 30)
``hb_top`` function checks         77e4229     FAIL: pending row only (mutants 27 of 30; row removed in b77bc7e)
``hb_part`` ``--release``          b77bc7e     SIGNOFF PASS, 30 checks passed (release 1.1.1 run)
``hb_top`` ``--release``           b77bc7e     SIGNOFF PASS, 31 checks passed (release 1.1.1 run)
``hb_part_eco`` first trial         59e4a35     FAIL: bench, coverage, mutants, gatesim (no bench patch yet), frozen (fill listed), record
``hb_top_eco`` first trial          59e4a35     FAIL: slack -0.898 ns at ``lost_count``, bench as above; ended unfinished, its layout rebuilt under it
``hb_part_eco`` layout checks       96f50c3     9 layout checks passed, goals failed on the figures not run
``hb_top_eco`` layout checks        96f50c3     FAIL: drc and lvs inside the partition, whose report was not of that GDS
``hb_part_eco`` extra rule decks    6bc3402     DRC with 862 rules passed, 0 markers, 892 s
``hb_part`` ``--release``          6bc3402     SIGNOFF PASS, 30 checks passed (first release 1.2 run)
``hb_top`` ``--release``           6bc3402     SIGNOFF PASS, 31 checks passed (first release 1.2 run)
``hb_part_eco`` ``--release``      6bc3402     SIGNOFF PASS, 31 checks passed (first release 1.2 run)
``hb_top_eco`` ``--release``       6bc3402     FAIL: goals (cells added 177, bound 173) and record (power row) only
``hb_part`` ``--release``          1b1403f     SIGNOFF PASS, 30 checks passed (release 1.2 run)
``hb_top`` ``--release``           1b1403f     SIGNOFF PASS, 31 checks passed (release 1.2 run)
``hb_part_eco`` ``--release``      1b1403f     SIGNOFF PASS, 31 checks passed (release 1.2 run)
``hb_top_eco`` ``--release``       1b1403f     SIGNOFF PASS, 32 checks passed (release 1.2 run)
``hb_part`` power and slack alone  e9066ee     power 13.244 mW, setup +0.150 ns, hold +0.113 ns (no spares)
``hb_part`` whole run              7775bbb     FAIL: record only (power and cell area, spares added)
``hb_part`` ``make record``        7775bbb     14 figures recorded (figure checks alone)
``hb_top`` ``make record``         7775bbb     15 figures recorded (figure checks alone)
``hb_part`` ``--release``          578d981     SIGNOFF PASS, 30 checks passed (first release 2.0 run)
``hb_top`` ``--release``           578d981     SIGNOFF PASS, 31 checks passed (first release 2.0 run; view read-back failed after it)
``hb_part`` extra rule decks       578d981     DRC with 862 rules passed, 0 markers, 795 s
``hb_part`` ``--release``          b3eff04     SIGNOFF PASS, 30 checks passed (third release 2.0 start)
``hb_top`` ``--release``           b3eff04     killed out of memory beside ``make drc-extra-top`` (third start)
``hb_part``, ``hb_top``            b3eff04     cut off by the machine's shutdown, results lost (fourth start)
``hb_part`` ``--release``          b3eff04     SIGNOFF PASS, 30 checks passed (release 2.0 run; mutants 29 of 30)
``hb_top`` ``--release``           b3eff04     SIGNOFF PASS, 31 checks passed (release 2.0 run)
Release 1.2 views rebuilt          1b1403f     LEF pins of both levels equal release 2.0's (0 differences)
``hb_part`` extra rule decks       b3eff04     DRC with 862 rules passed, 0 markers, 1,635 s (release 2.0 run's layout)
``hb_top`` extra rule decks        b3eff04     stopped after 2 h 36 min: extra0, extra4 unfinished; 4 M2.b and 8 M4.d markers, none on the whole GDS
``hb_part`` function checks        780a479     SIGNOFF PARTIAL, 5 passed (mended RTL; survivors 24, 28, 90, 103)
``hb_top`` function checks         cb766a9     SIGNOFF PARTIAL, 5 passed (12 runs; mutants 27 of 30)
``hb_part`` ``make record``        e530640     20 figures recorded (figure checks alone)
``hb_part`` ``--release``          e530640     SIGNOFF PASS, 30 checks passed (working checkout)
``hb_top`` ``make record``         4e16a39     15 figures recorded after the partition's sign-off
``hb_part`` ``--release``          2abe76a     SIGNOFF PASS, 30 checks passed (first release 2.1 start)
``hb_top`` ``--release``           2abe76a     FAIL: clocks only, slew 228 ps at a spare flip-flop (first start)
``hb_part`` extra rule decks       2abe76a     DRC with 862 rules passed, 0 markers, 647 s (layout of the release 2.1 run)
``hb_top`` ``make record``         2b73758     15 figures recorded (layout ``hb_top`` 16)
``hb_part`` ``--release``          2b73758     SIGNOFF PASS, 30 checks passed (second release 2.1 start)
``hb_top`` ``--release``           2b73758     SIGNOFF PASS, 31 checks passed (second start; block coverage 99.8%, 99.2%)
``hb_part`` ``--release``          ad713ff     SIGNOFF PASS, 30 checks passed (release 2.1 run)
``hb_top`` ``--release``           ad713ff     SIGNOFF PASS, 31 checks passed (release 2.1 run; short core resets tested)
``hb_part`` ``--release``          92e9713     all but record passed (working checkout, mended RTL)
``hb_part`` extra rule decks       92e9713     DRC with 862 rules passed, 0 markers, 537 s (working checkout)
``hb_top`` ``make record``         e787a84     FAIL: hold -0.058 ns at 4 SRAM address pins (layout 17)
``hb_top`` ``make record``         e787a84     FAIL: setup -0.413 ns (layout 18, last hold repair added)
``hb_top`` ``make record``         5049d4a     both levels' figures recorded (layout 19)
``hb_part`` ``--release``          ca2eae0     SIGNOFF PASS, 30 checks passed (release 2.2 run)
``hb_top`` ``--release``           ca2eae0     SIGNOFF PASS, 31 checks passed (release 2.2 run; cell-kinds FAIL after it)
``hb_part`` ``--release``          cc8c002     FAIL: lock, the layout constraints changed; stopped there (working checkout)
``hb_part`` ``make record``        95bad6e     20 figures recorded (layout ``hb_part`` 18, committed in 7f653f9)
``hb_part`` ``--release``          95bad6e     SIGNOFF PASS, 30 checks passed (working checkout)
``hb_top`` ``make record``         95bad6e     15 figures recorded after the partition's sign-off (layout 20)
``hb_part`` ``--release``          7f653f9     SIGNOFF PASS, 30 checks passed (release 2.2.1 run)
``hb_top`` ``--release``           7f653f9     SIGNOFF PASS, 31 checks passed (release 2.2.1 run; 17 of 17 own checks)
``hb_part`` extra rule decks       7f653f9     DRC with 862 rules passed, 0 markers, 1,195 s (layout of the release 2.2.1 run)
=================================  ==========  ==================================================

3 Records
=========

The records are the files ``hb_part_NN_*.rst``, ``hb_top_NN_*.rst`` and
``power_NN_*.rst`` in this folder, and ``release_1_0.rst``,
``release_1_0_1.rst``, ``release_1_1.rst``, ``release_1_1_1.rst``,
``release_1_2.rst``, ``release_2_0.rst``, ``release_2_1.rst``,
``release_2_2.rst`` and ``release_2_2_1.rst`` for the
release runs. Each
gives the cause seen in the reports, the fix, the figures before and
after, and what was not checked.
