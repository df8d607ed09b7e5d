.. ==========================================================================
.. release_2_0.rst
.. Release 2.0 run: both levels with spare cells
.. ==========================================================================

=================
Release 2.0 Run
=================

1 Run
=====

Release 2.0 is commit 578d981. Its RTL and bench are release 1.2's, which
hold the saturating loss and error counters, and both levels were laid
out afresh from them on release 1.2's floorplans, with spare-cell clusters
placed by the flow (floorplan section 9). The run was made from a fresh
clone of that commit with ``build/`` linked to an empty folder. ``make
signoff`` built both levels, ran the sign-off command at each with the
release bars, wrote the hand-off views and lists of spares, and ran every
own check. It started at 10:19:27 and took RELTIME.

A first start of the same run at 10:13:27 was stopped after 5 min 53 s,
during the partition's sign-off, when a command meant to stop a working
run elsewhere matched its sign-off process too. Its folder was emptied
and the run started again; nothing of the first start was kept.

The steps and their results are listed below. The times are read from the
files that each step wrote.

=================================  ===================================================  ================
Step                               Result                                               Ended after
=================================  ===================================================  ================
Partition layout and sign-off      SIGNOFF PASS hb_part: 30 passed                      PARTTIME
Block layout and sign-off          TOPVERDICT                                           TOPTIME
Hand-off                           HANDOFF                                              HANDOFFTIME
Own checks                         OWNCHECKS                                            RELTIME
=================================  ===================================================  ================

The verdicts as the command printed them:

::

   SIGNOFF PASS hb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   TOPLINE

``signoff/pending`` is empty. CI (``.ci/run``, which calls ``make ci``) was
run on commit 578d981 in a fresh clone with an empty ``HOME``, beside this
run: 8 steps passed and none failed, in 16 min 39 s, of which the
function checks of both levels took 851 s.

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

The sign-off command needed no entry for the spares. Its equivalence check
proved the final netlists equal to the synthesized ones, with the spare
flip-flops as registers of the candidate alone and the spare diodes let
off as cells that only load a net. ``make cell-kinds`` counts the spares
as a kind of their own, outside the placed-cell bound.

3 Pins Against Release 1.2
==========================

Outline, pins and pin order, macro positions, power grid and clock plan
are release 1.2's. The LEF abstracts of this run were compared with
release 1.2's hand-off abstracts, pin by pin (name, direction, use and
every port shape; the antenna figures follow the routing inside):

::

   $ python3 scripts/lef_pins.py RELEASE_1_2/hb_part.lef build/handoff/hb_part/hb_part.lef
   lef_pins.py: 488 and 488 pins, 582 shapes in the first, 0 differences
   TOPPINSLINE

The comparison was seen to fail on a copy of release 1.2's partition
abstract with its rectangles moved by 1 um (72 differences).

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
Static IR drop, worst rail (%)  0.0473       not run     0.0826       0.0772      not run     TOPIRPCT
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

OWNCHECKTEXT

6 Mutants and Coverage
======================

The results on the locked bench, from this run, are listed below.

==========================  =================  =================
Figure                      hb_part            hb_top
==========================  =================  =================
Lines covered               100% (381 of 381)  TOPLINES
Branches covered            100% (163 of 163)  TOPBRANCHES
Mutants caught, all         30 of 30           TOPMUTALL
Mutants caught, control     18 of 20           TOPMUTCTL
==========================  =================  =================

SURVIVORS

7 Not Checked or Open
=====================

- No metal-only ECO was tried on the spares; that is the next job
  (floorplan section 9.6, design review R50).
- DRCEXTRATEXT
- The density rules, since no metal fill is drawn.
- The stimulus gaps of release 1.2's new runs stay, since the bench is
  locked: ``COUNT_LOST`` never takes five events in one cycle, the
  partition's expected ``COUNT_INTAKE_OVERFLOW`` comes from
  ``COUNT_ORPHAN``, and the modulo checks of the older runs would be wrong
  near 0xFFFF.
- The power rise of the spares was measured against one layout without
  them, not separated from the layouts' other differences.
