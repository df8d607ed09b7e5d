.. ==========================================================================
.. release_1_0.rst
.. Release 1.0 run from a clean checkout
.. ==========================================================================

==========================
Release 1.0 Run
==========================

1 Run
=====

The run was made from a fresh clone of commit b937aa1 with ``build/``
linked to an empty folder, by ``make signoff``. It set up the kit, built
both levels from the RTL to GDS, wrote each level's sign-off parasitics and
views, ran ``signoff run signoff/hb_part.toml --release -j 8`` and then
``signoff run signoff/hb_top.toml --release -j 10``, wrote the hand-off
views with their SDC read-back, and ran every own check. It ended with exit
status 0 after 49 min 41 s. The block's layout was built by the same
commit's flow as the layout recorded in ``runs/signoff.csv`` and gave the
same DEF.

The verdicts are listed below.

=================================  ==========================================  ==========
Step                               Result                                      Time
=================================  ==========================================  ==========
Partition sign-off, ``--release``  SIGNOFF PASS hb_part: 30 passed              6 min
Block sign-off, ``--release``      SIGNOFF PASS hb_top: 31 passed               33 min
Hand-off                           22 files, 4 SDC read-backs within 1 ps       1 min
Own checks                         13 passed, 0 failed                          2 min
=================================  ==========================================  ==========

The block's run ended as below.

::

   PASS  drc          3 of 3 items passed, 1939 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hb_top: 31 passed; not applicable: frozen, rebuilt, faults

The own checks ended as below.

::

   check-floorplan-part         PASS     1 s
   check-floorplan-top          PASS     1 s
   check-floorplan-selftest     PASS     1 s
   check-scan-part              PASS     3 s
   check-scan-top               PASS     9 s
   check-scan-selftest          PASS    21 s
   check-four-state             PASS     1 s
   check-four-state-selftest    PASS     0 s
   check-flat-timing            PASS    29 s
   check-clocks                 PASS    17 s
   check-timing-selftest        PASS    13 s
   check-views                  PASS     2 s
   check-views-selftest         PASS     7 s
   13 passed, 0 failed

2 Figures
=========

The main figures of the run are listed below.

=========================================  ====================  ====================
Figure                                     hb_part               hb_top
=========================================  ====================  ====================
Die area (goal)                            1,450,482 um2         12,150,000 um2
                                           (at most 1,450,483)   (at most 12,150,000)
Setup slack, func, slow                    +0.435 ns             +0.507 ns
Hold slack, fast                           +0.102 ns             +0.119 ns
Setup slack, shift, slow                   +24.435 ns            +7.063 ns
Static IR drop, VDD and VSS                0.117%, 0.087%        0.061%, 0.059%
Power, workload                            26.74 mW              140.02 mW
Coverage, lines and branches               100%, 100%            99.5%, 99.1%
Mutants caught, all and control            96.7%, 90.0%          90.0%, 90.0%
Cells after synthesis                      18,171                19,630
Placed cells                               24,926                32,485
=========================================  ====================  ====================

Flat timing of the block with both netlists and sign-off's parasitics
(``make check-flat-timing``) gave +0.511 ns of setup and +0.102 ns of hold
in func mode, +7.063 ns and +0.102 ns in shift mode, and +0.182 ns of hold
across the partition boundary. The worst flat hold path is the partition's
own, into a pending-queue SRAM. The view read-back gave, at light inputs,
-441 to +9.1 ps of setup and -10.2 to -2.7 ps of hold at slow, +1.7 to
+7.8 and -8.6 to -1.8 ps at typical, -2.1 to +6.8 and -7.4 to +1.6 ps at
fast, against its bound of 10 ps (the -441 ps lies below sign-off, where
sign-off names an input only at some endpoints).

3 Survivors
===========

The block's mutants left the five survivors below. Each is answered by a
test where a port or the scan path can show it.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Answer
   * - Clock gate's test enable stuck at 0 (partition intake entry)
     - No port shows it in the RTL, where scan does not exist and the
       specification defines no port behaviour in shift mode. The scan
       path does: ``make check-scan-selftest`` ties that gate's test
       enable low in the partition netlist, and the flush fails on the two
       chains through the entry.
   * - Calendar ``entry_time`` never reset
     - It reloads from the pending time every cycle and is read only when
       ``entry_valid`` is set, which the reset clears. No output can
       differ.
   * - ``apb_pslverr`` never reset
     - Every cycle with ``apb_pready`` high rewrites it. It can differ only
       outside the end of a transfer, where the APB protocol and the
       specification leave it undefined.
   * - ``error_done || core_abort`` stuck at 1 (``apb_prdata``)
     - It sets ``apb_pslverr`` and clears ``apb_prdata`` only in cycles
       without a response, where neither is defined.
   * - Cluster stage's ``in_ready`` with ``~compare_valid`` stuck at 0
     - It delays the next merged hit by one cycle at a frame boundary, when
       the compare stage is empty. The link words of all eight bench runs
       are the same with it. The framer does not wait on ``hit_ready``
       (the output buffer drops hits instead), so a stalled link does not
       show it either, and the specification sets no cycle latency there.

The partition's three survivors (``last_trailing`` and ``memory_valid``
never reset, a stuck ``entry_valid`` in the release's slot choice) are
read only behind flags that the reset clears or feed only slot data past
the bucket's count, as its run record 06 gives.

4 Extra Rule Decks of the Block
===============================

``make drc-extra-top`` ran the block's DRC with the kit's extra rules on
the same layout (identical DEF; out folder ``build/so/top_drc_extra`` in the
working tree, ``-j 4``). It started at 12:50, prepared the layout until
13:02 and then ran the decks four at a time. The marker count and run time
of each deck are listed below, from its report and the times of its log.

=========  =======  ================  ==================
Deck       Markers  Ran                Time
=========  =======  ================  ==================
extra2     0        13:02 to 13:14    11 min 45 s
extra3     0        13:14 to 13:29    15 min 10 s
extra5     0        13:29 to 13:38    8 min 48 s
extra1     0        13:02 to 13:42    39 min 42 s
front      0        13:42 to 13:50    8 min 36 s
wells      0        13:38 to 13:52    14 min 28 s
back       0        13:50 to 13:58    7 min 28 s
extra0     none     from 13:02        not ended at 15:39
extra4     none     from 13:02        not ended at 15:39
=========  =======  ================  ==================

The decks extra0 and extra4, which in the earlier run were the front-end
and latch-up decks that never ended, had run for 2 h 37 min without a
report when the run was stopped unfinished. Every other
deck found nothing; the Metal3 area marker of the earlier block is gone.

The partition's extra rules were run in its whole sign-off run of commit
b59d3aa on the same partition layout (identical DEF), where the DRC passed
with every extra rule in 1,072 s.

5 Not Checked
=============

The density rules were not run at either level, since no metal fill is
drawn. The release runs leave out the kit's extra rule decks, as the
command does above 10,000 cells (section 4 gives the block's separate
run). Sign-off's LEF58_ENCLOSURE rules are partly skipped by its router
check, as its note says. The view read-back judges light inputs only, and
the view's error at the partition's ``cfg_rdata`` outputs (block run record
06) is not traced.
