.. ==========================================================================
.. release_1_1_1.rst
.. Release 1.1.1 run from a clean checkout
.. ==========================================================================

=====================
Release 1.1.1 Run
=====================

1 Run
=====

Release 1.1.1 is commit b77bc7e: the RTL, constraints, layout scripts and
sign-off settings of release 1.1 (commit 5e6ca26), with tests added for
the surviving mutants that a test at the ports can reach (section 3) and
two statements added to the interface specification that those tests
check. The run was made from a fresh clone of that commit with
``build/`` linked to an empty folder: ``make signoff`` built both levels,
ran the sign-off command at each with the release bars (``signoff run
... --release``), wrote the hand-off views and ran every own check. It
started at 22:50 and took 47 min 15 s. Its DEFs equal release 1.1's byte
for byte.

The steps and their results are listed below. The times are read from
the files that each step wrote.

=================================  ================================================  ================
Step                               Result                                            Ended after
=================================  ================================================  ================
Partition build and sign-off       SIGNOFF PASS hb_part: 30 passed                   8 min 52 s
Block build and sign-off           SIGNOFF PASS hb_top: 31 passed                    41 min 42 s
Hand-off                           22 files, 4 SDC read-backs within 1 ps            45 min 23 s
Own checks                         13 passed, 0 failed                               47 min 15 s
=================================  ================================================  ================

The verdicts as the command printed them:

::

   SIGNOFF PASS hb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hb_top: 31 passed; not applicable: frozen, rebuilt, faults

