.. ==========================================================================
.. release_2_2_1.rst
.. Release 2.2.1 run: partition hold repair and Metal5 capacitance
.. ==========================================================================

===================
Release 2.2.1 Run
===================

1 Run
=====

Release 2.2.1 is commit 7f653f9. It keeps release 2.2's RTL, benches,
constraints, outlines, pins, power grid, clock plan and spare-cell plan,
and changes two settings of the partition's timing repair (section 2).
Both levels were laid out afresh, since the block reads the partition's
views. No ECO was made. The run was made from a fresh clone of that
commit with ``build/`` linked to an empty folder. ``make signoff``
started at 04:47:46 and took 72 min 30 s, beside CI and a rebuild of
release 2.2's views on the same machine.

The steps and their results are listed below.

=================================  ===================================================
Step                               Result
=================================  ===================================================
Partition layout and sign-off      SIGNOFF PASS hb_part: 30 passed
Block layout and sign-off          SIGNOFF PASS hb_top: 31 passed
Hand-off                           24 files; 4 SDC read-backs within 1 ps
Own checks                         17 of 17 passed
=================================  ===================================================

The verdicts as the command printed them, and the cell counts as ``make
cell-kinds`` printed them (``build/ci/cell-kinds.log``):

::

   SIGNOFF PASS hb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hb_top: 31 passed; not applicable: frozen, rebuilt, faults
   cell-kinds: hb_part PASS 26189 placed cells, at most 26829
   cell-kinds: hb_top PASS 31210 placed cells, at most 32485

The cell counts equal those of the working checkout's layouts of
95bad6e, whose flow is the same (section 3). CI passed on 7f653f9, 8 of 8
steps in 22 min 42 s, from a fresh clone with an empty HOME beside the
release run. A first CI start on the same commit under ``env -i`` failed
7 of 8 steps at the kit set-up, since that cleared ``PDK_ROOT``; it is not
counted.

2 Cause and Changes
===================

