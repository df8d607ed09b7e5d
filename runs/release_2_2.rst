.. ==========================================================================
.. release_2_2.rst
.. Release 2.2 run: late-edge pairing mended and laid out
.. ==========================================================================

=================
Release 2.2 Run
=================

1 Run
=====

Release 2.2 is commit ca2eae0. It mends the pairing of edges delivered
long after their coarse counts, adds a test of it to the partition's
bench, and lays both levels out afresh from the mended RTL on release
2.1's outlines, pins, power grid, clock plan and spare-cell plan. No ECO
was made. The run was made from a fresh clone of that commit with
``build/`` linked to an empty folder. ``make signoff`` started at 09:13:25
and took 83 min 18 s, beside CI, ``make load-loss`` and a rebuild of
release 2.1's views on the same machine.

The steps and their results are listed below.

=================================  ===================================================
Step                               Result
=================================  ===================================================
Partition layout and sign-off      SIGNOFF PASS hb_part: 30 passed
Block layout and sign-off          SIGNOFF PASS hb_top: 31 passed
Hand-off                           24 files; 4 SDC read-backs within 1 ps
Own checks                         16 of 17 passed; ``cell-kinds`` FAIL
=================================  ===================================================

The verdicts and the failed own check as printed:

::

   SIGNOFF PASS hb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hb_top: 31 passed; not applicable: frozen, rebuilt, faults
   cell-kinds: hb_part FAIL 26875 placed cells, more than 26829

The block's cell count was then taken in the same build (``make
build/size/hb_top_kinds.txt``): 31,383 placed cells, bound 32,485, PASS.
CI passed on ca2eae0, 8 of 8 steps in 21 min 42 s, from a fresh clone with
an empty HOME.

2 Defect and Test
=================

An edge queued when its coarse count was already 32 steps of 64 ticks or
more behind port time (about 1,985 ticks late) did not age its queue
until the 6-bit step difference came round again, about 4,096 ticks
later. The head then lay more than a lap from new edges, was misjudged,
and later appends renewed the queue. The same cause stood in the trailing
time of a hit made with an edge delivered over 2,048 ticks late. The
partition run ``long_idle`` gained three phases (stray edges 1,700 to
4,040 ticks late of either polarity, a lone falling edge soon after a
2,100-tick-late rising edge, and hits whose trailing edge is 2,200 ticks
old). Each part of the mend was taken out in turn, with these results.

=========================================================  ======================
RTL                                                        ``long_idle``
=========================================================  ======================
Release 2.1                                                FAIL, 530 errors
Mended, sweep without its upper bound alone                FAIL, 189 errors
Mended, append age judged in 6-bit steps                   FAIL, 24 errors
Mended, without the trailing-time changes                  FAIL, 163 errors
Mended, with only the sweep's trailing-time change         FAIL, 19 errors
Mended                                                     PASS
=========================================================  ======================

