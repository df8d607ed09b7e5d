.. ==========================================================================
.. design_review.rst
.. Plan review findings and their coverage
.. ==========================================================================

==========================
Hawksbill-HB Design Review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Every
finding below changed the plan. The table gives the failing case, its
severity, the fix and the testbench run or layout run that covers it. Runs
named ``part:NAME`` belong to the partition testbench and ``top:NAME`` to the
block testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 64 channels at 1.6 Mhit/s offer 0.985 hit per cycle to a merge that
       pops one per cycle. With random arrivals, 8-entry merge FIFOs lost
       1.1% of hits without counting them, and a periodic run hides this.
     - Serious
     - 16-entry FIFOs, ready back to each partition's release, every loss
       counted and reported in the trailer, measured loss stated
     - ``top:workload`` (``hit_rate_per_kcycle``), ``top:random_load``
       (every lost hit matched to the counters)
   * - R2
     - A reset released between a rising and a falling edge made pairing by
       queue position drop every later hit of the channel. A lost edge did
       the same or gave wrong widths.
     - Serious
     - Pairing by time: a head that cannot be the partner is removed and
       counted as an orphan, and the edge is decided again
     - ``part:pairing`` (reset mid-pulse, lost rising edge, lost falling
       edge, full queue)
   * - R3
     - A calendar bucket cannot be released in one cycle. At the full edge
       rate the drain fell 11 ticks behind while the next lap's first write
       came 10 cycles after a bucket was due.
     - Serious
     - Drain pointer, release time on the stream, lateness judged against
       the drain pointer, writes into an undrained bucket dropped and counted
     - ``part:calendar`` (full edge rate, four full buckets then a narrow
       pulse into the first)
   * - R4
     - Entries are written in trailing-edge order, so a 30-cycle pulse left
       after a 5-cycle pulse 7.5 ns later in the same tick.
     - Serious
     - Four release registers sort a bucket by fine time
     - ``part:calendar`` (two and four hits in one tick, widths reversed)
   * - R5
     - With 10 cycles of latency, 16 channels ending 104-tick pulses together
       put the last hit one cycle after its bucket was due.
     - Serious
     - Latency cut to 8 cycles, falling edges granted first, lateness bound
       stated in the interface specification
     - ``part:lateness`` (16 simultaneous maximum-width pulses, falling
       stream lag at the bound and one cycle beyond)
   * - R6
     - With ``hit_ready`` low from cycle 1,700 of a frame at full load, the
       output buffer filled before the boundary with no room for a trailer
       or the next header.
     - Serious
     - Two entries reserved, a frame whose header cannot be written is
       skipped whole and counted in the next header
     - ``top:link_stall`` (ready low for one cycle, across one boundary,
       across three frames)
   * - R7
     - A ``frame_sync`` 1,000 cycles into a frame reloaded the time counter
       and mixed buckets of two laps. After a core reset alone the counter
       disagreed with the TDC.
     - Serious
     - The first sync after a core reset loads the counter, edges are
       ignored until then, later syncs off a boundary are counted and ignored
     - ``top:sync`` (early, late, mid-frame and missing sync),
       ``top:core_reset``
   * - R8
     - A 685 um queue bank beside the 417 um calibration macro in a 1,170 um
       partition left a 68 um opening for about 140 signals.
     - Serious
     - Partition widened to about 1,250 um with an opening of at least
       120 um, die to about 4,050 x 3,000 um
     - Partition global-route congestion map, floorplan check script
       (opening width)
   * - R9
     - An APB write that reached the core side just before ``presetn`` is
       still written, so "abandoned" could not be met exactly.
     - Minor
     - An access already on the core side completes, others are abandoned,
       each half of the crossing waits for the other's reset
     - ``top:apb_reset`` (``presetn`` at each phase, either outcome accepted)
   * - R10
     - 336 ports in the 150 um feed channel need a 0.45 um pitch, below
       Metal2's 0.48 um.
     - Minor
     - Metal2 and Metal4 alternately, pitch in the integration notes
     - Floorplan check script (pin layers and order)
   * - R11
     - The SRAMs' slow-corner address hold times (0.74 to 0.89 ns) exceed a
       flip-flop's clock-to-output delay.
     - Minor
     - About 200 delay cells budgeted per partition, hold checked at both
       corners from placement on
     - Placed and routed timing at the slow and fast corners
   * - R12
     - Channels pulsing in phase put 16 hits in one bucket of 4.
     - Minor
     - The throughput run staggers channel ``c`` to cycles ``c + 65k``, and
       the four-per-tick limit is specified
     - ``part:calendar`` (five hits in one tick, the fifth counted),
       ``top:workload``

