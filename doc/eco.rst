.. ==========================================================================
.. eco.rst
.. Functional ECO of release 1.2
.. ==========================================================================

=================================
Hawksbill-HB Release 1.2 ECO Plan
=================================

Release 1.2 makes the loss and error counters saturate at 0xFFFF. Release
1.1.1 is frozen, and its layouts have gone to the chip, so the change is
made as a functional ECO on the routed databases of both levels. The
frozen RTL, bench, constraints and layout scripts stay as they are, and
make still rebuilds release 1.1.1 beside the ECO. Everything that the ECO
changes lives in ``eco/``.

From release 2.0 the RTL holds the change, and the ECO's patches, sign-off
configurations, frozen tables and make rules have left the tree; commit
1b1403f holds them. The scripts of sections 3 to 5 stay in ``eco/`` for
later ECOs. A metal-only ECO on release 2.0 takes its cells from the spare
clusters instead (floorplan section 9.6).

1 The Change
============

Each counter below stops at 0xFFFF. A counter that takes several events in
one cycle adds them and stops at 0xFFFF, so it never wraps to a small
value. The interface specification (sections 6.2, 6.3 and 6.4) states the
behaviour from release 1.2 on.

=======  =========================  =================================  ==============
Level    Counter                    Register                           Events a cycle
=======  =========================  =================================  ==============
hb_part  ``COUNT_INTAKE_OVERFLOW``  ``u_cfg.total[15:0]``              0 to 16
hb_part  ``COUNT_QUEUE_FULL``       ``u_cfg.total[31:16]``             0 or 1
hb_part  ``COUNT_ORPHAN``           ``u_cfg.total[47:32]``             0 or 1
hb_part  ``COUNT_OVER_WIDTH``       ``u_cfg.total[63:48]``             0 or 1
hb_part  ``COUNT_LATE``             ``u_cfg.total[111:96]``            0 or 1
hb_part  ``COUNT_AHEAD``            ``u_cfg.total[127:112]``           0 or 1
hb_part  ``COUNT_BUCKET_FULL``      ``u_cfg.total[143:128]``           0 or 1
hb_top   ``COUNT_SYNC_ERROR``       ``u_time_base.sync_error_count``   0 or 1
hb_top   ``COUNT_OBUF_DROPPED``     ``u_framer.buffer_dropped_count``  0 or 1
hb_top   ``COUNT_LOST``             ``u_framer.lost_count``            0 to 5
=======  =========================  =================================  ==============

``COUNT_PILEUP`` and ``COUNT_HITS`` (``u_cfg.total[95:64]``),
``COUNT_FRAMES_SENT``, ``COUNT_HITS_SENT``, ``FRAME_NUMBER`` and
``COUNT_FRAMES_SKIPPED`` keep wrapping. No register, port or frame field is
added. The partition's counters are clocked through one clock gate each,
whose enable (an event in the cycle) the patch leaves as it is: a
saturated counter is loaded with 0xFFFF again. The block's counters have
no clock gate. Scan chains, clock gates and the clock tree are not
touched.

2 Patches
=========

``eco/rtl.patch`` changes ``hb_part_cfg.sv``, ``hb_framer.sv`` and
``hb_time_base.sv``. ``eco/tb.patch`` makes the models' counters saturate
and adds the run ``saturate`` to each bench. ``make eco-src`` copies
``rtl/`` and ``tb/`` to ``build/eco/src`` and applies both patches there.
The ECO's design files (``eco/design.json``, ``eco/designs/hb_part.json``)
name that copy.

3 Changed Registers and Their Cones
===================================

The changed registers are listed by instance name in
``eco/hb_part.registers`` and ``eco/hb_top.registers``: 112 bits at the
partition and 48 at the block. Synthesis keeps every register's name one
for one with the RTL, and the routed database has the same names after the
scan swap, so a register is found in both by its name. The synthesis
register records of the frozen and the patched netlist must give every
leaf and changed register the same polarity, or the script stops.

``eco/cones.py`` reads the patched RTL's netlist and walks back from each
changed register's D pin through combinational cells. A walk ends at the
output of a flip-flop, latch, clock gate or macro, or at an input port.
Tie cells are copied with the cone. An input port as a leaf stops the
edit, because the frozen flow buffers its inputs and a new load on the
port's own net would bypass that buffer. The script writes the cone's cells
with their connections, and names each net either as new or as a leaf that
the routed database already has. New cells keep the netlist's names behind
the prefix ``eco_``.