The partition run ``calendar`` (7 errors on release 2.1's RTL) and the
block run ``cluster`` (21 errors) presented edges with coarse counts above
port time and expected hits lost as ahead. The interface never presents an
edge before its coarse count, so both now expect the edge to be taken as
a lap late and removed as an orphan.

3 Layouts
=========

The partition's first layout of the mended RTL passed every sign-off
check but the record (setup +0.223 ns, hold +0.080 ns). The block needed
two changes to its last repairs, found on ``make record`` runs in the
working checkout.

==================================  ==========  ==========  ===============================================
Layout                              Setup (ns)  Hold (ns)   Outcome
==================================  ==========  ==========  ===============================================
``hb_top`` 17, views of the          not kept    -0.058      FAIL hold: 4 endpoints, output buffer's low
mended partition                                            SRAM ``B_ADDR``
``hb_top`` 18, last hold repair      -0.413      not kept    FAIL setup: ``operation_address[5]`` to
                                                            ``u_part3/cfg_addr[5]``, +1.39 ns on the
                                                            flow's estimate
``hb_top`` 19, Metal5 read at        +1.054      +0.132      PASS (record); equals the release run's figures
sign-off's capacitance
==================================  ==========  ==========  ===============================================

The setup path crossed the band on Metal5 through ``sg13g2_inv_1`` and
``sg13g2_buf_1`` cells. A least-squares fit of sign-off's extracted
capacitance of the top's signal nets of 50 um or more on their routed
length by layer gave 0.164, 0.192, 0.195 and 0.181 fF/um on Metal2 to
Metal5 at the slow corner, max RC. The platform's table gives Metal5
0.086 fF/um, about half of that fit at nominal RC, so the last repairs
read Metal5 at 0.162 fF/um.

4 Sign-off and Own Checks
=========================

The main figures against release 2.1's are listed below.

====================================  ================  ================  ================  ================
Figure                                hb_part 2.1       hb_part 2.2       hb_top 2.1        hb_top 2.2
====================================  ================  ================  ================  ================
Setup slack, slow corner (ns)         +0.256            +0.223            +0.156            +1.054
Hold slack, fast corner (ns)          +0.073            +0.080            +0.016            +0.132
Scan shift setup, slow (ns)           +24.302           +24.223           +7.326            +7.314
Power (mW)                            14.422            14.299            84.093            84.091
Static IR drop, worst rail (%)        0.0614            0.0742            0.0784            0.0672
Synthesized cells                     18,872            18,875            17,515            17,644
Placed cells, spares out              26,667            26,875            30,357            31,383
Spare clusters and cells              37, 814           38, 836           22, 484           21, 462
Coverage, lines and branches (%)      100, 100          100, 100          100, 99.5         100, 99.5
Mutants caught, all and control       29/30, 18/20      29/30, 18/20      27/30, 19/20      26/30, 19/20
====================================  ================  ================  ================  ================

Flat timing gave setup +0.490 ns and hold +0.081 ns (+1.058 and +0.154 ns
across the partition boundary). The block's registers see ``core_clk`` at
a mean of 2.958 ns slow and 1.280 ns fast, and the partitions' register
means lie 0.233 to 0.344 ns from it at slow, against the 0.5 ns that
``make check-clocks`` allows.

The partition's placed cells against release 2.1's, by kind: hold buffers
into SRAM pins 255 (147), gates rebuilt by repair 638 (260), synthesized
cells removed by repair 1,221 (969), other repair buffers 4,601 (4,527),
clock tree cells 1,131 (1,172). Release 2.1's counts come from its layout
rebuilt from ad713ff on this machine. The bound of 26,829 was not changed.

The release run's build was lost with its machine. The integration notes'
drops per rail (section 3) and clock arrivals (section 4) were read from a
repeat of the release run: a fresh clone of ca2eae0, ``make signoff`` on
2026-12-22, 38 minutes. It gave SIGNOFF PASS at both levels with the record
check equal to ``runs/signoff.csv`` (20 and 17 figures), the same flat
timing, and the same own-check results, cell-kinds failing at 26,875
placed cells. Its drops per rail were partition VDD 0.0742% (0.890 mV) and
VSS 0.0495% (0.594 mV), block VDD 0.0566% (0.679 mV) and VSS 0.0672%
(0.806 mV). Of the top's 5,126 ``core_clk`` registers, 3,909 lie behind a
clock gate, counted by a one-off layout tool session on the final database
that follows each register's clock net up through buffers and inverters;
that session is not part of the project's checks.

The LEF abstracts of the hand-off equal release 2.1's pin by pin (488 and
1,544 pins, 0 differences, ``scripts/lef_pins.py`` against release 2.1's
abstracts rebuilt from ad713ff).

``make load-loss`` at ca2eae0 (114 runs, widths 3 to 40 ticks, seeds 1 to
3, 24 frames each, 5,503,773 hits) lost 2,018 hits as ahead and 65 to full
buckets, none late. The worst run of each width lost up to 3,936 ppm as
ahead at widths 3 to 17 ticks (3,273 at 3, 3,936 at 5, 3,751 at 8, 124 at
16, 41 at 17) and none at 18 to 40, and up to 62 ppm to full buckets.

5 Mutants
=========

The partition keeps release 2.1's survivors 24, 90 and 103, with the
reasons given there. The block's draw took a mutant of the new code that
survived (block mutant 26): the constant in ``age[10:9] == 2'b11`` of the
trailing time's age test changed, so that a trailing time is forgotten at
1,024 ticks. Only a rising edge delivered 1,024 to 1,535 ticks after the
last trailing edge, and not later than it, shows the change. No block run
presents one, and no test was added in this release.

6 Not Checked
=============

- The block's extra rule decks; the partition's ran on a working
  checkout's layout of the same RTL and scripts (862 rules, 0 markers,
  537 s), not on the release run's own. Density rules at neither level.
- The scan chain lengths and the view read-back spreads of this run were
  not copied into the documents; both checks passed.
- The queue's expiry between 1,537 and 1,617 ticks, tick by tick.
- The layouts of the working checkout were not compared byte for byte
  with the release run's, since that machine's build was lost; their
  sign-off figures are equal (the record check passed).
