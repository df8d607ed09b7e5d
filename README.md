# Hawksbill-HB

Hawksbill-HB is the 64-channel time-over-threshold hit builder of a PET
readout chip, in IHP SG13G2 at 104 MHz. It pairs the rising and falling
edges of 64 delay-line TDC channels into hits, calibrates and corrects their
times, sorts them by leading edge and sends them in 2,048-cycle frames over a
64-bit valid/ready link. The block (`hb_top`) holds four identical hardened
partitions (`hb_part`, 16 channels and 4 SRAMs each), a merge, clustering,
framing, a 256x64 output buffer and an APB register file.

![Routed block](doc/hb_top_layout.png)

The routed block of release 2.2.1, L-shaped with the serializer's notch at
the upper right: three partitions on the bottom row, the fourth above the
band, the top's logic in the strip at the inner corner (`make
doc/hb_top_layout.png`, drawn from the release run's DEF).

The targets and the figures measured against them are listed below. Every
figure comes from the release run of release 2.2.1 (commit 7f653f9,
section Release 2.2.1) unless the Run column names another;
`runs/README.rst` keeps every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS with the release bars | SIGNOFF PASS (30 checks) | release run, `build/signoff/hb_part` |
| Sign-off, block | SIGNOFF PASS with the release bars | SIGNOFF PASS (31 checks); extra rule decks left out, as at any release of this size | release run, `build/signoff/hb_top` |
| Spare cells, partition | 1% to 3% of standard-cell area; every register within 150 um of a complete cluster | 38 clusters, 836 cells, 11,859 um2 (2.32%); every register within 132 um | `make check-spares-part`, release run |
| Spare cells, block | 1% to 3%; every register within 250 um | 22 clusters, 484 cells, 6,866 um2 (1.19%); every register within 233 um | `make check-spares-top`, release run |
| LEF pins against release 2.2 | equal | partition 488 pins, block 1,544 pins, no difference | `scripts/lef_pins.py`, release run's hand-off against release 2.2's abstracts rebuilt from ca2eae0 |
| Power, partition (`edge_rate` run) | at most 22.0 mW | 14.27 mW (14.30 mW in release 2.2) | release run, goals |
| Power, block (`workload` run, 104 MHz) | at most 118.0 mW | 83.92 mW, of which 4 x 14.27 mW in the partitions (84.09 mW in release 2.2) | release run, goals |
| Outline, partition | die area at most 1,450,483 um2 | 1,450,482 um2 (1,249.92 x 1,160.46 um) | release run, goals |
| Outline, block | die area at most 12,150,000 um2 | 12,150,000 um2 (L in a 4,050 x 3,000 um box) | release run, goals |
| Core clock, slow corner, 5% OCV, setup | 9.6 ns, slack >= 0 | partition +0.332 ns, block +1.005 ns | release run |
| Hold, fast corner | slack >= 0 | partition +0.083 ns, block +0.130 ns | release run |
| Scan shift at 25 MHz (40 ns) | slack >= 0 | partition +24.332 ns, block +7.527 ns setup; hold as above | release run |
| Flat timing across the hierarchy | slack >= 0 | setup +0.511 ns, hold +0.082 ns, +1.002 ns setup and +0.082 ns hold across the partition boundary | `make check-flat-timing`, release run |
| Edges accepted per 1,000 cycles | >= 1000 | 1000 | partition bench `edge_rate` |
| Falling edge to sort-buffer write | <= 13 cycles | 8 | partition bench `latency` |
| Hits delivered per 1,000 cycles at 1.6 Mhit/s | >= 984 | 984 | block bench `workload` |
| Calendar drain rate | one entry a cycle (interface specification 4.6) | six full buckets in 24 cycles; runs of 2/4, 3/4 and 1/4 hits in 20, 22 and 18 cycles | partition bench `drain_rate` |
| Loss with random arrivals at the same rate | counted | 0 ppm in the bench's run (11,901 hits, widths 3 to 40 ticks at random, gaps exponential after a dead time). At one width a run (114 runs of 24 frames, widths 3 to 40 ticks, seeds 1 to 3, 5,503,773 hits): up to 0.39% of a run's pulses lost as ahead at widths 3 to 17 ticks and none at 18 to 40, and up to 62 ppm to full buckets at any width, each counted (interface specification 5.2) | block bench `random_load`; `make load-loss` at ca2eae0 |
| Static IR drop per rail | partition 2.0%, block 1.0% | partition 0.065%, block 0.062% (fed at the chip's TopMetal2 crossings) | release run |
| Partition size | about 17,000 cells (est.); placed cells, spares out, at most release 1.0's 24,926 plus the layout of the mends' cells, 26,829 (budgets, section 7) | 18,875 synthesized, 26,189 placed and 836 spare | `make cell-kinds`, release run |
| Top size | about 14,500 cells (est.); placed cells, spares out, at most release 1.0's 32,485 | 17,493 synthesized, 31,210 placed and 484 spare | `make cell-kinds`, release run |
| Utilization at the floorplan | partition sized at 52% | 54.1% (window 49% to 55%), 60.4% after placement with spares | `make check-floorplan-part`, release run |
| Channels between partitions | <= 100 um | 55.7 um | `make check-floorplan-top`, release run |
| core_clk insertion delay at the block's registers | reported for integration | mean 2.929 ns slow, 1.240 ns fast; partitions' registers 2.595 to 2.821 ns slow | `make check-clocks`, release run |
| Partition registers across the hierarchy | within 0.5 ns of the top's mean | 0.250 ns worst at slow, 0.076 ns at fast | `make check-clocks`, release run |
| Scan chains | full scan, no chain mixes clocks; spare flip-flops on no chain | PASS: 20 chains, 16 x 1,138 in the partitions, 1,695, 1,695 and 1,694 at the top, 127 on pclk | `make check-scan-top`, release run |
| Withdrawn two-port 1024x32 | none | none; the kit set-up leaves out its views | `make check-floorplan-part` |
| Coverage, lines and branches | >= 90% | partition 100%, 100%; block 100%, 99.5% | release run |
| Mutants caught, all and control | >= 85% (26 of 30), >= 70% | partition 96.7%, 90.0% (29 of 30 and 18 of 20); block 86.7%, 95.0% (26 of 30, one set aside, and 19 of 20), one survivor without a test (Known weaknesses) | release run |
| Hand-off views read back | SDCs within 1 ps; block Liberty within 10 ps of its sign-off at light inputs; partition Liberty within 15 ps of its extracted netlist | 4 SDCs within 1 ps; `make check-views` PASS, block within 5.1 ps, partition within 13.2 ps | `make handoff`, `make check-views`, release run |

## Release 2.2.1

Release 2.2.1 is commit 7f653f9. It keeps release 2.2's RTL, benches,
constraints, outlines, pins, power grid, clock plan and spare-cell plan,
and changes two settings of the partition's timing repair, so that its
placed cells come under their bound again; both levels were laid out
afresh, since the block reads the partition's views. No ECO was made.

- Hold margin. Release 2.2's partition kept 0.15 ns of hold slack in hand
  at every end, a margin set for the SRAMs' inputs, which sign-off times
  with min RC at the fast corner: 803 of its 1,081 hold buffers sat on
  paths into register pins. Repair now keeps 0.10 ns at every end, and
  the SRAMs' clock pins take 0.05 ns more hold uncertainty in the flow
  after the clock tree, so that their inputs keep 0.15 ns as before. On
  release 2.2's layout sign-off read register paths up to 0.04 ns worse
  than repair in 99 of 100 endpoints, and SRAM paths up to 0.09 ns worse
  (budgets, section 3).
- Metal5. The first layout with those margins missed setup by 0.072 ns
  on a path whose nets ran over 190 um on Metal5. A fit of sign-off's
  extracted capacitance gave Metal5 0.154 fF/um, against the platform's
  0.086, the fault that the block's last repairs mend since release 2.2.
  The partition's repairs on the global routes now read Metal5 at the
  fit.

From a fresh clone of that commit with an empty build folder, `make
signoff` built both levels, ran the sign-off command at each with the
release bars, wrote the hand-off and ran every own check: SIGNOFF PASS
hb_part (30 checks) and SIGNOFF PASS hb_top (31 checks), 24 hand-off files
with four SDC read-backs within 1 ps, and 17 of 17 own checks, in 72 min
30 s beside CI and other runs (`runs/release_2_2_1.rst`). The partition's
placed cells are 26,189 against the bound of 26,829, which was not
changed; its hold buffers fell from 1,081 to 671, and setup rose from
+0.223 to +0.332 ns. The closest hold path across the partition boundary
fell from +0.154 to +0.082 ns, the partition's own closest path, which
repair now pads to 0.10 ns instead of 0.15. The LEF abstracts equal
release 2.2's pin by pin. CI passed on 7f653f9, 8 of 8 steps in 22 min
42 s, from a fresh clone with an empty HOME beside the release run.

![Partition with spares](doc/hb_part_spares.png)

The partition with its spare clusters in red (`make
doc/hb_part_spares.png`): a lattice over the intake band and the
right-hand column, and rows of clusters in the wider channels between the
left column's SRAMs.

![Block with spares](doc/hb_top_spares.png)

The block with its spare clusters in red (`make doc/hb_top_spares.png`),
in the strip at the inner corner, along the band and beside the
partitions, where the top's registers stand.

## Release 2.2 (previous)

Release 2.2 is commit ca2eae0. It mends one defect of release 2.1's RTL
and lays both levels out afresh from the mended RTL, on release 2.1's
outlines, pins, power grid, clock plan and spare-cell plan. No ECO was
made, so no script or patch is kept for one.

- Pairing after an edge delivered late. A queue whose newest edge was
  already about 1,985 ticks or more past its coarse count when it was
  queued never expired, so the next pulses of its channel were lost and a
  hit with a wrong width was sent. An append now ages the queue from the
  new edge's own 12-bit age, the sweep ages a queue at any step
  difference of 25 or more, and a hit whose trailing edge is 1,536 ticks
  old or more leaves no trailing time (interface specification, sections
  2.2 and 4.4). Partition run `long_idle`: 530 errors on release 2.1's
  RTL, passes on the mended RTL. The partition run `calendar` and the
  block run `cluster` presented edges with coarse counts above port time,
  which the interface never does; they now expect such an edge to be taken
  as a lap late and removed as an orphan.

The top's last repairs needed two changes, each found on a sign-off
figure of an earlier layout (`runs/release_2_2.rst`, section 3). They now
read Metal5 at the capacitance that a fit of sign-off's extraction gives
(1.9 times the platform's table), after a path across the band missed
setup by 0.413 ns, and repair hold once more at the end, after four
output-buffer SRAM address pins missed hold by 0.058 ns.

From a fresh clone of that commit with an empty build folder, `make
signoff` built both levels, ran the sign-off command at each with the
release bars, wrote the hand-off and ran every own check: SIGNOFF PASS
hb_part (30 checks) and SIGNOFF PASS hb_top (31 checks), 24 hand-off files
with four SDC read-backs within 1 ps, and 16 of 17 own checks, in 83 min
18 s beside CI and other runs (`runs/release_2_2.rst`). The own check that
failed is the partition's placed-cell bound (`make cell-kinds`): 26,875
cells against 26,829, because this layout has 108 more hold buffers at
SRAM inputs and 378 more gates rebuilt by repair than release 2.1's. The
bound was left as it stands. The LEF abstracts equal release 2.1's pin by
pin. CI passed on ca2eae0, 8 of 8 steps in 21 min 42 s, from a fresh
clone with an empty HOME beside the release run.

## Release 2.1

Release 2.1 is commit ad713ff, the base for the next full-mask
tape-out. It mends four defects of release 2.0's RTL and lays both levels
out afresh from the mended RTL, on release 2.0's outlines, pins, power
grid, clock plan and spare-cell plan. No ECO was
made, so no script or patch is kept for one. Each defect has a test in the
project's own benches that fails on release 2.0's RTL and passes on the
mended one (`runs/release_2_1.rst`, section 2):

- Pairing no longer stops after a stray or lost edge and a long idle.
  Queued edges age: a queue is kept while its newest edge is at most
  1,536 ticks old and has expired by 1,617 ticks, and a head that a new edge of its polarity has outlived by
  1,536 ticks is removed, each counted as an orphan, and the pairing
  difference keeps its sign up to 4,096 ticks (interface specification,
  section 4.4). Partition run `long_idle`.
- The calendar drain reads one entry a cycle after full buckets, because
  the release sorter holds ten entries instead of eight. Partition run
  `drain_rate`: six full buckets in 24 cycles (28 before).
- No word or toggle of the APB crossing changes under a reset of either
  domain: the request and response words and both toggles have no reset,
  and each toggle is realigned only while the other half is unlinked. A
  read cut by a core reset ends with its value or with an error and data
  0, never without an error and with 0. Block run `core_reset` (its
  `reset_read` phase).
- Address 0x000C ends with an error, as every address outside the map.
  Block run `registers` (its `local_map` phase).

The layouts needed five changes, each found on a sign-off figure of an
earlier layout (`runs/release_2_1.rst`, section 3):

- The partition's pairing and sort channels grew from 90 and 110 um to
  110 and 120 um, because the new logic filled them and pushed the queue
  banks' hold buffers to the far side of the banks.
- The top's last capacitance repair cuts wires at 500 um instead of
  800 um, and its last setup repair keeps 0.5 ns of margin, because the
  router detours in the band and sign-off reads such nets at about twice
  the global routes' capacitance.
- A core_clk leaf that an output-buffer SRAM joins from over 100 um away
  gets a `sg13g2_buf_4` driver.
- The synthesis keeps the reset synchronizers' outputs as nets, because
  it had built the test-mode choice with a term through which
  `core_rst_n` reached the core registers past the synchronizer.

The partition's placed-cell bound grows with the cells that the mends add
(budgets, section 7).

From a fresh clone of that commit with an empty build folder, `make
signoff` built both levels, ran the sign-off command at each with the
release bars, wrote the hand-off and ran every own check: SIGNOFF PASS
hb_part (30 checks) and SIGNOFF PASS hb_top (31 checks), 24 hand-off files
with four SDC read-backs within 1 ps, 17 of 17 own checks, in 40 min 33 s
(`runs/release_2_1.rst`). An earlier start on 2abe76a failed the block's
clock check alone (228 ps of clock slew at a spare flip-flop, limit
150 ps), which 2b73758 mended; a start on 2b73758 passed everything, and
ad713ff adds a test of short core resets and the corrections of a design
review (design review section 9) to it, with the same layouts. The LEF
abstracts equal release 2.0's pin by pin. The block's hold slack is thin
(+0.016 ns at the fast corner). CI passed on ad713ff, 8 of 8 steps in
12 min 40 s, from a fresh clone with an empty HOME beside the release
run.

## Release 2.0

Release 2.0 is commit b3eff04.
Its RTL and bench are release 1.2's: the loss and error counters stop at
0xFFFF (interface specification, sections 6.2 to 6.4), and each level's
bench has the `saturate` run. Both levels were laid out afresh from that
RTL on release 1.2's floorplans, with outline, pins and pin order, macro
positions, power grid and clock plan unchanged, and now carry clusters of
spare cells, so that the next fix after tape-out can be made in the metal
layers alone.

A cluster holds two flip-flops of the level's own kind (scan, with
asynchronous reset), NAND2, NOR2 and inverters in pairs, XOR2, XNOR2,
MUX2, AOI21, OAI21, a `sg13g2_buf_8` for long ECO wires, an antenna diode
and a spare tie-high and tie-low, with every input tied to one of the
cluster's five tie-low cells and every output open (floorplan section 9).
The flow places the clusters after the first global placement, on a
lattice whose pitch follows from the reach that each level asks (150 um in
the partition, 250 um at the top), adds clusters where registers beside
the macros are still out of reach, and drops those that no register
needs. Every spare cell is FIXED and do-not-touch (the flip-flops from the
clock tree on), so repair, buffering, fill and the sweep of unloaded cells
leave it. Spare flip-flops sit on the
`core_clk` tree as balanced sinks and join no scan chain. `make
check-spares` reads each level's placed and final database against the
plan and writes the list of spares (instance, kind, location) that the
hand-off carries; it was seen to fail with a needed cluster removed and
with a spare output wired to a design net. A reviewer who had no part in
the plan read it and the insertion script before the first layout with
spares and found four major and seven minor faults (design review section
8, R46 to R56), each answered before that layout.

From a fresh clone of that commit with an empty build folder, `make
signoff` built both levels, ran the sign-off command at each with the
release bars, wrote the hand-off and ran every own check: SIGNOFF PASS
hb_part (30 checks) and SIGNOFF PASS hb_top (31 checks), 24 hand-off files
with four SDC read-backs within 1 ps, 17 of 17 own checks, in 1 h 41 min
36 s (`runs/release_2_0.rst`). The partition's power rose by 0.50 mW
against the same RTL laid out without spares. CI passed on the same commit,
8 of 8 steps in 15 min 59 s, on f58f52d, which differs from it in
documents only, in 23 min 25 s beside the release run, and on 7d3a150,
which adds `make check-space-markers` and records, in 20 min 2 s alone on
the machine of the release run.


## Release 1.2

Release 1.2 is commit 1b1403f. It made the loss and error counters
saturate as a functional ECO on release 1.1.1's routed databases of both
levels (`doc/eco.rst`), signed off with the release bars as four
configurations (`runs/release_1_2.rst`). Its ECO material (patches, ECO
configurations, frozen tables and make rules) left the tree with release
2.0, whose RTL holds the change; the general ECO scripts stay in `eco/`.
Release 1.2 is rebuilt from its own commit: a clone checked out at
1b1403f, with `build/` empty, runs `make signoff` there as its record
describes.

## Release 1.1.1

Release 1.1.1 is commit b77bc7e. It keeps the RTL, constraints, layout
scripts, sign-off settings and layouts of release 1.1 and adds tests for
the mutants that release 1.1's sign-off left alive and a test at the
ports can reach: a check in every block run of what `apb_prdata` and
`apb_pslverr` hold outside a transfer, a directed APB-reset phase, and
the runs `top:trailing` (rising edges one fine unit either side of each
channel's stale and pileup boundaries), `top:cluster_ring` (a full
cluster history at each of its 31 ring positions), `top:boundary` (hits
timed at frame boundaries) and `part:stale_idle` (a stale rising edge as
each channel's last edge, then idle cycles). The interface specification
now states what the APB outputs hold outside a transfer (section 2.4)
and the pipeline rule from the merge to the link (section 4.7). Every
existing run keeps its stimulus and checks, and the power runs are
unchanged, so the power figures equal release 1.1's.

From a fresh clone of that commit with an empty build folder, `make
signoff` built both levels, ran the sign-off command at each with the
release bars, wrote the hand-off views and ran every own check: SIGNOFF
PASS hb_part (30 checks) and SIGNOFF PASS hb_top (31 checks), four SDC
read-backs within 1 ps, 13 of 13 own checks, 47 min 15 s
(`runs/release_1_1_1.rst`). Its DEFs equal release 1.1's byte for byte.
The block's benches now catch 27 of 30 drawn mutants (bar 26) and 19 of
20 in control logic, the partition's 30 of 30 and 18 of 20. Each new
test was seen to fail with its mutant switched on, by the mutant's own
command line (record, section 4). `signoff/pending` is empty.

## Release 1.1

Release 1.1 is commit 5e6ca26. It puts the registers that load on an
enable behind clock gates (`runs/power_01_breakdown.rst`,
`runs/power_02_clock_gating.rst`): the partition fell from 26.74 to
12.91 mW and the block from 140.02 to 77.89 mW. Its release run passed
the partition and failed the block on its mutants check alone (25 of 30
caught, bar 26), since the testbench was locked for that change
(`runs/release_1_1.rst`). Release 1.0.1 was the last release signed off
at both levels before release 1.1.1.

## Release 1.0.1

Release 1.0.1 is commit 690b1f5. From a fresh clone of that commit with an
empty build folder, `make signoff` passed both levels with the release
bars (SIGNOFF PASS hb_part, 30 checks, and SIGNOFF PASS hb_top, 31
checks), the hand-off and all 13 own checks, in 50 min 19 s
(`runs/release_1_0_1.rst`). It added a read-back of the partition's
timing views against its extracted netlist at each corner (`make
check-views`, `runs/hb_part_08_view_outputs.rst`). The previous release,
1.0, is commit b937aa1 (`runs/release_1_0.rst`). The repository carries
no tags; each release is named by its commit.

## Left out or open

- A metal-only ECO has not been tried on the spare cells; that is the
  next job. Floorplan section 9.6 states the steps and the hazards that
  the review found (R50).
- Spare flip-flops hang on `core_clk` only. An ECO in the top's `pclk`
  domain must move a spare's clock pin onto a `pclk` leaf.
- The kit's extra rule decks. The command's release bar leaves them out
  above 10,000 cells, at both levels, so they are run on the same layouts
  outside sign-off. On the release 2.2.1 run's partition layout the DRC
  with every extra rule (`make drc-extra-part`, 862 rules) passed with no
  marker, in 1,195 s. The block's extra decks were not run on release
  2.1's, 2.2's or 2.2.1's layout.
  On release 2.0's block layout `make drc-extra-top` was stopped with its
  front-end (`extra0`) and latch-up (`extra4`) decks unfinished after
  2 h 6 min; the other decks found four M2.b markers, which `make
  check-space-markers` does not find on the whole GDS (the DRC reads each
  partition cut to its edge region), and eight M4.d markers on polygons of
  0.1449 um2 or more whole (`make check-area-markers`; rule 0.144 um2)
  (release 2.0 record). On earlier layouts the block's latch-up deck never
  ended, once stopped by the command's own 180-minute time-out.
- The density rules, at both levels, since no metal fill is drawn.
- No locked limit was found to misstate the requirements.

The hand-off views come from `make handoff`, which writes each level's
GDS, LEF, Liberty at the slow, typical and fast corners, netlist, sign-off
SPEF of each corner, one SDC a mode and the list of spare cells into
`build/handoff/LEVEL/`, with a checksum list. The SDCs are written by the timer from the final database,
so they stand alone, and each is read back in a fresh session. The
integration notes (`doc/integration.rst`) give the outline, pins, supply
straps, clocks, resets, exceptions, scan chains, programming and each view
with what made it and what read it back.

## Known weaknesses

Release 2.2.1 leaves these gaps. The block's benches leave one mutant
alive that release 2.2's draw took: the constant of the trailing time's
age test `age[10:9] == 2'b11` in the pairing, changed so that a trailing
time is forgotten at 1,024 ticks instead of 1,536. Only a rising edge
delivered 1,024 to 1,535 ticks after the channel's last trailing edge and
not later than it tells the two apart, and no block run presents one; it
has no test yet. An edge delivered 4,096 ticks or more after its coarse
count is taken a lap later (interface specification, section 2.2). The
queue's expiry between 1,537 and 1,617 ticks is still not tested tick by
tick. The partition's hold margins and its Metal5 capacitance rest on
one layout each (release 2.2's for the margins, the first layout with
them for Metal5); the closest hold path across the partition boundary is
now +0.082 ns in flat timing, against +0.154 ns in release 2.2. The
partition's placed cells are 640 under their bound, and 894 of them are
tie cells, one for each constant SRAM input: the layout tool's repair
gives every pin of a block its own tie cell, and in a trial it split
again the tie cells that had been shared between neighbouring pins
(record, section 3).