``signoff/pending`` is empty. Before this run, the sign-off command's
function checks alone (``--only lock,design,bench,coverage,mutants,gatesim``)
were run on commit 77e4229, which holds the same RTL and benches: the
partition passed all six, and the block failed only on its pending row
for the mutants, which the command asked to remove ("nothing fails under
the pending row"). Commit b77bc7e removed it.

CI (``.ci/run``, which calls ``make ci``) was run on commit b77bc7e in a
fresh clone with an empty ``HOME``: 7 steps passed and none failed, in
18 min 9 s (the block's bench and mutants step 819 s).

2 Figures
=========

The main figures of release 1.1 and of this run are listed below. Every
layout figure is the same, as the layouts are the same.

=========================================  ====================  ====================
Figure                                     Release 1.1           Release 1.1.1
=========================================  ====================  ====================
Sign-off, partition                        SIGNOFF PASS (30)     SIGNOFF PASS (30)
Sign-off, block                            SIGNOFF FAIL          SIGNOFF PASS (31)
Partition power, ``edge_rate``             12.91 mW              12.914 mW (goal 22.0)
Block power, ``workload``                  77.89 mW              77.886 mW (goal 118.0)
Partition setup, func, slow                +0.306 ns             +0.306 ns
Block setup, func, slow                    +0.342 ns             +0.342 ns
Partition hold, fast                       +0.110 ns             +0.110 ns
Block hold, fast                           +0.129 ns             +0.129 ns
Flat setup, func, slow                     +0.307 ns             +0.307 ns
Flat hold, func and shift, fast            +0.121 ns             +0.121 ns
Flat hold across the partition boundary    +0.151 ns             +0.151 ns
Coverage, partition (lines, branches)      100%, 100%            100%, 100%
Coverage, block (lines, branches)          99.5%, 99.2%          99.5%, 99.2%
Mutants caught, partition (all, control)   96.7%, 85.0%          100%, 90.0%
Mutants caught, block (all, control)       83.3%, 80.0%          90.0%, 95.0%
Block registers' clock arrival, slow       2.748 ns (mean)       2.748 ns (mean)
Bench figures (hits, edges, latency)       984, 1000, 8          984, 1000, 8
=========================================  ====================  ====================

The power figures are the command's ``power_mw`` (12.914 and 77.886 mW);
release 1.1's record gives them rounded. They are unchanged because the
power runs' stimulus is unchanged: the partition's power comes from its
first run, ``edge_rate``, and the block's from ``workload``. The view
read-backs gave the same ranges as release 1.1 (block Liberty -0.3 to
+5.9 ps setup and -6.5 to -0.8 ps hold at slow; partition Liberty -7.6 to
+13.2 ps at the inputs and -2.2 to +1.6 ps at the outputs at slow), and
the scan flush passed all 20 chains.

3 Testbench Changes
===================

The testbench of release 1.1 was locked. For this release it was opened
for added tests only: every existing run keeps its stimulus, its order of
events and its checks, the draw is unchanged (no seed, no kept module, no
new coverage exclusion), and power is judged on the same runs, the
partition's first run ``edge_rate`` and the block's ``workload``. The
changes against release 1.1 (commit 5e6ca26), by run:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Change
   * - Every block run
     - Added check that observes only: in every ``pclk`` cycle other than
       the one that ends a transfer, ``apb_prdata`` and ``apb_pslverr``
       must equal their values at the last transfer's end, or 0 after an
       APB reset (interface specification 2.4, which now states this).
   * - ``top:apb_reset``
     - Directed phase after the run's own checks: a read of ``ID``, an
       APB reset, a read of an unmapped address (error response), an APB
       reset, and a read of ``SCRATCH``. The check above then sees both
       outputs at 0 after each reset.
   * - ``top:trailing`` (new)
     - Calibration tables on all four partitions give codes 0 to 3 the
       fine times 0x000, 0x001, 0xFFE and 0xFFF. On each of the 64
       channels, eight cases 200 ticks apart: a pulse sets the last
       trailing time T' with a fine part of all ones or all zeros, then a
       rising edge at L = T' (stale, counted as an orphan), at T' plus one
       fine unit (kept, pileup), at T' plus 4 ticks less one fine unit
       (pileup) or at T' plus 4 ticks (no pileup). Checked against the
       model: every hit, its width and flags, and the counters; the
       model's own counts (32 orphans, 64 pileups, 224 hits a partition)
       are checked too.
   * - ``top:cluster_ring`` (new)
     - 31 laps of the 4,096-tick stamps. In each, 31 hits in two ticks
       (four a tick in each partition) 96 ticks before the lap's end fill
       the cluster history, and a lone hit of channel 1 at coarse count 0
       follows, which must not be flagged. Each lap adds 32 hits, so the
       first hit of each burst takes the next of the ring's 31 positions.
       All flags are checked against the model. The run gets a watchdog
       of 1.5 ms; every other run keeps 1 ms.
   * - ``top:boundary`` (new)
     - At each of 18 frame boundaries the new frame's first hit X and a
       hit Y one to six ticks later, with no hit, one or two ticks before
       the boundary. With ``hit_ready`` high, each hit must leave in the
       cycle that the pipeline rule of interface specification 4.7 (now
       stated) gives: a fixed latency from its leading tick, taken from
       a lone hit mid-frame, or the cycle after the previous link word
       when that is later. Two more boundaries with the link stalled
       across them check order and loss only.
   * - ``part:stale_idle`` (new)
     - On each of the 16 channels a pulse and then a rising edge stamped
       at its trailing time, presented 3 cycles late, which is stale and
       the channel's last edge; then 300 idle cycles, with the bench's
       usual random ``edge_data`` while ``edge_valid`` is low. The
       counters must show 16 orphans and 16 hits, as the model does.

The block bench now has 11 runs and the partition bench 9. In this
release run's bench check their simulations took 20.3 s and 1.3 s of
wall time in all (``top:cluster_ring`` 7.3 s, ``top:boundary`` 2.6 s,
``top:trailing`` 0.3 s, ``part:stale_idle`` 0.01 s), within the
command's 40 s.

4 Mutants
=========

The draw is the same as release 1.1's: the RTL is unchanged and the draw
comes from its text. Caught before (release 1.1's run) and after (this
release run):

=======================  ====================  ====================
Level and draw           Release 1.1           Release 1.1.1
=======================  ====================  ====================
Block, all (bar 26)      25 of 30 (83.3%)      27 of 30 (90.0%)
Block, control (bar 14)  16 of 20 (80.0%)      19 of 20 (95.0%)
Partition, all           29 of 30 (96.7%)      30 of 30 (100%)
Partition, control       17 of 20 (85.0%)      18 of 20 (90.0%)
=======================  ====================  ====================

Each new test was run with its mutant switched on, by the mutant's own
command line from the mutants folder of the sign-off command's function
run on commit 77e4229 (the same benches and RTL as this release; the
folder is ``build/so/func_top`` or ``build/so/func_part`` of the working
checkout). Each line below is that command, run from the project's root
and shortened where marked, and the first lines of its failure.

Block mutant 0, ``u_part2.u_pair.last_trailing[50]`` inverted (bit 2 of
channel 2's trailing time), caught by ``top:trailing``:

::

   prlimit --fsize=50000000 --core=0 --stack=1000000000
     .../func_top/mutants/bench0/test=trailing.sh +verilator+seed+1
     +verilator+rand+reset+1 +test=trailing +period_ns=9.6 +signoff_mutant=0
   ERROR 68587.2 ns: frame 0: unexpected hit ch 34 lead 845.4094 width 0x500 pileup 0 clustered 0
   ERROR 68587.2 ns: frame 0: unexpected hit ch 34 lead 1445.0 width 0x600 pileup 1 clustered 0
   BENCH FAIL: 13 errors in trailing

Block mutant 8, ``apb_pslverr`` never reset. The check of every run sees
it at power-up, where the mutant keeps its random start; the directed
phase of ``top:apb_reset`` sees it after an error response and an APB
reset (the same command with ``+test=apb_reset``):

::

   ... test=trailing.sh ... +test=trailing +period_ns=9.6 +signoff_mutant=8
   ERROR    23.7 ns: outside the end of a transfer, apb_prdata 0x0 and apb_pslverr 1 changed from 0x0 and 0
   BENCH FAIL: 1 errors in trailing
   ... test=apb_reset.sh ... +test=apb_reset +period_ns=9.6 +signoff_mutant=8
   ERROR    23.7 ns: outside the end of a transfer, apb_prdata 0x0 and apb_pslverr 1 changed from 0x0 and 0
   ERROR 95943.7 ns: outside the end of a transfer, apb_prdata 0x0 and apb_pslverr 1 changed from 0x0 and 0

Block mutant 92, ``~compare_valid`` stuck at 0 in ``u_cluster.in_ready``,
caught by ``top:boundary``:

::

   ... test=boundary.sh ... +test=boundary +period_ns=9.6 +signoff_mutant=92
   ERROR 428424.7 ns: hit of channel 25, lead tick 2049: sent in cycle 2239, expected 2238 (latency 187, previous word 2237)
   ERROR 428424.7 ns: hit of channel 26, lead tick 4098: sent in cycle 4287, expected 4286 (latency 187, previous word 4285)
   BENCH FAIL: 8 errors in boundary

The cycles in these lines are the bench's clock count from time zero, so
the latency of 187 includes the cycles before the first ``frame_sync``;
the check compares each hit with the rule in the same count.

Block mutant 104, ``error_done || core_abort`` stuck at 1 in the logic of
``apb_prdata``, caught by the check of every run:

::

   ... test=trailing.sh ... +test=trailing +period_ns=9.6 +signoff_mutant=104
   ERROR   463.7 ns: outside the end of a transfer, apb_prdata 0x0 and apb_pslverr 0 changed from 0x1 and 0
   ERROR   823.7 ns: outside the end of a transfer, apb_prdata 0x0 and apb_pslverr 0 changed from 0xffffffff and 0
   BENCH FAIL: 144 errors in trailing

Block mutant 110, ``insert`` stuck at 1 in the gate enable of cluster
history entry 21, caught by ``top:cluster_ring`` in the lap whose burst
starts at that entry:

::

   ... test=cluster_ring.sh ... +test=cluster_ring +period_ns=9.6 +signoff_mutant=110
   ERROR 866884.8 ns: frame 44: cluster flag 1 on a planned case: ch 1 lead 0.0 width 0x500 pileup 0 clustered 1
   ERROR 886536.0 ns: frame 44: cluster flag 1, expected 0: ch 1 lead 0.0 width 0x500 pileup 0 clustered 1
   BENCH FAIL: 2 errors in cluster_ring

Partition mutant 99, ``pair_valid`` stuck at 1 in ``stale_new``, caught
by ``part:stale_idle``:

::

   ... func_part/mutants/bench0/test=stale_idle.sh +verilator+seed+1
     +verilator+rand+reset+1 +test=stale_idle +period_ns=9.6 +signoff_mutant=99
   ERROR cycle 559 port 553: read COUNT_ORPHAN at 0x004: 0x000001ef, expected 0x00000010
   BENCH FAIL (1 errors)

The survivors that remain, with the reason no test at the ports reaches
them. The command tries a proof on each survivor (a miter from a start of
zeros, with instances cut out) and replaces the mutant when the proof
shows no output can differ. For the four block survivors the proof did
not end: each was stopped at the command's 20-second limit with an empty
log (``mutants/proofs/proofN.log`` of the release run). For the partition
the proofs ended as the table says. None of these is proved equivalent.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Why no test at the ports reaches it
   * - Block 3: a clock gate's test enable stuck at 0 (intake entry 2 of
       channel 8, partition 0)
     - It acts only while ``scan_en`` is high. The benches hold
       ``scan_en`` low, as the command's gate simulation does, and the
       RTL has no scan chains; the scan flush's self-test shows a gate
       so tied (release 1.0 record). Proof did not end.
   * - Block 4: ``u_part3.u_calendar.entry_time`` without reset
     - The register loads ``pending_time`` at every clock edge, and
       ``pending_time`` is reset. The partition's reset lasts at least two
       clock edges behind the top's synchronizer, so the word is 0 before
       the reset ends. Proof did not end.
   * - Block 11: ``u_output_buffer.second_word`` without reset
     - The word is written before it is read after every reset. Proof did
       not end.
   * - Block 93 (control): the reset term of partition 3's port gate of
       channel 8 stuck at 1
     - The gate then opens at every edge and loads the port word whether
       valid or not. The word is read only while its channel requests,
       when it holds the valid word in either case, or as the idle grant,
       which is always channel 0's. Proof did not end.
   * - Partition 91 (control): ``entry_valid`` stuck at 1 in the choice of
       ``next_slot``
     - The proof ended and found a difference: in a cycle without an
       entry, the slot beyond the count takes the idle read word, so
       ``sort_data`` changes while ``sort_valid`` is low. The sorted
       stream defines ``sort_data`` only while ``sort_valid`` is high
       (interface specification 7.3 with 2.3), and the top takes it only
       then. Within the valid data no difference arises: a bucket's
       entries are read in consecutive cycles once it is taken and its
       last entry closes the slots, so no slot is open in a cycle without
       an entry.
   * - Partition 103 (control): ``u_pair.memory_valid`` without reset
     - It loads ``grant_valid``, which the reset holds at 0, at every
       clock edge, and every register that reads it is held in reset
       until then. The proof stopped at its conflict limit, undecided.

5 Extra Rule Decks
==================

The release bar leaves the kit's extra rules out at both levels (over
10,000 cells). They were run outside sign-off on the same layouts, in a
working checkout whose DEFs and GDS equal this run's (the GDS files differ
only in their date records): ``make drc-extra-top`` started at 22:07, with
patience 5 (300 minutes a deck), and ``make drc-extra-part`` at 23:43.
Beside the block's run there was mostly one other heavy job at a time; it
had two from 22:30 to 22:47 (the function checks of both levels, ``-j 4``
each) and from 23:42 to 23:57 (a first CI attempt and the partition's
extra DRC). Free memory, where it was read during the run, never fell
below 12 GB of 47 GB. Their state at 03:30 is
listed below (markers, and the deck's own run time where it has ended).
The deck names follow the command's files; the rules of ``extra1`` to
``extra4`` are the kit's latch-up rules (LU.a, LU.d, LU.d1, and LU.c with
LU.c1), ``extra0`` holds the front-end rules and ``extra5`` the metal
rules.

