.. ==========================================================================
.. release_1_0_1.rst
.. Release 1.0.1 run from a clean checkout
.. ==========================================================================

=====================
Release 1.0.1 Run
=====================

1 Run
=====

Release 1.0.1 is commit 690b1f5. The run was made from a fresh clone of
that commit with ``build/`` linked to an empty folder, by ``make
signoff``: both levels from the RTL to GDS, ``signoff run
signoff/hb_part.toml --release -j 8``, ``signoff run signoff/hb_top.toml
--release -j 10``, the hand-off with its SDC read-back, and every own
check with the partition's new view read-back among them. It started at
16:33 and ended with exit status 0 after 50 min 19 s. Its DEFs of both
levels are byte for byte those of release 1.0.

The steps and their results are listed below. The times are read from
the files that each step wrote.

=================================  ==========================================  ================
Step                               Result                                      Ended after
=================================  ==========================================  ================
Partition build and sign-off       SIGNOFF PASS hb_part: 30 passed             8 min 30 s
Block build and sign-off           SIGNOFF PASS hb_top: 31 passed              43 min 47 s
Hand-off                           22 files, 4 SDC read-backs within 1 ps      47 min 47 s
Own checks                         13 passed, 0 failed                         50 min 19 s
=================================  ==========================================  ================

The block's run ended as below.

::

   PASS  drc          3 of 3 items passed, 1959 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hb_top: 31 passed; not applicable: frozen, rebuilt, faults

The view read-back, now of both levels, ended as below.

::

   check_views.tcl: slow PASS 2022 slacks at light inputs within 10 ps of sign-off, 2 below it
   check_views.tcl: typ PASS 2021 slacks at light inputs within 10 ps of sign-off, 0 below it
   check_views.tcl: fast PASS 2023 slacks at light inputs within 10 ps of sign-off, 0 below it
   check_views_netlist.tcl: hb_part slow PASS 1932 figures within 15 ps of the netlist;
       view minus netlist at inputs (slack) -8.2 to 11.5 ps, at outputs (arrival) -1.9 to 1.5 ps
   check_views_netlist.tcl: hb_part typ PASS 1932 figures within 15 ps of the netlist;
       view minus netlist at inputs (slack) -5.3 to 10.8 ps, at outputs (arrival) -1.3 to 1.0 ps
   check_views_netlist.tcl: hb_part fast PASS 1932 figures within 15 ps of the netlist;
       view minus netlist at inputs (slack) -3.0 to 10.0 ps, at outputs (arrival) -0.8 to 0.8 ps

2 Figures
=========

The main figures of the run are listed below. They equal release 1.0's.

=========================================  ====================  ====================
Figure                                     hb_part               hb_top
=========================================  ====================  ====================
Setup slack, func, slow                    +0.435 ns             +0.507 ns
Hold slack, fast                           +0.102 ns             +0.119 ns
Setup slack, shift, slow                   +24.435 ns            +7.063 ns
Static IR drop                             0.117%                0.061%
Power, workload                            26.74 mW              140.02 mW
Coverage, lines and branches               100%, 100%            99.5%, 99.1%
Mutants caught, all and control            96.7%, 90.0%          90.0%, 90.0%
Cells after synthesis                      18,171                19,630
=========================================  ====================  ====================

Flat timing gave +0.511 ns of setup and +0.102 ns of hold, and +0.182 ns
of hold across the partition boundary.

3 Changes from Release 1.0
==========================

- The partition's timing views are checked against its extracted netlist
  at each corner, in ``make check-views`` with a self-test on a fast view
  of the slow corner (partition run record 08). The 0.21 ns that block
  run record 06 saw at ``cfg_rdata`` came from that comparison's method.
  The views themselves are unchanged.
- The block's view check keeps the derates on the view's instance, and
  the difference at ``scan_in[19]`` was traced to the check's rebuilding
  of sign-off's reference arrival (partition run record 08).
- The integration notes say that a view is timed with the chip's derates.
- The README and this record name each release by its commit. The
  repository carries no tags.

4 Extra Rule Decks
==================

``make drc-extra-top`` was started at 16:27 on the block layout of this
release (the same DEF, built in the working checkout), with four decks at
a time. The run ended at 19:39, after 3 h 14 min, with the drc check in
error: the command stopped the latch-up deck after 180 minutes, its
time-out of 60 minutes times the default patience of 3. Every other deck
ended, and none found a marker. The decks are listed below.

=======================  =========  ====================================
Deck                     Markers    State
=======================  =========  ====================================
Main, front end          0          ended
Main, wells              0          ended
Main, back end           0          ended
extra1                   0          ended after 2,614 s
extra2                   0          ended after 808 s
extra3                   0          ended after 957 s
extra5                   0          ended after 561 s
extra0 (front end)       0          ended after 10,443 s
extra4 (latch-up)                   stopped by the command after 180 min
=======================  =========  ====================================

The command sends each extra deck's log to ``/dev/null`` and the deck
prints its rules only when it ends, so the latch-up deck's log is empty
and the rule it stood on when it was stopped is not known. The front-end
deck's log, written at its end, lists its rules but not their times. The
extra-rule configuration now sets a patience of 5, so that a later run
gives each deck 300 minutes.

The command's block layout already leaves out the partitions' contents.
Its checked GDS holds no Activ, GatPoly, NWell or Metal1 shape inside any
partition's outline, and only Metal2 and Metal3 near the partitions'
edges and the TopMetal1 straps. The run above is therefore the split that
a block run with the partitions left out would be, and its time follows
the top's own area (4.29 million Activ shapes, filler cells included).
Each partition's own run passed every extra rule. Shapes within a rule's
reach of a partition edge and the merged layout as a whole are left
unchecked by these decks.

5 Not Checked
=============

The density rules were not run at either level, since no metal fill is
drawn. The block's view was compared with its extracted netlist only at
``scan_in[19]``.