2 Second Review
===============

A second reading of the plan against the requirements gave the cases below.
Each was worked through the design as it stood, given a directed test, and
fixed where the test failed. Cases R14 and R16 already held in the
specification, and their tests passed on the unchanged design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A channel pulsing every 65 ticks with a width of 20 loses one falling
       edge. The next falling edge, 85 ticks after the unmatched rising
       edge, pairs with it, and every later pulse pairs one rising edge too
       early, with a width of 85.
     - Serious
     - Each channel keeps its last trailing time. A rising edge no later
       than it is stale and discarded, so pairing is back in step after
       one pulse. The time is forgotten after 1536 ticks.
     - ``part:pairing`` (lost falling edge with edges on time and 30 ticks
       late, stale edge at the last trailing time), ``part:lateness`` (200
       ticks late with the delay set)
   * - R14
     - A falling edge of a pulse ignored before the time sync, delivered 90
       ticks late, meets a queue of later rising edges. A rule that pops the
       head would discard every good rising edge, and the channel would
       never pair again.
     - Serious
     - None needed: an impossible pair loses its earlier edge, which is the
       new falling edge here
     - ``part:pairing`` (falling edge of a pulse before the time sync, 90
       ticks late)
   * - R15
     - Falling edges delivered 200 ticks after their rising edges reach the
       calendar after their bucket has been drained, so every hit is lost
       as late.
     - Serious
     - Programmable delivery delay (``PART_DELIVERY_DELAY``) by which the
       calendar runs behind port time
     - ``part:lateness`` (falling edges 200 ticks late with delays of 0 and
       200, both ends of the accepted window)
   * - R16
     - A link stall over two frames fills the output buffer. If the header
       of the second frame took the last free entry, its trailer could never
       be written and an incomplete frame would be sent.
     - Serious
     - None needed: a header is written only with two entries free, so the
       frame is skipped instead
     - ``top:link_stall`` (ready low from early in frame 9 to after frame
       10, the buffer full, frame 10 skipped, exact dropped counts)
   * - R17
     - After a core reset alone, a ``frame_sync`` at TDC coarse count 2048
       loads the time base 2,048 ticks off, and later syncs on frame
       boundaries never show it.
     - Serious
     - ``frame_sync`` marks coarse count 0 only, and a pulse at port time
       2047 is counted as a sync error
     - ``top:sync`` (pulses at port times 2047 and 4095),
       ``top:core_reset`` (core reset alone while the TDC count runs on)
   * - R18
     - Ten hits in one tick across four partitions put eight other hits
       between two adjacent channels 1.8 ns apart, so a history of eight
       misses the cluster.
     - Serious
     - History of 31 hits, the most that two ticks can hold besides the
       new one
     - ``top:cluster`` (the ten-hit tick, a 31-hit window, neighbours a
       whole wrap apart)

3 Findings on the Implemented Design
====================================

A reading of the released design, its run records and its layout after both
levels first passed sign-off gave the findings below. Each has a test or a
run that fails on the design as it stood and passes on the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - ``PART_DELIVERY_DELAY`` is written per partition. With partition 0
       at 0 and partition 1 at 200, partition 1's hits reach the merge 200
       cycles after partition 0's hits of the same time, and the link
       carries them out of leading-edge order without counting it.
     - Serious
     - One value for the block: a write at any partition's address writes
       all four partitions (interface specification, sections 4.6 and 6.3)
     - ``top:registers`` (different values written at different
       partitions' addresses, all four read back, late falling edges on
       several partitions in leading-edge order)
   * - R20
     - Flat timing gives +6 ps of hold in shift and +37 ps in func, against
       +85 ps inside the partition and +94 ps in the block's sign-off.
     - Moderate
     - One standard-cell Liberty release in every flow and view, timing
       views and flat timing from sign-off's own extraction, and layout
       hold margin on the partition's configuration inputs and the top's
       link outputs (block run record 06)
     - ``make check-flat-timing`` before and after (block run record 06)
   * - R21
     - The hand-off constraints source a helper from the sign-off
       installation, so an integrator's timer stops at the first port
       budget.
     - Serious
     - Hand-off SDCs written by the timer from the final database after
       the constraints are applied, one file a mode
     - ``make handoff`` reads each SDC back in a fresh session without the
       installation (release run)
   * - R22
     - Nothing reads the block's own Liberty and LEF, so a view written
       with the wrong corner loaded would reach the chip unseen.
     - Serious
     - A read-back check of the block's views against its sign-off
     - ``make check-views`` and its self-test on a slow view written with
       the fast libraries (release run)