=======================  =========  ====================================
Deck                     Markers    State
=======================  =========  ====================================
Block, main front end    0          ended after 499 s
Block, main wells        0          ended after 841 s
Block, main back end     0          ended after 391 s
Block, extra1 (LU.a)     0          ended after 2,510 s
Block, extra2 (LU.d)     0          ended after 879 s
Block, extra3 (LU.d1)    0          ended after 867 s
Block, extra5            3          ended after 491 s
Block, extra0            0          ended after 11,030 s
Block, extra4 (LU.c)                not ended after 5 h 7 min, running
Partition, all 9 decks   0          ended; the run took 827 s
=======================  =========  ====================================

The partition's decks ended after 149, 78 and 156 s (main), 645 s
(``extra0``), 163, 380, 350 and 332 s (``extra1`` to ``extra4``) and 203 s
(``extra5``), with no marker; its latch-up deck ``extra4`` ended there in
332 s.

The partition's whole sign-off run without the release bars (``signoff
run signoff/hb_part.toml``, as ``make signoff-part SIGNOFF_FLAGS=`` runs
it), started at 00:20 on the same layout, keeps every extra rule. It ran
862 KLayout rules in its DRC (590 with the release bar) and ended
``SIGNOFF PASS hb_part: 30 passed`` after 16 min 23 s.

