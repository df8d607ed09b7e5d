.. ==========================================================================
.. release_1_2.rst
.. Release 1.2 run: the ECO of both levels
.. ==========================================================================

=================
Release 1.2 Run
=================

1 Run
=====

Release 1.2 is commit 1b1403f. It makes the loss and error counters
saturate at 0xFFFF as a functional ECO on release 1.1.1's routed
databases of both levels (``doc/eco.rst``). The frozen RTL, bench,
constraints, design files and layout scripts are those of release 1.1.1;
the RTL and bench patches, the ECO scripts and the ECO's sign-off
configurations are in ``eco/`` and ``signoff/``. The run was made from a
fresh clone of that commit with ``build/`` linked to an empty folder.
``make signoff`` rebuilt and signed off the frozen levels, made the ECO of
the partition and then of the block, signed off both ECO levels, compared
the frozen tables, wrote the ECO levels' hand-off views and ran every own
check on them. It started at 07:17 and took 100 min 4 s.

The steps and their results are listed below. The times are read from the
files that each step wrote.

=================================  ===================================================  ================
Step                               Result                                               Ended after
=================================  ===================================================  ================
Frozen partition and sign-off      SIGNOFF PASS hb_part: 30 passed                      10 min 59 s
Frozen block and sign-off          SIGNOFF PASS hb_top: 31 passed                       47 min 39 s
Partition ECO and sign-off         SIGNOFF PASS hb_part_eco: 31 passed                  59 min 56 s
Block ECO and sign-off             SIGNOFF PASS hb_top_eco: 32 passed                   90 min 52 s
Frozen tables, ECO hand-off        Tables equal; 22 files, 4 SDC read-backs within 1 ps  94 min 46 s
Own checks on the ECO levels       13 passed, 0 failed                                  100 min 4 s
=================================  ===================================================  ================

The verdicts as the command printed them:

::

   SIGNOFF PASS hb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hb_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS hb_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hb_top_eco: 32 passed; not applicable: rebuilt, faults

The frozen levels' DEFs equal those of release 1.1.1's release run byte for
byte: the ECO checks them against ``eco/frozen.sha256`` before its edit
(``build/hb_part/final.def: OK``, ``build/hb_top/final.def: OK``), and
the partition abstract of the ECO differs from the frozen one only in its
antenna figures (``abstract.checked``). ``signoff/pending`` is empty.

CI (``.ci/run``, which calls ``make ci``) was run on commit 1b1403f in a
fresh clone with an empty ``HOME``, beside this run: 6 steps passed and
none failed, in 17 min 33 s. Its first step runs the lock, design, bench,
coverage and mutant checks of both ECO configurations side by side
(905 s); the frozen configurations' function checks are left to the
release run, since the lock holds their RTL and bench unchanged.

2 The ECO
=========

The patched RTL was synthesized as the frozen RTL is, and the fan-in
cones of the changed registers were copied into the frozen routed
databases, repaired with every frozen cell and net held, placed on fill
and swept sites, and routed (``doc/eco.rst``, sections 3 to 5). The
figures of the edit and of the frozen check are listed below.

========================================  =======  ======  ================
Figure                                    hb_part  hb_top  Goal
========================================  =======  ======  ================
Changed registers                         112      48      --
Cells in the old cones (routed)           295      157     --
Cells in the new cones (patched netlist)  410      177     --
Cells added (frozen check)                410      177     at most 410, 177
Cells removed (frozen check)              292      111     at most 295, 157
Cells resized (frozen check)              0        0       0
Cells moved (frozen check)                0        0       0
Fill cells displaced                      374      464     not judged
Nets touched by the edit                  547      281     --
Nets rerouted (frozen check)              942      440     not bounded
Router violations after routing           0        0       --
========================================  =======  ======  ================

The goals bound the frozen check's figures from the patch's own
synthesized difference. The new cones of the patched netlist hold 410
cells at the partition and 177 at the block (``cones.py``), so at most
that many cells are added. At the partition repair changed nothing. At
the block it resized three new cells, rebuilt one new cone and buffered
two new nets, which left 174 cone cells and 3 repair cells, 177 in all. The
old cones of the frozen databases hold 295 and 157 cells, so at most that
many are removed; a cell of an old cone that also serves other logic
stays. No start cell may be resized or moved. The frozen check does not
count fill cells: the new cells displaced 374 at the partition and 464 at the block fill cells, which the
routing step's fill replaced with new ones. The routed nets counted by
the check include the new nets and the touched nets, and 395 at the partition and 159 at the block nets that
the detailed router moved to make way, clock nets among them, which the
frozen check does not judge (design review R40).

3 Figures Against Release 1.1.1
===============================