``eco/netlist.tcl`` applies the cones to the frozen ``6_final.odb`` by
query. Make runs it only once the frozen DEFs equal those of release
1.1.1's release run, whose hashes are held in ``eco/frozen.sha256``. It first collects the old cones in the same way, from the D pins of
the routed registers. It then creates the new cells and nets, joins the
leaves to the existing nets of the same register pins or ports, and moves
each register's D pin to its new cone. Old cells whose outputs nobody reads
any more are swept until none is left, with any antenna diode on their
outputs. A cell that also serves other logic stays, because its output is
still read.

4 Repair and Placement
======================

Each new cell is first put at the mean place of the cells that it connects
to, and cells that connect only to new cells follow their neighbours over
twelve rounds. ``eco/place.tcl`` then repairs the new cones at both
corners, with every frozen cell and net held by ``dont_touch``, so that
only new cells are sized and only new nets are buffered. Repair aims at
0.2 ns of setup and 0.1 ns of hold, above the routed result, because the
placement's estimate does not see the final wires.

The room for new cells is the rows' spans of fill cells and of swept
cells. Each new or repair cell, the widest first, takes the nearest span
that holds it, on the sites of its row and in the row's orientation. Fill
cells under a new cell are removed. No other cell of the frozen database
moves, so no legalizer runs, and ``check_placement`` confirms the result.

5 Routing and Finishing
=======================

``eco/route.tcl`` removes the wires of every net whose pins changed (the
new nets have none), routes them in an incremental global route, and
routes in detail. The router keeps the wires of all other nets, though it
may move them to make way. Fill cells are then placed in the gaps, with
each level's own fill cells and post-fill hook: the rule that takes out
lone one-site fill cells, and at the block the grid check. The stock flow's finishing steps (the
final report, the GDS merge) run in the flow variant ``eco`` of each
level's own work folder, and the views, parasitics and hand-off files are
made from that result as for the frozen level.

6 The Frozen Check
==================

Each ECO configuration (``signoff/hb_part_eco.toml``,
``signoff/hb_top_eco.toml``) includes a ``[frozen]`` table that compares
the final layout with the level's release 1.1.1 DEF. It keeps ports, pins,
pin order, outline, clock tree and placement. Its exceptions are only the
old cones' gates that the edit swept. The check does not judge fill cells,
and it fails on an exception that matches no change, so the fill cells
under new cells are counted in the table's last comment and not listed. ``eco/frozen_table.py`` writes the table
from the edit's list of removed cells, and ``make eco-frozen-tables``
fails if the committed table differs from the one the build makes. Goals
on the check's figures bound the cells added, removed, resized and moved
(section 8).

7 The Partition at the Block
============================

The partition's pins and outline do not change. The block's ECO reads the
partition ECO's LEF, Liberty views and GDS, through the same variables
(``PART_VIEWS``, ``PART_GDS``) as the frozen block flow. The block's
database holds the frozen partition abstract, so make compares the two
abstracts before the block's edit and stops on any difference but their
antenna figures. The block's
synthesis and routing time the partition by its new views, and the GDS
merge takes its new GDS. The block's configuration names the partition
ECO's views, GDS and sign-off report under its ``hb_part`` macro, so that
the levels check judges the partition that the block holds.

8 Sign-off and Goals
====================

Both ECO configurations keep the frozen configuration's limits, modes,
corners, port budgets, macros, scan, crossings and power goals (22.0 and
118.0 mW). Their design files name the patched RTL and bench, and
``files.synth`` is the patched RTL's netlist, so ``equiv`` proves the ECO's
netlist equal to it and ``rtl`` proves it against the patched RTL. The
goals on the frozen figures are derived from the synthesized difference
and the displaced fill in the release 1.2 run record.

9 Make Targets
==============

The ECO's targets are listed below. ``make signoff`` runs those that build,
sign off and check the ECO levels.

==========================  ================================================
Target                      Result
==========================  ================================================
``eco-src``                 Patched copy of the RTL and bench
``eco-part``                Partition ECO, final DEF and GDS
``eco-views-part``          The partition ECO's LEF and Liberty views
``eco-top``                 Block ECO, final DEF and GDS
``eco-views-top``           The block ECO's LEF and Liberty views
``eco-frozen-tables``       Comparison of the committed frozen tables
``eco-frozen-update``       Copy of the built tables into ``signoff/``
``eco-signoff-part``        Sign-off of the partition ECO
``eco-signoff-top``         Sign-off of the block ECO, after the partition's
``eco-handoff``             Hand-off files of the ECO levels
``eco-own-checks``          The project's own checks on the ECO levels
``eco-record``              The ECO levels' rows in ``runs/signoff.csv``
``eco-new-runs-on-frozen``  The patched bench against the frozen RTL
==========================  ================================================
