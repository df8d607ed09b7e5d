.. ==========================================================================
.. release_2_0.rst
.. Release 2.0 run: both levels with spare cells
.. ==========================================================================

=================
Release 2.0 Run
=================

1 Run
=====

Release 2.0 is commit b3eff04. Its RTL and bench are release 1.2's, which
hold the saturating loss and error counters, and both levels were laid
out afresh from them on release 1.2's floorplans, with spare-cell clusters
placed by the flow (floorplan section 9). The run was made from a fresh
clone of that commit with ``build/`` linked to an empty folder. ``make
signoff`` built both levels, ran the sign-off command at each with the
release bars, wrote the hand-off views and lists of spares, and ran every
own check. It started at 12:17:47 and took 1 h 41 min 36 s.

Four earlier starts did not end in a release. Two were made on commit
578d981, whose layout scripts are this release's. The first, at 10:13:27,
was stopped after 5 min 53 s during the partition's sign-off, when a
command meant to stop a working run elsewhere matched its sign-off
process too; its folder was emptied. The second, at 10:19:27, ran to the
end in 54 min 23 s and failed one own check, the block's view read-back
(section 5), which commit 078c9d7 corrected. Its folder went with the
machine it ran on (below), so its DEFs are not compared with this run's;
its sign-off figures were within the record check's 2% of
``runs/signoff.csv``, as this run's are. The third, on commit b3eff04 at 11:17:06, passed the
partition's sign-off and was killed by the kernel out of memory during
the block's, 31 min 11 s in, when a DRC run of the block's extra decks
(``make drc-extra-top``) was started beside it on the working layout.
That DRC run was stopped unfinished. The fourth, on commit b3eff04 at
12:05:15 from an empty folder, was cut off when the machine it ran on was
shut down; its folder went with that machine, and nothing of it is read
here. This run, the fifth, started from a new clone and an empty folder
on a new machine, with nothing else running beside it but CI.

The steps and their results are listed below. The times are read from the
files that each step wrote.

=================================  ===================================================  ================
Step                               Result                                               Ended after
=================================  ===================================================  ================
Partition layout and sign-off      SIGNOFF PASS hb_part: 30 passed                      22 min 31 s
Block layout and sign-off          SIGNOFF PASS hb_top: 31 passed                       1 h 30 min 31 s
Hand-off                           24 files; 4 SDC read-backs within 1 ps               1 h 37 min 19 s
Own checks                         17 of 17 passed                                      1 h 41 min 36 s
=================================  ===================================================  ================

The verdicts as the command printed them:

::

   SIGNOFF PASS hb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hb_top: 31 passed; not applicable: frozen, rebuilt, faults

The block's sign-off began at 12:46:10 and ended at 13:48:18 (1 h 2 min);
its DRC item ended last, at 3,755 s. The whole run took 47 minutes longer
than the second start's 54 min 23 s on the earlier machine; the run does
not tell how much of that is the new machine and how much the CI run
beside its first 24 minutes.

``signoff/pending`` is empty. CI (``.ci/run``, which calls ``make ci``) was
run on commit b3eff04 in a fresh clone with an empty ``HOME``: 8 steps
passed and none failed, in 15 min 59 s, of which the function checks of
both levels took 839 s. On commit f58f52d, which differs from b3eff04 in
documents only, it ran in a fresh clone with an empty ``HOME`` beside this
run and passed the same 8 steps in 23 min 25 s, of which the function
checks took 1,132 s. On commit 7d3a150, which adds ``make
check-space-markers`` (section 7) and records, it passed them in a fresh
clone with an empty ``HOME`` in 20 min 2 s, alone on this run's machine
(function checks 962 s). On commit 578d981 it had passed them in 16 min
39 s.

2 Spare Cells
=============

The spare clusters of both levels, as ``make check-spares`` read them from
the final databases of this run, are listed below.

========================================  ===================  ===================
Figure                                    hb_part              hb_top
========================================  ===================  ===================
Clusters (lattice, added, dropped)        39 (26, 13, 0)       23 (49, 5, 31)
Spare cells, tie cells of the clusters    858                  506
Spare area                                12,171 um2           7,178 um2
Share of standard-cell area (1% to 3%)    2.52%                1.26%
Registers                                 4,347                5,209
Farthest register from a whole cluster    129.4 um (150)       232.6 um (250)
Spare flip-flops on ``core_clk``          78                   46
========================================  ===================  ===================