The main figures of release 1.1.1 and of this run's ECO levels are listed
below.

==============================  =============  ===========  ============  ==========
Figure                          hb_part 1.1.1  hb_part 1.2  hb_top 1.1.1  hb_top 1.2
==============================  =============  ===========  ============  ==========
Setup slack, slow corner (ns)   +0.306         +0.306       +0.342        +0.342
Hold slack, fast corner (ns)    +0.110         +0.110       +0.129        +0.129
Power (mW)                      12.914         12.917       77.886        77.903
Static IR drop, worst rail (%)  0.0474         0.0473       0.0772        0.0772
Synthesized cells               17,373         17,516       17,465        17,420
Placed cells                    24,707         24,825       30,459        30,525
Standard-cell area (um2)        471,104        471,443      563,170       563,627
Wire length (um)                1,441,352      1,455,704        3,262,175     3,268,067
DRC markers (release bars)      0              0            0             0
==============================  =============  ===========  ============  ==========

The worst setup and hold paths of both ECO levels are the frozen
release's own paths, so the new cones are not critical. The partition's
power rose by 3 uW and the block's, which counts the four partitions at
their own runs, by 17 uW. Flat timing across the
hierarchy on the ECO levels (``make check-flat-timing``) gives setup
+0.307 ns and hold +0.121 ns, +0.151 ns across the partition boundary,
as release 1.1.1 did, and the mean ``core_clk`` insertion delay at the
block's registers stays 2.748 ns at slow and 1.197 ns at fast (``make
check-clocks``).

4 New Runs on the Frozen RTL
============================

Each bench has one new run, ``saturate``. At the partition it drives every
saturating counter to 0xFFFF and past it (``COUNT_INTAKE_OVERFLOW`` by
about fifteen dropped edges a cycle, the others by one event a cycle or
less), reads each counter just below the limit and at it over the
configuration port, and makes ``COUNT_PILEUP`` and ``COUNT_HITS`` wrap. At
the block it drives ``COUNT_SYNC_ERROR`` (``frame_sync`` held high),
``COUNT_OBUF_DROPPED`` (link stalled under traffic) and ``COUNT_LOST``
(four partition losses in one cycle across 0xFFFF) through the address map,
and makes ``COUNT_HITS_SENT`` wrap. Every read checks every counter of the
level against the model.

``make eco-new-runs-on-frozen`` runs the patched bench against the frozen
RTL through the sign-off command's bench check, and passes only if
``saturate`` fails and every other run passes at both levels. On commit
1b1403f, whose bench is this release's, it passed in 1 min 50 s. The failures as the command reported them
(``build/eco/on_frozen/LEVEL/run/bench/run.test=saturate.log``):

::

   hb_part: FAIL  bench        12 of 13 items passed
     fail run/test=saturate: BENCH FAIL (50 errors)
     ERROR cycle 6891 port 6885: read COUNT_INTAKE_OVERFLOW after a flood at 0x002: 0x00000005, expected 0x0000ffff
   hb_top:  FAIL  bench        15 of 16 items passed
     fail run/test=saturate: BENCH FAIL: 7 errors in saturate
     ERROR 1351384.7 ns: register 0x0050: read 0x10, expected 0xffff
     ERROR 1468744.7 ns: register 0x0064: read 0x1, expected 0xffff
     ERROR 1527984.7 ns: register 0x0058: read 0x7c, expected 0xffff

The partition's first failures per counter show each saturating counter
wrapped at the frozen RTL: ``COUNT_INTAKE_OVERFLOW`` read 0x0005 where
0xFFF9 and a burst of twelve in one cycle give 0xFFFF, and ``COUNT_ORPHAN``,
``COUNT_OVER_WIDTH``, ``COUNT_QUEUE_FULL``, ``COUNT_LATE`` and
``COUNT_AHEAD`` read 0x001A, ``COUNT_BUCKET_FULL`` 0x0018. At the block,
``COUNT_SYNC_ERROR`` (0x0050) read 0x10, ``COUNT_LOST`` (0x0064) read 0x1
where 0xFFFD and four losses in one cycle give 0xFFFF, and
``COUNT_OBUF_DROPPED`` (0x0058) read 0x7C.

The target's own check was seen to fail on a bad input: the same two
tests applied to the bench check of the patched partition, where
``saturate`` passes (``PASS  bench  13 of 13 items passed``), reject it.

5 Mutants and Coverage
======================

The patched RTL changes the command's draw of mutants. The results on
the patched RTL and bench, from this run, are listed below.