4 Review of the Clock-Gating Plan
=================================

The plan to gate the registers that load on an enable (power run record
01) was reviewed from the requirements and the plan alone, before the RTL
changed. The faults it showed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - The partition's gates take ``scan_en`` or ``test_mode``. In capture,
       with ``test_mode`` high, every new gate is open, so an enable stuck
       at 0 or 1 gives the same capture and escapes.
     - Moderate
     - The new partition gates take ``scan_en`` alone, as the block's do
     - Scan flush of every chain (``make check-scan-part``,
       ``check-scan-top``)
   * - R24
     - An enable from the pairing decision or the merge's head selection
       reaches the gate's latch, which is clocked ahead of its registers,
       so the loop loses the gate's clock advance and the latch setup.
     - Moderate
     - Every new gate is driven from registers with at most a compare
       after them. The exact condition stays in the data multiplexer, and
       the merge's head registers are not gated.
     - Sign-off timing at the slow corner (release 1.1 record)
   * - R25
     - A ring history that clears its valid flags only at an insert keeps
       a hit valid across a whole wrap of the time stamps, and a write
       index that wraps at 31 loses every 32nd hit.
     - Serious
     - The idle clear after 256 cycles without a hit stays outside the
       gates, and the write index wraps at 30.
     - ``top:workload``, ``top:cluster`` and ``top:random_load``
   * - R26
     - ``port_data`` gets an enable that it did not have. A reader that
       does not look at ``port_valid`` would see the last valid word.
     - Minor
     - Its readers are the FIFO entries, written with ``port_valid``, and
       the head word, read while the channel requests. It keeps its reset.
     - ``part:edge_rate`` and the partition bench's other runs
   * - R27
     - The release slots and the read words are open on half the cycles
       or more at one edge a cycle, so the planned savings were too high.
     - Minor
     - Savings recomputed with each gate's open share, and
       ``u_calib.table_word`` left ungated
     - Power run record 01, section 4
   * - R28
     - ``edge_rate`` barely reads the calibration table (0.007 mW), so its
       power says nothing of calibration.
     - Minor
     - None: the judged run is the locked bench's. The figure is stated.
     - Power run record 01
   * - R29
     - A counter gated on its event alone would miss a clear or a write.
     - Minor
     - None needed: the event counters have no clear and no write.
     - ``part:config``

5 Surviving Mutants of Release 1.1
==================================

Release 1.1's sign-off left mutants that no run of the benches caught
(release 1.1 record, section 3). Each one that a test at the ports can
reach was answered by a new test, never by a change to the design or to
the draw. Each test was seen to fail with its mutant switched on (release
1.1.1 record). The mutants that no test can reach are listed in that
record with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - A fine bit of one channel's last trailing time is wrong
       (``u_pair.last_trailing``, block mutant 0). Only a rising edge
       within a few fine units of the stale or the pileup boundary shows
       it, and no run had one.
     - Minor
     - None in the design: a test of both boundaries, one fine unit either
       side, on all 64 channels, from trailing times whose fine parts are
       all zeros and all ones
     - ``top:trailing``
   * - R31
     - ``apb_pslverr`` keeps its value through an APB reset (block
       mutant 8), and the read data is cleared in cycles outside a
       transfer (block mutant 104). The specification did not say what a
       master sees there.
     - Minor
     - None in the design: interface specification 2.4 now states that
       both outputs hold the last transfer's values, and 0 after an APB
       reset
     - A check in every cycle of every block run, and a directed phase
       at the end of ``top:apb_reset``
   * - R32
     - A cluster history entry is rewritten in idle cycles while the
       write index points at it (block mutant 110), which flags a hit at
       coarse count 0 against a stamp that no hit had. It needs a full
       history of 31 hits in two ticks just before an idle spell.
     - Minor
     - None in the design: a full history at each of the 31 ring
       positions, each followed by a lone hit at coarse count 0
     - ``top:cluster_ring``
   * - R33
     - The cluster stage refuses a hit while the framer writes a trailer
       or header even when its compare register is empty (block
       mutant 92). Hits behind a frame boundary then leave a cycle late;
       nothing is lost, so only timing shows it.
     - Minor
     - None in the design: interface specification 4.7 now states the
       pipeline rule from the merge to the link, and a test times hits at
       frame boundaries against it
     - ``top:boundary``
   * - R34
     - A partition counts a stale rising edge again in idle cycles
       (partition mutant 99), because the idle grant repeats channel 0's
       last word. No run ended a channel on a stale rising edge.
     - Minor
     - None in the design: a stale rising edge as every channel's last
       edge, then idle cycles, with the counters checked
     - ``part:stale_idle``