The three markers of the block's ``extra5`` are the minimum-area markers
of release 1.1 (two M4.d, one M5.d) at y = 1,195.6 to 1,197.6 um, just
inside the top edge of ``u_part2`` and ``u_part3``, on polygons that the
command's cut of each partition to its edge region splits. This is a
fault of the command's cut. ``make check-area-markers``, the own check
that stands in for them, measures each marked polygon whole on the
block's GDS:

::

   PASS  M4.d at (3752.775, 1195.595): 9.2890 um2 whole, minimum 0.1440
   PASS  M4.d at (2487.015, 1196.900): 0.1449 um2 whole, minimum 0.1440
   PASS  M5.d at (2507.720, 1195.640): 30.4270 um2 whole, minimum 0.1440

Its self-test (``make check-area-markers-selftest``, the minimum raised
tenfold) failed the markers as it should. No layout change follows.

The block's latch-up deck ``extra4`` (LU.c and LU.c1) on its three
attempts: on release 1.0.1's layout the command stopped it at its
180-minute time-out (patience 3); on release 1.1's layout the run was
stopped unfinished after 2 h 0 min; on this layout (patience 5, 300
minutes) it was stopped unfinished after 5 h 7 min, past the 300 minutes
that the configuration sets, which the command had not yet enforced. Its
outcome is not known.

6 Not Checked or Open
=====================

- The block's latch-up deck ``extra4`` (LU.c, LU.c1) has not ended on any
  block layout (section 5), so those rules are not checked at the block.
  The partition's run of the same deck passed.
- The density rules were not run at either level, since no metal fill is
  drawn.
- The partition's power is judged at one edge a cycle (``edge_rate``),
  which barely reads the calibration table.
- The mutants listed in section 4 survive; none is proved equivalent.
- No locked limit was found to misstate the requirements.
