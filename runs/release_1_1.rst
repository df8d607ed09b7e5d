.. ==========================================================================
.. release_1_1.rst
.. Release 1.1 run from a clean checkout
.. ==========================================================================

===================
Release 1.1 Run
===================

1 Run
=====

Release 1.1 is commit 5e6ca26, the design of release 1.0.1 with the
registers that load on an enable behind clock gates (power run records 01
and 02). The run was made from a fresh clone of that commit with
``build/`` linked to an empty folder. ``make signoff`` built both levels,
passed the partition with the release bars and stopped at the block's
verdict, SIGNOFF FAIL on the mutants check alone. ``make handoff
own-checks``, the rest of ``make signoff``, was then run in the same
clone. The run started at 18:41 and took 51 min 12 s.

The steps and their results are listed below. The times are read from
the files that each step wrote.

=================================  ================================================  ================
Step                               Result                                            Ended after
=================================  ================================================  ================
Partition build and sign-off       SIGNOFF PASS hb_part: 30 passed                   9 min 49 s
Block build and sign-off           SIGNOFF FAIL hb_top: 30 passed, failed: mutants   44 min 49 s
Hand-off                           22 files, 4 SDC read-backs within 1 ps            49 min 27 s
Own checks                         13 passed, 0 failed                               51 min 12 s
=================================  ================================================  ================

The block's mutants check ended as below. The release bars allow no open
item, so the row for it in ``signoff/pending`` does not apply to this run,
while runs without the release bars, CI among them, end SIGNOFF OPEN.

::

   FAIL  mutants      1 of 2 items passed, 1318 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
                equivalent, 1 set aside)
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL hb_top (not signed off): 30 passed; failed: mutants;
           not applicable: frozen, rebuilt, faults

2 Figures
=========

The main figures before (release 1.0.1, commit 690b1f5) and after are
listed below.

=========================================  ====================  ====================
Figure                                     Release 1.0.1         Release 1.1
=========================================  ====================  ====================
Partition power, ``edge_rate``             26.74 mW              12.91 mW (goal 22.0)
Block power, ``workload``                  140.02 mW             77.89 mW (goal 118.0)
Partition setup, func, slow                +0.435 ns             +0.306 ns
Block setup, func, slow                    +0.507 ns             +0.342 ns
Partition hold, fast                       +0.102 ns             +0.110 ns
Block hold, fast                           +0.119 ns             +0.129 ns
Partition setup, shift, slow               +24.435 ns            +24.343 ns
Block setup, shift, slow                   +7.063 ns             +7.346 ns
Flat setup, func                           +0.511 ns             +0.307 ns
Flat hold, func and shift                  +0.102 ns             +0.121 ns
Flat hold across the partition boundary    +0.182 ns             +0.151 ns
Static IR drop, partition and block        0.117%, 0.061%        0.047%, 0.077%
Coverage, partition                        100%, 100%            100%, 100%
Coverage, block                            99.5%, 99.1%          99.5%, 99.2%
Mutants caught, partition                  96.7%, 90.0%          96.7%, 85.0%
Mutants caught, block                      90.0%, 90.0%          83.3%, 80.0%
Cells after synthesis                      18,171 and 19,630     17,373 and 17,465
Placed cells                               24,926 and 32,485     24,707 and 30,459
Block registers' clock arrival, slow       2.037 ns (mean)       2.748 ns (mean)
=========================================  ====================  ====================

The power by level, unit and kind is in power run record 02, from a
sign-off of the same layouts (the release run's DEFs equal it byte for
byte). The partition's power fell by 13.83 mW, of which 10.32 mW in its
registers and 2.75 mW in its clock tree. The block's own cells fell by
6.81 mW, of which 4.96 mW in its registers (4.04 mW in the cluster
stage) and 1.88 mW in its clock tree. The insertion delay at the block's
registers rose by 0.71 ns at slow (mean 2.037 to 2.748 ns). Inside the
partition, where 3,887 of 4,347 registers now sit below a gate and its
buffers, the mean arrival rose from 1.437 to 1.769 ns. The top's tree is
balanced against the partitions' latency from their views, so it
followed: the partitions' clock pins moved from 0.659 to 0.897 ns and the
top's registers with them. The partitions' registers stay within
0.198 ns of the top's mean (bound 0.5 ns), and every setup and hold
figure above is met.