6 Review of the Release 1.2 ECO Plan
====================================

The ECO plan of release 1.2 (``doc/eco.rst``), its scripts in ``eco/``,
the make rules and the ECO's sign-off configurations were read by a
reviewer who had no part in them, with the trial results of both levels
at hand. The review was held after the first trial ECO runs of
development and before the ECO's release run, so the fixes below were in
place for that run. Each finding, its fix and the run or check that
covers it are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R35
     - The block's new cones of ``COUNT_LOST`` missed setup by 0.898 ns
       at the slow corner (16 endpoints). The cells kept their synthesis
       sizes on a path that crosses 760 um, and the old cone's repair
       buffers were swept with it.
     - Major
     - A repair stage (``eco/place.tcl``) sizes and buffers the new cones
       with every frozen cell and net held, ahead of their legal
       placement
     - The block ECO's ``slack`` check in the release run
   * - R36
     - The bench patch was empty, so the runs named ``saturate`` did not
       exist, and an empty patch applied without an error.
     - Major
     - The bench patch with a ``saturate`` run at each level; ``make
       eco-src`` refuses a patch without a hunk
     - ``bench``, ``coverage``, ``mutants`` and ``gatesim`` of both ECO
       configurations, and CI
   * - R37
     - The RTL check leaves the overflow counter's bits undecided and
       rests them on random runs, which never reach 0xFFFF.
     - Minor
     - The ``saturate`` runs drive every saturating counter across
       0xFFFF, with several events in one cycle where a counter takes
       them; the equivalence check proves the layout equal to the patched
       netlist
     - ``part:saturate`` and ``top:saturate`` in ``bench`` and in
       ``gatesim`` on the final netlist
   * - R38
     - The ECO started from whatever make had rebuilt as release 1.1.1,
       with nothing tying it to the signed-off layouts.
     - Major
     - ``eco/frozen.sha256`` holds the DEF hashes of release 1.1.1's
       release run; the ECO stops unless the rebuilt DEFs match
     - ``sha256sum -c`` in the release run's log
   * - R39
     - Neither ECO configuration had a row in ``runs/signoff.csv``, so
       their ``record`` checks failed.
     - Major
     - ``make eco-record`` writes the rows, which are committed
     - ``record`` in both ECO runs
   * - R40
     - The router moved wires of nets that the edit did not touch, clock
       nets among them (11 at the partition, 7 at the block).
     - Minor
     - Global routing is now incremental on the touched nets. The
       detailed router may still move neighbours to make way, which the
       frozen check does not judge; the record compares the wires
     - The release 1.2 record's wire comparison
   * - R41
     - The block's database holds the frozen partition abstract while its
       timing and GDS take the ECO's views.
     - Minor
     - Before the block's edit, make compares the two abstracts and stops
       on any difference but their antenna figures
     - ``abstract.checked`` in the release run
   * - R42
     - The block's ECO filled with the partition's fill cells and skipped
       the block's grid check after fill.
     - Minor
     - Each level's fill cells and post-fill hook, as its frozen flow has
       them
     - ``check_grid.tcl`` lines in the block ECO's routing log
   * - R43
     - The frozen-table comparison ran after the sign-off that reads the
       tables, and the ECO's hand-off overwrote the frozen release's.
     - Minor
     - The partition's ECO sign-off depends on the comparison; the ECO's
       hand-off goes to ``build/eco/handoff``
     - ``make signoff``
   * - R44
     - The stage stamps missed the fill cells and hooks, and the scripts
       had weak spots this ECO does not reach: a diode kept a swept cell's
       output alive, an input-port leaf bypassed the port buffer, and a
       register's polarity was not compared between the netlists.
     - Minor
     - Stamps take the fill and hooks; diodes on dead outputs are removed
       with the cell; a port leaf stops the edit; both register records
       are compared. Tool versions are not stamped, as in the frozen flow
     - ``cones.py`` and ``netlist.tcl`` logs of the release run

7 Surviving Mutant of the Release 1.2 Draw
==========================================