Release 1.2's new runs leave these gaps, which release 2.1 keeps, since
its bench changes add the four defects' tests and nothing else.
`COUNT_LOST` is driven across
0xFFFF by four partition losses in one cycle, never by the five-event
cycle of four losses and a buffer drop. The partition's expected
`COUNT_INTAKE_OVERFLOW` is taken from the edges presented less those
granted, which `COUNT_ORPHAN` shows, so it is a consistency check of two
registers rather than an independent model. Some checks of the existing
runs (the partition's counter sums, the block's hits-plus-losses sum) use
modulo arithmetic and would be wrong near 0xFFFF, which no existing run
reaches. At the block, the partitions' saturating branch is reached only
by the partition's bench.

Mutants that no test at the ports reaches survive, each listed with its
reason in the release record. At the block they are release 2.0's four: a
clock gate's test enable stuck at 0 (it acts only while `scan_en` is
high; the scan flush's self-test shows a gate so tied), a calendar entry
time without reset (it loads a reset register at every edge), the output
buffer's second word without reset (written before it is read) and a port
gate that opens every cycle (it loads a word that nothing reads). At the
partition they are a slot choice stuck on, which changes `sort_data` only
while `sort_valid` is low, where the stream leaves it undefined, a
pipeline valid flag without reset, and a new entry in the release
sorter's tenth slot marked complete, which reaches no output because only
a bucket's last entry can land in that slot. None is proved equivalent:
these are reasons, not proofs.