Release 2.2's run failed one own check: the partition's placed cells,
26,875 against the bound of 26,829 (``make cell-kinds``). The bound was
not changed. The count was read by kind on the same layout rebuilt on
this machine (``hb_part`` 15 below, equal to the release run's count). Of
its 1,081 hold buffers, 255 sat on paths into SRAM pins, 446 into scan
data pins, 357 into other register pins and 23 into output ports. The
flow kept 0.15 ns of hold slack in hand at every end, a margin that was
set for the SRAMs' inputs, which sign-off times with min RC at the fast
corner.

A one-off timing session (not part of the project's scripts) compared,
endpoint by endpoint, repair's hold slack on the global routes of that
layout with the slack on sign-off's extracted parasitics at the fast
corner, both under the layout constraints. Sign-off read the paths into
the SRAMs up to 0.09 ns worse than repair, and the paths into register
pins up to 0.04 ns worse in 99 of 100 endpoints (0.10 ns at worst, on a
scan data pin with 0.15 ns or more at sign-off).

The partition's repair now keeps 0.10 ns of hold in hand at every end
(``HOLD_SLACK_MARGIN``), and after the clock tree the SRAMs' seven clock
pins take 0.10 ns of hold uncertainty in place of the clock's 0.05 ns
(``HB_SRAM_HOLD_UNCERTAINTY`` in ``flow/common/post_cts.tcl``), so that
their inputs keep 0.15 ns in hand as before. The stage's written
constraints carry that uncertainty to the repair on the global routes.
Sign-off reads the locked constraints, which give every pin the clock's
0.05 ns.

The first layout with those margins missed setup at sign-off (``hb_part``
17): one path, -0.072 ns, whose nets ran 195 and 228 um on Metal5 behind
an ``sg13g2_nand4_1`` and an ``sg13g2_nor2_2`` and were extracted at 68.7
and 63.5 fF. A least-squares fit of sign-off's extracted capacitance of
that layout's 7,965 signal nets of 50 um or more on their routed length by
layer (slow corner, max RC) gave 0.171, 0.198, 0.178 and 0.154 fF/um on
Metal2 to Metal5. The platform's table gives Metal5 0.086 fF/um, the same
fault that the block's last repairs mend since release 2.2. The
partition's repairs on the global routes now read Metal5 at 0.154 fF/um
(``HB_METAL5_CAPACITANCE`` in ``flow/common/pre_grt.tcl``).

3 Layouts
=========

Each layout below was made in a working checkout on this machine, and
judged by the sign-off command's timing alone (``--only slack``) and by
``make cell-kinds``.

================================  ========  ==========  ==========  =======  ===================================================
Layout                            Commit    Setup (ns)  Hold (ns)   Placed   Outcome
================================  ========  ==========  ==========  =======  ===================================================
``hb_part`` 15, release 2.2       391d0c5   +0.223      +0.080      26,875   FAIL cell-kinds; 1,081 hold buffers
Tie cells shared after global     not kept  not read    not read    26,801   Tie cells of neighbouring SRAM pins (runs of up to 7
placement                                                                    within 20 um) shared: 703 removed, and the layout
                                                                             tool's first repair gave every SRAM pin its own tie
                                                                             cell again, as it does for pins of blocks
``hb_part`` 16, hold margins in   cc8c002   +0.088      +0.093      26,629   FAIL lock: the hold uncertainty stood in the layout
the layout constraints                                                       constraints, which are locked
``hb_part`` 17, SRAM hold         not kept  -0.072      +0.068      26,586   FAIL setup, one endpoint (section 2)
uncertainty set in the flow
``hb_part`` 18, Metal5 read at    95bad6e   +0.332      +0.083      26,189   PASS; 671 hold buffers, 4,244 repair buffers
0.154 fF/um
``hb_top`` 20, views of           95bad6e   +1.005      +0.130      31,210   PASS
``hb_part`` 18
================================  ========  ==========  ==========  =======  ===================================================

4 Sign-off and Own Checks
=========================

The main figures against release 2.2's are listed below.

====================================  ================  ================  ================  ================
Figure                                hb_part 2.2       hb_part 2.2.1     hb_top 2.2        hb_top 2.2.1
====================================  ================  ================  ================  ================
Setup slack, slow corner (ns)         +0.223            +0.332            +1.054            +1.005
Hold slack, fast corner (ns)          +0.080            +0.083            +0.132            +0.130
Scan shift setup, slow (ns)           +24.223           +24.332           +7.314            +7.527
Power (mW)                            14.299            14.271            84.091            83.916
Static IR drop, worst rail (%)        0.0742            0.0653            0.0672            0.0618
Synthesized cells                     18,875            18,875            17,644            17,493
Placed cells, spares out              26,875            26,189            31,383            31,210
Spare clusters and cells              38, 836           38, 836           21, 462           22, 484
Coverage, lines and branches (%)      100, 100          100, 100          100, 99.5         100, 99.5
Mutants caught, all and control       29/30, 18/20      29/30, 18/20      26/30, 19/20      26/30, 19/20
====================================  ================  ================  ================  ================

The partition's hold buffers are 672 in the repair logs against 1,082:
276 into SRAM pins (255), 48 into scan data pins (446), 343 into other
register pins (357) and 4 into output ports (23). Its other repair
buffers and inverters fell from 4,601 to 4,244, and gates rebuilt by
repair rose from 638 to 795. The block synthesizes 151 cells fewer, since
its synthesis reads the partition's new timing views; its RTL is
unchanged.

Flat timing (``make check-flat-timing``) gave setup +0.511 ns and hold
+0.082 ns, and +1.002 ns setup and +0.082 ns hold across the partition
boundary, against +1.058 and +0.154 ns in release 2.2: the closest
boundary path now runs from the block's ``edge_valid[46]`` into partition
2's ``u_intake.port_valid[14]``, the partition's own closest hold path
(+0.083 ns alone), which repair now pads to 0.10 ns instead of 0.15.

``make check-clocks``: the block's 5,128 ``core_clk`` registers (44 spare
flip-flops among them) see the clock at a mean of 2.929 ns slow and
1.240 ns fast, spanning 0.349 and 0.105 ns; 3,909 of them lie behind a
clock gate, counted by a one-off layout tool session on the final
database that follows each register's clock net up through buffers and
inverters (not part of the project's checks). The partitions' register
means lie 0.227 to 0.250 ns from the block's at slow and 0.053 to 0.076
ns at fast, against the 0.5 ns that the check allows.

The IR drops per rail were partition VDD 0.0653% (0.784 mV) and VSS
0.0508% (0.610 mV), block VDD 0.0495% (0.594 mV) and VSS 0.0618% (0.741
mV).

The LEF abstracts of the hand-off equal release 2.2's pin by pin (488
and 1,544 pins, 0 differences, ``scripts/lef_pins.py`` against release
2.2's abstracts rebuilt from ca2eae0 on this machine). The view
read-backs (``make check-views``) were within 5.1 ps of the block's
sign-off at light inputs and within 13.2 ps of the partition's extracted
netlist (bound 15 ps). The scan chains are 20: 16 of 1,138 flip-flops in
the partitions, three of 1,695, 1,695 and 1,694 at the top on
``core_clk``, and 127 on ``pclk``.

5 Mutants
=========

The RTL and benches are release 2.2's, and the survivors are the same:
partition 24, 90 and 103, block 3, 4, 11 and 26 (all) and 93 (control),
with the reasons given in release 2.1's and 2.2's records. The block's
draw set one mutant aside (24: ``rd_en`` stuck at 1 at the output-buffer
SRAM's ``A_MEN``), as the command reported; it is not counted as caught.
Block mutant 26 (the constant of the trailing time's age test) still
has no test.

6 Not Checked
=============

- The block's extra rule decks, and the density rules at both levels.
  The partition's extra decks ran after the release run on its layout
  (``make drc-extra-part`` in the same build): 862 rules, PASS with no
  marker, 1,195 s.
- The layouts of this run were not compared byte for byte with the
  working checkout's; their cell counts and sign-off figures are equal
  (the record check passed at both levels).
- The flow's hold and Metal5 settings were judged on this partition
  alone; the block keeps its own (0.15 ns hold margin, Metal5 read at
  0.162 fF/um in its last repairs).
- ``make load-loss`` was not run again: the RTL is release 2.2's.