==========================  =================  =================
Figure                      hb_part ECO        hb_top ECO
==========================  =================  =================
Lines covered               100% (381 of 381)  99.8% (834 of 836)
Branches covered            100% (163 of 163)  99.2% (366 of 369)
Mutants caught, all         30 of 30           27 of 30
Mutants caught, control     18 of 20           19 of 20
Bench time, all runs        18.4 s (10 runs)   26.8 s (12 runs)
==========================  =================  =================

No drawn mutant of the saturation logic survived. The partition's
mutant 104 (a bit of the 0xFFFF constant inverted) is caught by
``saturate``. Before the last bench change, the block's mutant 110
(``u_part0.u_release.bucket_done`` inverted) survived: a partition's
release time then lags its last hit of a bucket by one cycle, which only
hits of two partitions on one tick show at the ports. A phase at the end
of ``top:boundary`` puts such pairs in frame 21 and times the second hit
of each against the pipeline rule (design review R45). With the mutant
switched on, by its own command line from the mutant folder, the run
fails:

::

   prlimit --fsize=50000000 --core=0 --stack=1000000000 .../bench
     +verilator+seed+1 +test=boundary +period_ns=9.6 +signoff_mutant=110
   ERROR 448104.7 ns: hit of channel 18, lead tick 43308: sent in cycle 43497, expected 43496 (latency 187, previous word 43495)
   ERROR 448104.7 ns: hit of channel 36, lead tick 43408: sent in cycle 43597, expected 43596 (latency 187, previous word 43595)
   ERROR 448104.7 ns: hit of channel 54, lead tick 43508: sent in cycle 43697, expected 43696 (latency 187, previous word 43695)
   BENCH FAIL: 3 errors in boundary

The survivors left are those of release 1.1.1, with their reasons
(section 7).

6 Review
========

The ECO plan, its scripts and configurations were reviewed by an engineer
who had no part in them (design review, section 6). The review was held
after the first trial ECO runs of development and before this run. It
found five major faults: the block's new cones missed setup by 0.898 ns,
the bench patch was still empty, the ECO was not tied to the signed-off
layouts, the ECO levels had no sign-off record rows, and the new counting
rested on random runs in the RTL check. Each was fixed before this run
(rows R35 to R39), as were the minor findings (R40 to R44).

7 Failed or Not Checked
=======================

What failed or was not checked is listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - State
   * - First release run of release 1.2's candidate (commit 6bc3402)
     - Failed the block ECO's sign-off on two items, with every other
       check of all four configurations passing: the goal on cells added
       (177 against 173, a bound taken from the block's cones before the
       partition ECO's views were final) and the power record (77.903 mW
       against 26.234, a row recorded while the partition ECO's report was
       not of that layout, so that the partitions counted nothing). Commit
       1b1403f bounds the goal by the cones of the synthesis that the ECO
       uses and records the row with the partition ECO signed off first.
       That run's hand-off and own checks, run afterwards in its clone,
       passed (13 of 13). A second run, on commit 37ba55d with the
       ``boundary`` phase of section 5, was stopped during the frozen
       block's sign-off once the first run's failures were known, since it
       held the same two faults.
   * - The kit's extra rule decks on the block ECO
     - Not run. The release bars leave them out above 10,000 cells, and on
       the frozen block the latch-up deck never ended. On the partition
       ECO, whose DEF equals this run's, the DRC with all 862 rules found
       no marker in 892 s.
   * - Density rules
     - Not run at either level, since no metal fill is drawn.
   * - Wires moved by the router
     - The frozen check judges cells, places, pins and the clock tree's
       cells and sinks, not wires. Besides the touched nets, the detailed
       router moved 395 nets at the partition and 159 at the block to make
       way, clock nets among them; sign-off timed and checked the result.
   * - Undecided points of the RTL check
     - The partition's RTL check leaves the bits of the overflow counter
       undecided and rests them on random runs (a note of the command).
       The ``saturate`` runs, also in the gate-level runs, drive them
       across 0xFFFF.
   * - Stimulus gaps of the new runs
     - ``COUNT_LOST`` never takes five events in one cycle; the partition's
       expected overflow count is taken from ``COUNT_ORPHAN``; some checks
       of existing runs use modulo sums that would be wrong near 0xFFFF,
       which no existing run reaches.
   * - Surviving mutants
     - The partition's 91 (slot choice, which changes ``sort_data``
       only while ``sort_valid`` is low) and 103 (``memory_valid``
       without reset), and the block's 3 (a clock gate's test enable,
       which acts only with ``scan_en``), 4 (``entry_time`` without
       reset), 11 (``second_word`` without reset) and 93 (a port gate
       that opens every cycle for a word nobody reads), with the reasons
       of the release 1.1.1 record. None is proved equivalent.
   * - Review before the first ECO run
     - The review was held after the first trial ECO runs of development,
       not before them, and before this run.