The release 2.1 tests leave these gaps (record, section 6). The queue's
expiry is tested at 1,496 ticks (kept) and from 2,100 ticks on, not
between 1,537 and 1,617 ticks, where the 64-tick steps and the 16-cycle
sweep decide it. The APB-reset half of the crossing's mend rests on its
structure, since a simulation without delays cannot show a part-cleared
word. Core resets are placed across `CLUSTER_WINDOW` accesses only, at
one clock ratio. The drain rate is measured in one partition with
`sort_ready` high. The block's hold slack at the fast corner is
+0.016 ns, and its setup closure rests on the last repair's 0.5 ns
margin: before it, layouts of the same RTL lay between -0.755 and
+1.118 ns at sign-off.

The timing test at frame boundaries (`top:boundary`) holds the pipeline
to the rule that interface specification 4.7 now states, which binds a
later change of the pipeline's length only through its fixed latency. A
lost falling edge can still yield one hit with the wrong width before
pairing is back in step. The block's view read-back judges only inputs whose own port net and
whose clock's port net are light: release 2.0's `pclk` port net carries
0.1 pF, on whose lumped pin the budget's driving cell comes out 11.8 ps
later at slow than on the routed net, so the `pclk` inputs lay 12 to
17 ps from sign-off while the view equalled the extracted netlist within
0.8 ps (release 2.0 record, section 5). A chip's own clock driver on that
port sees the same difference. The broadcast write of
`PART_DELIVERY_DELAY` ends on the addressed partition's answer, which
relies on the four partitions answering a register write in the same
cycle. After a burst the calendar drain can fall tens of ticks behind its
due time, and the specification does not bound how long it takes to catch
up. The top's cell count exceeds its estimate, mostly by the 31-hit
cluster history and the repair that carries long wires across the L. With
the clock gates, the insertion delay at the block's registers rose by
0.71 ns at slow, because the partition's own tree is deeper below its
gates and the top's tree is balanced against it; it rose by 0.38 ns more
in release 2.1's layout. The partition's power is judged at
one edge a cycle, which barely reads the calibration table, and the block
counts each partition at that run's power.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification: architecture, pipeline, floorplan, clocking, power, test |
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, reset behaviour and ordering rules |
| [doc/budgets.rst](doc/budgets.rst) | Partition size, port budgets, power grid and cells by kind, derived |
| [doc/floorplan.rst](doc/floorplan.rst) | Top outline, partitions, channels, pins, grid and clock tree, and the spare cells of both levels, derived |
| [doc/integration.rst](doc/integration.rst) | Integration notes and the hand-off views |
| [doc/eco.rst](doc/eco.rst) | The release 1.2 ECO: changed registers, cone copy, placement, routing, frozen check (its scripts stay in `eco/`) |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the test or run that covers each |
| [runs/README.rst](runs/README.rst) | Runs table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The tools, their versions and the step each runs |

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, the synthesis, layout, simulation and equivalence tools listed
in `tools/README.rst`, and the `signoff` command, which is the project's
sign-off and also writes the parasitics that the timing views and flat
timing read. `build/` holds every result and may be a link to a scratch
disk.