Every cluster held every kind at its count, every spare cell was FIXED
and do-not-touch, every input but a flip-flop's clock sat on its own
cluster's tie nets (at most 7 loads each), every spare flip-flop's clock
led back through the tree to ``core_clk``, and no spare output drove a net,
in the placed and in the final database of each level. The lists went into
the hand-off as ``hb_part_spares.csv`` and ``hb_top_spares.csv``.

The check's self-test (``make check-spares-selftest``) damages the placed
partition in memory and must fail. With the cluster nearest to the
farthest register taken out, 13 registers fell out of reach:

::

   NOTE  self-test: cluster 12 removed
     u_calib.table_word\[25\]$_DFF_PN0_ at 1163.0 213.6: 153.1 um
   FAIL  4347 registers, farthest 179.8 um from a complete cluster (u_calib.table_word\[29\]$_DFF_PN0_), reach 150 um: 13 out of reach

With a spare NAND2's output wired to ``scan_en``:

::

   NOTE  self-test: spare_03_nand2_0/Y on scan_en
   FAIL  do-not-touch cells and tie nets: 1 faults, first spare_03_nand2_0 is not do-not-touch
   FAIL  spare outputs unconnected: 1 faults, first spare_03_nand2_0/Y drives scan_en

The check's clock item was also seen to fail on the database of the first
insertion, whose spare flip-flops had no clock net (design review R46):
``FAIL  spare flip-flops on the core_clk tree: 71 faults, first
spare_00_dff_0/CLK is unconnected``.

The pictures of both levels with their spare clusters marked
(``doc/hb_part_spares.png``, ``doc/hb_top_spares.png``) and of the routed
block (``doc/hb_top_layout.png``) were drawn again from this run's DEFs,
with the commands of their make targets, into a scratch folder; all three
equal the committed files byte for byte.

The sign-off command needed no entry for the spares. Its equivalence check
proved the final netlists equal to the synthesized ones, with the spare
flip-flops as registers of the candidate alone and the spare diodes let
off as cells that only load a net. ``make cell-kinds`` counts the spares
as a kind of their own, outside the placed-cell bound.

3 Pins Against Release 1.2
==========================