The patched RTL changes the sign-off command's draw of mutants. One
mutant of the new draw that a test at the ports can reach survived the
block's bench, and was answered by a new test, not by a change to the
design or to the draw. The test was seen to fail with the mutant switched
on (release 1.2 record, section 5).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R45
     - A partition's release time does not advance when its last hit of a
       bucket is taken (block mutant 110, ``bucket_done`` inverted), so
       the merge holds another partition's hit of the same tick back by
       one cycle. No run had hits of two partitions on one tick.
     - Minor
     - None in the design: a phase that puts a hit of partition 0 on the
       same tick as a hit of each other partition and times the second
       against the pipeline rule of interface specification 4.7
     - ``top:boundary``, its last phase

8 Review of the Spare-Cell Plan
===============================

The spare-cell plan (floorplan section 9) and its insertion script were
read by a reviewer who had no part in them, before any layout with spares.
The reviewer ran the insertion on the partition's floorplan database and
on a stand-in top floorplan of its own, in scratch sessions, and ran no
layout. One placement attempt had started earlier, when a make run
rebuilt the partition after its settings gained the hook; it stopped at the
hook's first line with an error (a variable that the flow's procedure did
not share, R55) and placed nothing. Each finding, its fix and the run or
check that covers it are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R46
     - No spare flip-flop's clock was connected. The clock pin's type is
       CLOCK, and the insertion skipped every input that is not a signal
       before it tested for the clock pin. The check's clock item skipped
       the same pins, so it passed with no clock pin to judge.
     - Major
     - The clock pin is matched by name first in both the insertion and
       the check; the check also counts clock pins against spare
       flip-flops
     - ``make check-spares``, seen to fail on a database of the first
       insertion (70 unconnected clock pins, 71 faults); sign-off's
       ``structure`` and ``clocks`` of both levels in the release run
   * - R47
     - At the top, macros cut each row into pieces at one y, and the
       insertion paired only neighbouring pieces in its list, so no
       cluster could stand beside the partitions.
     - Major
     - Row pieces are grouped into levels by y, and clusters pair
       abutting levels
     - The top's insertion in its layout (cluster count in the record)
   * - R48
     - At the top, the strip beside ``u_part3`` is narrower than a cluster,
       and reaching every row there stopped the flow.
     - Major
     - Clusters are placed after the first global placement and must
       reach the placed registers, not every row; a register that no free
       span can reach stops the flow with its location
     - The top's insertion; ``make check-spares`` on the final top
   * - R49
     - Reaching every row of the top would take about 71 clusters, 3.9%
       of its standard-cell area, above the 3% bound.
     - Major
     - Reach is measured to the placed registers, and the lattice pitch
       counts the cluster's width (rhombus tiling, floorplan 9.3)
     - The area item of ``make check-spares`` at both levels
   * - R50
     - The ECO method did not work as written: do-not-touch refuses the
       connection changes, the router moves neighbouring wires, nothing
       checked the base layers, and the release 1.2 placement script
       clears every do-not-touch mark.
     - Minor
     - Floorplan 9.6 states each step and hazard
     - The next metal-only ECO and its sign-off
   * - R51
     - The clock cost of the spare flip-flops was stated 20 to 50 times
       too low.
     - Minor
     - Estimate from the Liberty's internal power (80 to 170 uW for a
       partition's spare flip-flops)
     - Sign-off's ``power`` of each level against the layout without
       spares (release 2.0 record)
   * - R52
     - The delay bound assumed two spare gates in series with long wires
       between them; the counter bit takes three, only the wires into and
       out of the cluster are long, and the tapped design gate slows down.
     - Minor
     - Bound worked out again for three gates and the tapped driver
       (floorplan 9.2)
     - None beyond the calculation; an ECO is timed by its sign-off
   * - R53
     - Spare flip-flops are not do-not-touch through placement repair.
     - Minor
     - Stated in floorplan 9.5; they have nothing to repair, and the check
       compares each spare's master with the cell list
     - The contents item of ``make check-spares`` on the final database
   * - R54
     - Instance names in the plan differed from the script's, and a
       pattern ``spare_*_tie*`` also matches the spare tie cells.
     - Minor
     - Plan names follow the script (``spare_NN_tie_T``,
       ``spare_NN_low_T``); scripts match ``tie_*``
     - ``make check-spares`` (tie items)
   * - R55
     - The insertion's procedures read its variables as globals, which
       fails when the flow sources the script inside a procedure.
     - Minor
     - The procedures reach the variables through ``upvar``
     - The first layout with spares; a scratch run inside a procedure
       gave the same clusters as one at the top level
   * - R56
     - The plan gave four-state simulation as a reason to tie reset low,
       but the four-state check simulates the RTL, which holds no spares.
     - Minor
     - Reason given as gate-level simulation of the final netlist, which
       sign-off's ``gatesim`` runs
     - ``gatesim`` of both levels

