.. ==========================================================================
.. power_01_breakdown.rst
.. Power of both levels by unit and kind, and the plan
.. ==========================================================================

==================================================
Power Run 01: Breakdown by Unit and Kind, and Plan
==================================================

1 Measurement
=============

The breakdown below is taken from sign-off's power check of release 1.0
(a release run of commit b937aa1, ``build/signoff/LEVEL``). The power
check runs the bench's workload on the final netlist at the typical corner
in the func mode, with extracted parasitics. The partition is judged on its
``edge_rate`` run (one edge a cycle) and the block on its ``workload`` run,
which counts each partition at its own run's power. ``make
power-breakdown`` (``scripts/power_breakdown.py``) reads each instance's
power from ``power/instances.tsv``, each pin's toggle rate and static
probability from the activity that the check applied, and the routed
netlist. It traces every register's clock pin back to a clock gate or the
root, sorts the cells by unit and kind, and fails unless the sums equal the
report's figures within 0.5%. Both levels summed exactly.

The partition's power by unit and kind is given below (mW).

==================  =========  =====  ======  ========  =====  =======  ======
Unit                Registers  Gates  Clock   Memories  Logic  Layout   Total
                                      tree                     buffers
==================  =========  =====  ======  ========  =====  =======  ======
u_intake            5.958      0.109  .       .         0.530  .        6.597
u_pair              3.844      .      .       1.767     0.132  .        5.743
u_calendar          2.026      .      .       1.348     0.076  .        3.450
u_release           1.732      .      .       .         0.049  .        1.782
u_walk              0.670      0.050  .       .         0.169  .        0.890
u_cfg               0.798      0.005  .       .         0.004  .        0.807
Other units         0.207      .      .       0.007     0.289  .        0.503
Layout-added        .          .      5.293   .         0.052  1.628    6.972
Total               15.235     0.164  5.293   3.122     1.302  1.628    26.744
==================  =========  =====  ======  ========  =====  =======  ======

Of the partition's 4,347 registers, 1,747 lie behind the 99 clock gates
already in the RTL and draw 2.916 mW. The other 2,600 draw 12.319 mW. A
register whose data never moves still draws 4.46 uW (625 such registers,
2.787 mW), all of it clock. The clock tree above the gates takes 5.265 mW
in 711 cells and the tree below them 0.028 mW. The largest register groups
are listed below, with the rates of the ``edge_rate`` run.

==========================================  =====  =====  =====  ======  =======
Group                                       Regs   Gated  mW     Clock   D
                                                                 edges   toggles
                                                                 /cycle  /cycle
==========================================  =====  =====  =====  ======  =======
u_intake.g_channel.g_entry.stored           1,280  yes    2.899  0.015   0.497
u_intake.port_data                          320    no     2.199  1.000   0.498
u_calendar.fill                             384    no     1.653  1.000   0.002
u_pair.last_trailing                        384    no     1.477  1.000   0.006
u_release.slot                              256    no     1.172  1.000   0.018
u_pair.count                                112    no     0.503  1.000   0.007
u_release.slot_time                         96     no     0.431  1.000   0.011
u_pair.head, u_pair.tail                    192    no     0.671  1.000   0.008
u_intake.fifo_count, fifo_read, fifo_write  112    no     0.487  1.000   0.005
u_pair.bank_word                            48     no     0.215  1.000   0.078
u_calendar.entry_data                       32     no     0.159  1.000   0.131
u_calib.table_word, u_cfg.cfg_rdata         64     no     0.287  1.000   0.000
==========================================  =====  =====  =====  ======  =======

The FIFO entries are gated but still draw 2.26 uW each, because their data
pins follow ``port_data``, which takes a new random word every cycle
whether or not the channel's edge is valid.

The block's own cells draw 22.62 mW and its two output-buffer SRAMs
10.42 mW. The largest own groups are the cluster history
(``history_time`` 744 registers, 4.019 mW, and ``history_channel`` 186,
1.084 mW), a shift register that moves every entry at each hit, and the
merge streams' input and head registers (352 registers, 1.720 mW), which
load every cycle. The block's clock tree above the gates draws 5.375 mW.
Of its 5,204 registers 2,739 are gated (1.044 mW) and 2,465 are not
(12.403 mW).

The SRAM enables are the access nets at both levels. Each port's enable
and its read or write enable have the same rate (for example 0.910 a cycle
on both ports of each output-buffer SRAM), and the macros' clock pins
draw no power with the enable low, so no port is enabled without an
access. Layout buffers other than the clock tree draw 1.628 mW in the
partition (3,526 rebuffer cells 0.880 mW, 827 hold cells 0.492 mW) and
1.588 mW in the block.

2 Plan
======

Every change below is a clock gate through the existing wrapper
(``hb_clock_gate``, test enable ``scan_en | test_mode`` in the partition
and ``scan_en`` in the block, as its current gates), over a group of
registers that already load only on an enable. The enable moves from the
registers' data multiplexers to the gate, which also opens while reset is
asserted, as the existing gates do. The expected saving assumes 4.3 uW for
each register moved behind a gate that is mostly closed, plus the data-pin
power that stops downstream.

======  ===============================================  =============================  ======
Change  Registers                                        Gate enable                    Saving
                                                                                        (mW)