Outline, pins and pin order, macro positions, power grid and clock plan
are release 1.2's. The LEF abstracts of this run were compared with
release 1.2's, pin by pin (name, direction, use and every port shape; the
antenna figures follow the routing inside). Release 1.2's abstracts were
rebuilt for this from its own commit: a clone of 1b1403f with an empty
build folder, ``make views-part`` and then ``make eco-views-part
eco-views-top``, which lay out release 1.1.1's levels, apply the ECO and
write the ECO levels' views, the files that release 1.2's hand-off copied
(RELEASE_1_2 below stands for that clone's ``build/eco``):

::

   $ python3 scripts/lef_pins.py RELEASE_1_2/hb_part/views/hb_part.lef build/handoff/hb_part/hb_part.lef
   lef_pins.py: 488 and 488 pins, 582 shapes in the first, 0 differences
   $ python3 scripts/lef_pins.py RELEASE_1_2/hb_top/views/hb_top.lef build/handoff/hb_top/hb_top.lef
   lef_pins.py: 1544 and 1544 pins, 1943 shapes in the first, 0 differences

The comparison fails (exit 1) on a copy of release 1.2's partition
abstract with every pin rectangle moved by 1 um in x (488 differences, run
on the same files).

4 Figures Against Release 1.2 and Without Spares
================================================

The main figures of release 1.2's ECO levels, of the same RTL laid out
without spares (commit e9066ee, flow reports where marked (f)), and of
this run are listed below.

==============================  ===========  ==========  ===========  ==========  ==========  ==========
Figure                          hb_part 1.2  no spares   hb_part 2.0  hb_top 1.2  no spares   hb_top 2.0
==============================  ===========  ==========  ===========  ==========  ==========  ==========
Setup slack, slow corner (ns)   +0.306       +0.150      +0.305       +0.342      +0.75 (f)   +0.537
Hold slack, fast corner (ns)    +0.110       +0.113      +0.103       +0.129      not run     +0.095
Power (mW)                      12.917       13.244      13.748       77.903      not run     81.354
Static IR drop, worst rail (%)  0.0473       not run     0.0826       0.0772      not run     0.0851
Synthesized cells               17,516       17,516      17,516       17,420      17,439      17,439
Placed cells, spares out        24,825       --          24,584       30,525      --          30,810
Standard-cell area (um2)        471,443      469,336     483,182      563,627     560,769     570,148
==============================  ===========  ==========  ===========  ==========  ==========  ==========

Against the same RTL without spares, the partition's power rose by
0.50 mW: the 78 spare flip-flops' clock pins and their share of the tree,
with whatever the two layouts differ in otherwise, which the run does not
separate. The block counts each partition at 13.75 mW, so 2.0 mW of its
3.45 mW rise over release 1.2 comes from the partitions; the rest is its
own spares, tree and the new layout. Both stay well inside their goals
(22.0 and 118.0 mW). The setup and hold slacks differ from release 1.2's
by the new layouts, not by a path through the spares, which carry no
timing path.

5 Own Checks
============

``make signoff`` ends with the project's own checks (``make own-checks``)
on the layouts and hand-off of this run. Their results are listed below.

==============================  ==========================================================================
Check                           Result
==============================  ==========================================================================
Floorplan, partition            utilization 51.2% at the floorplan (49% to 55%), 57.2% after placement;
                                4 chains hold 4,347 of 4,347 scan flip-flops; 78 spare flip-flops on none
Floorplan, block                utilization 15.6% (14.5% to 18%); channels at most 55.7 um; 4 chains hold
                                5,209 of 5,209 scan flip-flops
Floorplan self-tests            a turned macro and a wide outline both fail
Scan flush                      partition 4 chains, block 20 chains (16 x 1,086 or 1,087, 3 x 1,694 or
                                1,695, 125 on pclk), 0 mismatches; 78 and 46 spare flip-flops on no chain
Scan self-tests                 a cut chain at each level and a clock gate's tied test enable all fail
Four-state                      no unknown output after reset at either level; self-tests fail
Flat timing                     func setup +0.305 ns, hold +0.095 ns (+0.155 ns across the partition
                                boundary); shift setup +7.389 ns
Clock arrivals                  block core_clk registers mean 2.304 ns slow, 1.034 ns fast; partitions'
                                registers within 0.245 ns (slow) and 0.112 ns (fast) of the top's mean
Timing self-test                flat timing at 8.5 ns fails (setup -0.795 ns)
View read-back                  block Liberty at light inputs within -4.2 to +3.6 ps of sign-off at every
                                corner (2,019 to 2,021 slacks, bound 10 ps); partition Liberty within -6.7
                                to +11.3 ps of its extracted netlist at the inputs and -2.0 to +1.5 ps at
                                the outputs (bound 15 ps); self-tests fail (block slow view of the fast
                                libraries: 2,019 of 2,019 slacks over 10 ps off; a LEF naming Metal9;
                                partition fast view of the slow libraries: outputs 1.14 to 1.89 ns late)
Spare cells                     both levels as in section 2; self-test fails as shown there
Cells by kind                   partition 24,584 placed (bound 24,926) and 858 spare; block 30,810
                                (bound 32,485) and 506 spare
==============================  ==========================================================================

The first release run of this release (commit 578d981, started at
10:19:27, 54 min 23 s) passed both sign-offs, the hand-off and 16 of 17
own checks, and failed the block's view read-back: the three ``pclk``
inputs judged lay 12 to 17 ps from sign-off against a bound of 10 ps
(``scan_in[19]`` setup +15.0 ps and hold -16.7 ps, ``apb_paddr[14]``
setup +13.8 ps at slow). The view equalled the extracted netlist at both
inputs within 0.8 ps under plain constraints (``check_views_netlist.tcl``
run on the block by hand). The cause was the clock port: the ``pclk``
port net of the new layout carries 0.1 pF, mostly wire, and the budget's
driving cell, which the view sees on the lumped pin, came out 11.8 ps
later at slow (0.1196 against 0.1078 ns at the early derate) than on the
routed net. The check already left out inputs whose own port net is
heavy; from commit 078c9d7 it also leaves out inputs whose clock's port
net is heavy, and lists them. On that run's hand-off the corrected check
passed at every corner (light inputs within -4.2 to +3.6 ps), and its
self-tests still failed on the block's slow view written with the fast
libraries, on an abstract naming an unknown layer and on the partition's
fast view written with the slow libraries. This run ran the corrected
check (table above).

6 Mutants and Coverage
======================

The results on the locked bench, from this run, are listed below.

==========================  =================  =================
Figure                      hb_part            hb_top
==========================  =================  =================
Lines covered               100% (381 of 381)  99.8% (834 of 836)
Branches covered            100% (163 of 163)  99.2% (366 of 369)
Mutants caught, all         29 of 30           27 of 30
Mutants caught, control     18 of 20           19 of 20
==========================  =================  =================

The survivors are listed with their reasons (README, known weaknesses).
At the partition: mutant 26 (``u_release.slot_time`` without reset, which
is written before it is read), 91 (a slot choice stuck on, which changes
``sort_data`` only while ``sort_valid`` is low) and 103 (a pipeline valid
flag without reset). At the block: mutants 3 (a clock gate's test enable
stuck at 0, which acts only while ``scan_en`` is high), 4 (a calendar
entry time without reset), 11 (the output buffer's second word without
reset) and 93 (a port gate that opens every cycle). All but mutant 26 are
release 1.2's survivors. The second start, on the same RTL and bench, had
no survivor in the partition's full draw (30 of 30). The command judges a
mutant that takes a register's reset away by a proof under a CPU-time
limit of 20 s (its command line is the run's
``mutants/proofs/proof26.log.cmd``); here the proof was stopped at that
limit with an empty log. Release 1.1's record lists the same mutant with
the same reason and the same change between runs. No other mutant
survived, so the locked bench needed no new test. One block mutant (24)
was set aside by the command's rule, without proof, and redrawn.

7 Not Checked or Open
=====================

- No metal-only ECO was tried on the spares; that is the next job
  (floorplan section 9.6, design review R50).
- The kit's extra rule decks, which the release bars leave out at both
  levels. On this run's partition layout, after the run in the same
  clone, ``make drc-extra-part`` ran all 862 rules and found no marker, in
  1,635 s (795 s on the working layout of commit 578d981 on the earlier
  machine, also without a marker).
- The block's extra decks did not all end. ``make drc-extra-top`` ran on
  this run's block layout in the same clone after the run, from 14:31 (its
  decks from 15:02), and was stopped at 17:08 to land the release, with
  the front-end (``extra0``) and latch-up (``extra4``) extra decks still
  running after 2 h 6 min. On earlier layouts the latch-up deck never
  ended (README). The decks that ended are listed below.

  ===================  =======  =========  ==========================================
  Deck                 Markers  Run (s)    Judged
  ===================  =======  =========  ==========================================
  Main, front end      0        972
  Main, wells          0        1,428
  Main, back end       4        780        M2.b, none on the whole GDS
  extra1               0        5,044
  extra2               0        1,796
  extra3               0        1,775
  extra5               8        989        M4.d, each polygon 0.1449 um2 or more whole
  extra0, extra4       --       --         stopped unfinished after 2 h 6 min
  ===================  =======  =========  ==========================================

  The four M2.b markers (a 45 nm notch) lie one in each partition at the
  same place, 12.455 um above its bottom edge. Sign-off's own back-end
  deck in this run listed the same four and set them aside as inside the
  black-boxed partition, whose own decks, the extra rules too, found
  none. The DRC reads each partition cut down to the region near its
  edges. ``make check-space-markers`` (new with this record,
  ``scripts/check_space_markers.py``) runs the kit's Mn.b space check
  again on the merged Metal2 of the whole GDS within 3 um of each marker
  and finds no pair closer than 0.21 um at any of them; its self-test,
  the same check on the cut layout that the DRC read, finds each of the
  four again and fails. The eight M4.d markers lie near the partitions'
  top edges; ``scripts/check_area_markers.py`` measured each marked
  polygon whole on the block's GDS at 0.1449 to 27.6 um2, against the
  rule's 0.144 um2, and fails with the minimum raised tenfold (7 of 8).
  Two earlier starts of ``make drc-extra-top`` on the working layout of
  this release were stopped unfinished (section 1).
- The density rules, since no metal fill is drawn.
- The stimulus gaps of release 1.2's new runs stay, since the bench is
  locked: ``COUNT_LOST`` never takes five events in one cycle, the
  partition's expected ``COUNT_INTAKE_OVERFLOW`` comes from
  ``COUNT_ORPHAN``, and the modulo checks of the older runs would be wrong
  near 0xFFFF.
- The power rise of the spares was measured against one layout without
  them, not separated from the layouts' other differences.