9 Review of the Release 2.1 Changes
===================================

The three architecture changes of release 2.1 (the ageing of the pending
queues, the ten-entry release sorter and the APB crossing across a
reset) were read by a reviewer who had no part in them, from the
requirements, the plan and the interface specification alone, after the
release run. The reviewer worked cases by hand and with small scripts of
its own. Each finding, its answer and the run or check that covers it are
listed below. Where the finding came from a gap in the documents and the
design already behaves as the answer says, the fix is to the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R57
     - The plan gave a queue word's lap bit as the lap of port time in
       which the edge arrived. A falling edge with coarse count 3520
       presented at port time 424 of the next lap would then be placed a
       whole lap late and lost as an orphan, and so would any edge
       presented across the wrap.
     - Major
     - Plan 2.2 states the design's rule: the lap of the edge's coarse
       count, one before port time's when the coarse count lies above
       port time
     - ``part:saturate`` (edges presented 300 to 900 ticks after their
       coarse counts over some 200 laps of port time), ``part:long_idle``
   * - R58
     - The specification did not say over what range ``d`` is exact, so a
       model that takes the signed 24-bit difference decides pairs more
       than 2,048 ticks apart otherwise.
     - Minor
     - Interface 4.4 says that the age limit keeps every head within
       4,096 ticks of a new edge and that ``d`` never wraps
     - ``part:long_idle``; the partition model takes the exact difference
   * - R59
     - The order of the full-queue rule against the age rules was not
       given, and its wording also dropped an edge of the other polarity
       at a full queue.
     - Minor
     - Interface 4.4 limits it to an edge of the queue's polarity, after
       the age rules, and lists it in the table. An expired queue is still
       emptied one head at a time, three cycles each (interface 4.2)
     - ``part:saturate`` (full queues, then expiry and flush)
   * - R60
     - The plan's sizing of the release sorter held a bucket's entries
       until its last hit left; so sized, ten entries would make full
       buckets wait.
     - Minor
     - Plan 2.3 states that each entry is free again the cycle after its
       hit leaves, and why ten entries are exactly enough
     - ``part:drain_rate`` (full and mixed runs at one entry a cycle)
   * - R61
     - A hit written to bucket ``D`` in the cycle that its read starts was
       undefined.
     - Minor
     - None needed: the drain does not start a bucket while a hit for it
       is being written, and interface 4.6 says that such a bucket is read
       from the next cycle
     - ``part:calendar``, ``part:lateness``
   * - R62
     - Read as the plan then stood, nothing realigned the toggles after a
       core reset alone, so the next access would return the previous
       one's answer.
     - Major
     - Plan 3 describes the crossing: the ``pclk`` half drops ``apb_up``
       when it sees the core half down or unlinked, and the core half
       realigns its answer toggle while it sees ``apb_up`` low
     - ``top:core_reset`` (accesses after each reset), ``top:registers``
   * - R63
     - A core reset shorter than a ``pclk`` period may be missed by the
       ``pclk`` half's synchronizers, so an access cut by it might never
       end, or be taken again.
     - Major
     - None needed in the design: the core half stays unlinked after any
       reset until it has seen ``apb_up`` low, so the ``pclk`` half sees
       the unlinked level and ends the access with an error. A test was
       added
     - ``top:core_reset``: 5 ns and 25 ns core resets at each tenth of a
       ``pclk`` period across a write (140 placements), every write ends
       and none is taken again
   * - R64
     - With toggles without reset, a four-state simulation would keep them
       unknown, and the first core access would never end.
     - Major
     - None needed: the ``pclk`` half sets its request toggle to 0 before
       ``apb_up`` rises after its reset, and the core half copies it
     - The four-state check of the block; every block run
   * - R65
     - The plan did not describe the crossing at all.
     - Minor
     - Plan 3 describes it, with the synchronizers' reset values
     - As R62
   * - R66
     - A calibration table write cut by a core reset may end with an
       error although the word was written, since the tables keep their
       contents.
     - Minor
     - Interface 3.1 says so
     - None; the outcome follows from the kept contents