======  ===============================================  =============================  ======
P1      ``u_intake.port_data``, one gate per channel     ``edge_valid[c]``              4.0
        (16 x 20)
P2      ``u_intake`` FIFO pointers and count, one gate   the channel's push or pop      0.4
        per channel (16 x 7)
P3      ``u_pair`` polarity, count, head and tail, one   channel selected and append    1.0
        gate per channel (16 x 20)                       or pop
P4      ``u_pair.last_trailing``, one gate per channel   ``hit_keep`` and the hit's     1.3
        (16 x 24)                                        channel
P5      ``u_calendar.fill``, one gate per 8 buckets      a write or the last read in    1.3
        (16 x 24)                                        the group
P6      ``u_release`` slots, times, open flags and       ``taken`` or ``entry_valid``   1.0
        count (369)
P7      ``u_calendar.entry_data``, ``u_pair.bank_word``  the read of one cycle before   0.5
        and ``u_calib.table_word`` (112)
P8      ``u_cfg`` event counters (9 x 16) and            the counter's event, the read  0.6
        ``cfg_rdata``                                    answer
T1      ``u_cluster`` history as a ring: one entry       the hit's insert at the write  4.0
        written a hit, one gate per entry (31 x 30)      pointer
T2      ``u_merge`` stream input data (4 x 44) and       a taken input, a head load     1.0
        head data (4 x 44)
T3      ``u_hit_link.skid_word``,                        their present load conditions  0.5
        ``u_output_buffer.second_word`` (128)
======  ===============================================  =============================  ======

T1 changes the architecture of the cluster stage. The history holds the
same set of entries as the shift register: at each insert every entry's
valid flag is cleared unless it is of this tick or the one before, and
the new hit overwrites the oldest entry, which the shift register dropped.
The match is an OR over all entries, so their order does not count.

The partition changes move about 2,000 registers behind 120 new gates.
The tree above the gates then drives about 700 registers and 220 gates
in place of 2,600 and 99, and should fall by about 2 mW. The plan expects
the partition at about 15 to 17 mW and the block at about 95 to 100 mW.

Layout changes follow the RTL. The tree below the new gates is left to the
tree builder, whose gated branches are small. The rebuffer and hold cells
cost 1.6 mW at each level and are left as they are unless the new netlists
need more of them.

3 Risks
=======

- A gated register that loads without its gate open keeps a stale value.
  Each enable is the condition that its data multiplexer used before.
- A value read after a skipped load must not be used. Every change gates a
  register whose old enable held it in the same cycles.
- Scan shift needs every gate open: the test enable is ``scan_en`` or
  ``test_mode`` as today, and the scan flush checks every chain.
- Resets: every register behind a new gate has an asynchronous reset and
  the gate opens while reset is asserted, as the current gates do.
- Each enable now reaches a gate's latch, which must meet setup before the
  early clock at the gate: at the slow corner the enables come from one or
  two levels of logic after a register.

4 Review
========

The plan was reviewed from the requirements and this record alone. The
faults it showed and what was done about each are listed below (design
review, section 4, R23 to R29).

- With the partition's test enable (``scan_en`` or ``test_mode``) every
  new gate would stay open in capture, so a gate enable stuck at 0 or 1
  would escape. The new partition gates take ``scan_en`` alone, as the
  block's gates do. The partition's earlier gates are unchanged.
- Enables from deep logic would lose the gate's clock advance and the
  latch setup on loops such as pairing and the merge's head selection.
  Every new gate is driven from registers, with at most a compare after
  them, and the exact condition stays in the data multiplexer: P3 opens
  on ``pair_valid`` and the channel, P5 on the drain's group or an
  arriving hit's group, P6 on ``sort_valid`` or ``entry_valid``. The
  merge's head registers (part of T2) are left ungated.
- T1 keeps the existing idle clear (all valid flags after 256 cycles
  without a hit, outside the gates), and the write index wraps at 30. The
  match still reads the history before the insert.
- P1 gives ``port_data`` a new enable. Its readers are the FIFO entries,
  written only with ``port_valid``, and the head word, read only while the
  channel requests (``port_valid`` or a stored edge). It keeps its reset.
- P6 and P7 are open far more often than assumed. ``u_calib.table_word``
  is dropped from P7, and the savings are recomputed below.
- ``edge_rate`` barely reads the calibration table (0.007 mW), so its
  figures say nothing of calibration. The run is the locked one and is
  kept.
- The event counters of P8 have no clear and no write, so their event is
  their only enable.

The savings, recomputed with each group's share of open cycles, are
listed below (mW). The block counts each partition at its own
``edge_rate`` power, as sign-off does.

======  ====================================================  ======
Change  Basis                                                 Saving
======  ====================================================  ======
P1      320 registers, and the 1,280 FIFO entries' data pins  4.1
P2-P5   1,136 registers open about 1/16 of cycles             3.9
P6      369 registers open about half the cycles              0.6
P7      80 registers open about half the cycles               0.2
P8      160 registers, mostly closed                          0.6
Tree    about 2,000 fewer ungated sinks                       2.0
Gates   123 new gates at about 1.7 uW                         -0.2
======  ====================================================  ======

The partition is then expected at about 15 to 16 mW. With T1 (4.0 mW),
T2 (0.8 mW for the stream input data) and T3 (0.3 mW for the output
buffer's second word), the block is expected at about 90 mW.