The view read-back gave, against the block's sign-off at light inputs,
-0.3 to +5.9 ps of setup and -6.5 to -0.8 ps of hold at slow, and the
partition's views lay within -7.6 to +13.2 ps of its extracted netlist at
the inputs and -2.2 to +1.6 ps at the outputs at every corner. The scan
flush passed all 20 chains (16 of 1,086 or 1,087, 3 of 1,694 or 1,695,
and 125 on ``pclk``), and its self-test failed on a tied-low clock gate.

3 Failed: Block Mutants
=======================

The block's benches caught 25 of the 30 mutants drawn over all modules,
one short of the bar, and 16 of the 20 in control logic. The draw comes
from each expression's text, so the rewritten registers drew new
mutants. Three survivors of release 1.0 remain (a clock gate's test enable
stuck at 0, shown instead by the scan flush's self-test, the calendar's
``entry_time`` and ``apb_pslverr`` without reset), with the reasons given
in the release 1.0 record. The new ones are listed below. The testbench
is locked for this change, so none is answered by a new test, and the
item stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Why no run shows it
   * - ``u_part2.u_pair.last_trailing`` bit 2 of channel 2 inverted
     - It moves the channel's last trailing time by 4 fine units, which
       only a rising edge that close to the trailing edge shows. The
       block's runs hold no such edge.
   * - ``u_output_buffer.second_word`` without reset
     - The word is written before it is read after every reset, so no
       output can differ. The proof that would replace it did not end at
       the block's size.
   * - The reset term of a partition port gate stuck at 1 (control)
     - The gate then opens every cycle and loads a word that nothing
       reads, which saves power only. Its proof did not end either.
   * - A cluster entry's gate enable stuck at 1 (control)
     - The entry is rewritten with the hit at the input in every cycle,
       which a cluster test shows only when a real neighbour of that entry
       arrives while another hit waits.
   * - ``u_cluster.in_ready`` with ``~compare_valid`` stuck at 0 and the
       APB read data outside an access (control)
     - Survivors of release 1.0, with its reasons.
   * - ``u_release.slot_time`` without reset, in the partition's run
     - Written before it is read. Its proof ended in one run of the same
       RTL and not in this one, and the partition still caught 29 of 30.

4 Extra Rule Decks
==================

``make drc-extra-top`` was started at 19:29 on the block layout of this
release, built in a working checkout of the same commit with the same
DEF. Two earlier starts on the same layout were stopped: the one at 17:13
when the machine's 47 GB of memory fell to 1 GB free with two such runs
and a sign-off at once, and the one at 18:35 to keep memory for the
release run. On release 1.0.1's layout the same decks took up to 10,443 s
(front end), and the latch-up deck was stopped by the command after 180
minutes. This run was stopped unfinished at 21:45, so its front-end and
latch-up decks did not end. The decks' state at 21:45 is listed below (markers,
and the deck's own run time where it has ended).

=======================  =========  ====================================
Deck                     Markers    State
=======================  =========  ====================================
Main, front end          0          ended after 544 s
Main, wells              0          ended after 925 s
Main, back end           0          ended after 493 s
extra1                   0          ended after 2,669 s
extra2                   0          ended after 875 s
extra3                   0          ended after 990 s
extra5                   3          ended after 571 s
extra0 (front end)                  not ended after 2 h 0 min
extra4 (latch-up)                   not ended after 2 h 0 min
=======================  =========  ====================================

The three markers of extra5 are minimum-area markers (two M4.d, one
M5.d) at y = 1,195.6 to 1,197.6 um, just inside the top edge of
``u_part2`` and ``u_part3``, on polygons that the command's cut of each
partition to its edge region splits. Measured whole on the block's GDS
(``make check-area-markers``), they are 9.289, 0.1449 and 30.427 um2,
against the rule's 0.144 um2:

::

   PASS  M4.d at (3752.775, 1195.595): 9.2890 um2 whole, minimum 0.1440
   PASS  M4.d at (2487.015, 1196.900): 0.1449 um2 whole, minimum 0.1440
   PASS  M5.d at (2507.720, 1195.640): 30.4270 um2 whole, minimum 0.1440

They are therefore no layout error, and the layout scripts are unchanged.
The release's own sign-off, whose main decks found nothing, does not run
the extra decks.

5 Not Checked
=============

The density rules were not run at either level. The partition's power is
judged at one edge a cycle, which barely reads the calibration table.
