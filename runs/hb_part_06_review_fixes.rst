.. ==========================================================================
.. hb_part_06_review_fixes.rst
.. Partition sign-off after the second review's fixes
.. ==========================================================================

=========================================
hb_part Run 06: Second Review Fixes
=========================================

1 Cause
=======

A second reading of the plan gave two partition cases that the frozen RTL
of commit 4cf4729 did not handle (design review R13 and R15), worked out by
hand through its pairing rule and calendar. With the old pairing rule a
lost falling edge on a channel that pulses every 65 ticks shifts every later
pairing by one pulse. With falling edges delivered 200 ticks behind their
rising edges every hit is dropped as late. The new testbench, written
against the changed specification, was run on the RTL of commit d6189bb
(``signoff run --only bench``, out folder ``build/so/oldrtl_part_bench``).
Five of its eight runs failed, among them pairing and lateness:

::

   ERROR cycle 465 port 437: unexpected hit ch 4 lead 307.32 width 6402 pileup 0
   ERROR cycle 1564 port 12: read PART_DELIVERY_DELAY at 0x00b: 0x00000000, expected 0x000000c8
   ERROR cycle 1681 port 129: sort_time 0 names a bucket not yet due

2 Fix
=====

Commit 32648a6 keeps each channel's last trailing time (the pileup
register, now also swept out after 1536 ticks) and discards a rising edge
that is not later than it. The calendar runs behind port time by the new
``PART_DELIVERY_DELAY`` register (0 to 1023 ticks). Synthesis grew by about
750 cells. The layout scripts were not changed.

3 Results
=========

The whole run (``signoff run signoff/hb_part.toml --record -j 8``, out
folder ``build/signoff/hb_part``, RTL and layout of commit 347f8fa) ended
as below.

::

   PASS  coverage     3 of 3 items passed, 86 s
   PASS  slack        42 of 42 items passed, 139 s
   PASS  ir           2 of 2 items passed, 468 s
   PASS  mutants      2 of 2 items passed, 507 s
   PASS  lvs          11 of 11 items passed, 572 s
   PASS  drc          3 of 3 items passed, 1405 s
   SIGNOFF PASS hb_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures before and after are listed below.

==============================  ===============  ===============
Figure                          Run 05           Run 06
==============================  ===============  ===============
Synthesized cells               17,465           18,218
Placed cells                    25,206           26,127
Setup slack, slow (ns)          +0.470           +0.265
Hold slack, fast (ns)           +0.086           +0.085
Power, workload (mW)            28.0             26.9
IR drop (%)                     0.09             0.10
Lines, branches covered (%)     100, 99.3        100, 100
Mutants caught, all, control    93.3, 70.0       96.7, 90.0
==============================  ===============  ===============

The worst setup path runs from ``sort_ready`` into the release sorter, as
before, so the new pairing logic does not set the clock. Three mutants
survive. The never-reset ``last_trailing`` and ``memory_valid`` are read
only behind flags that the reset clears, and the stuck ``entry_valid`` feeds
only slot data past the bucket's count, so no port can show them.

4 Not Checked
=============

The DRC density rules were not run. The forgetting of a trailing time is
checked only outside the span of 1504 to 1552 ticks, because the moment an
edge is decided is not visible at the ports.