| Command | Result |
|---|---|
| `make gds-part views-part` | Partition GDS, sign-off parasitics, LEF and Liberty per corner |
| `make gds-top views-top` | Block GDS with the partitions merged, and its views |
| `make handoff` | Hand-off views of both levels in `build/handoff/`, SDCs read back |
| `make record` | The main figures of both levels written to `runs/signoff.csv` |
| `make signoff` | Both levels to GDS and sign-off with the release bars, the hand-off and every own check |
| `make check-flat-timing check-clocks` | Flat timing and clock arrivals across the hierarchy |
| `make check-views` | The block's Liberty and LEF read back against its sign-off, and the partition's Liberty against its extracted netlist |
| `make cell-kinds` | Each level's placed cells counted by kind, spares apart |
| `make check-spares` | Spare clusters of both levels' placed and final databases, their lists, and the check's self-test |
| `make doc/hb_part_spares.png doc/hb_top_spares.png` | Pictures of both levels with the spare clusters marked |
| `make power-breakdown` | Sign-off power of both levels by unit, kind and register group |
| `make drc-extra-top` | The block's DRC with the kit's extra rules, outside sign-off (hours) |
| `make drc-extra-part` | The partition's DRC with the kit's extra rules, outside sign-off (about 15 minutes) |
| `make check-area-markers` | Minimum-area markers of that run, measured on the whole GDS |
| `make check-space-markers` | Metal spacing markers of that run's back-end deck, checked again on the whole GDS, and its self-test on the cut layout |
| `make ci` | The CI steps (the test command of `.ci/run`) |

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks of both levels side by side, the
partition's flow through global placement with its spares in place, its
floorplan, constraint and equivalence checks, the spare check on the
placed partition and its self-test, the floorplan check's self-tests, and
the early constraint checks of both levels.
