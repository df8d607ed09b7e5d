# Hawksbill-HB

Hawksbill-HB is the 64-channel time-over-threshold hit builder of a PET
readout chip, in IHP SG13G2 at 104 MHz. It pairs the rising and falling
edges of 64 delay-line TDC channels into hits, calibrates and corrects their
times, sorts them by leading edge and sends them in 2,048-cycle frames over a
64-bit valid/ready link. The block (`hb_top`) holds four identical hardened
partitions (`hb_part`, 16 channels and 4 SRAMs each), a merge, clustering,
framing, a 256x64 output buffer and an APB register file.

![Routed block](doc/hb_top_layout.png)

The routed block, L-shaped with the serializer's notch at the upper right:
three partitions on the bottom row, the fourth above the band, the top's
logic in the strip at the inner corner (`make doc/hb_top_layout.png`, layout
of release 1.1, commit 5e6ca26, from a working checkout whose DEF equals the
release runs' of releases 1.1 and 1.1.1). Release 1.2's ECO changed a few
hundred cells of each level in place, which this picture's scale does not
show.

The targets and the figures measured against them are listed below. Every
figure comes from the release run of release 1.2 (commit 1b1403f, section
Release 1.2) on the ECO levels unless the Run column names another;
`runs/README.rst` keeps every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS with the release bars | ECO: SIGNOFF PASS (31 checks); frozen release 1.1.1: SIGNOFF PASS (30 checks) | release run, `build/signoff/hb_part_eco`, `build/signoff/hb_part` |
| Sign-off, block | SIGNOFF PASS with the release bars | ECO: SIGNOFF PASS (32 checks); frozen release 1.1.1: SIGNOFF PASS (31 checks); extra rule decks left out, as at any release of this size | release run, `build/signoff/hb_top_eco`, `build/signoff/hb_top` |
| ECO against the frozen layout | no start cell moved or resized; ports, pins, outline and clock tree kept | partition 410 cells added, 292 removed; block 177 added, 111 removed; 0 resized, 0 moved at both | release run, frozen check |
| Power, partition (`edge_rate` run) | at most 22.0 mW | 12.92 mW (12.91 mW in release 1.1.1, 26.74 mW in release 1.0.1) | release run, goals |
| Power, block (`workload` run, 104 MHz) | at most 118.0 mW | 77.90 mW, of which 4 x 12.92 mW in the partitions (77.89 mW in release 1.1.1, 140.02 mW in release 1.0.1) | release run, goals |
| Outline, partition | die area at most 1,450,483 um2 | 1,450,482 um2 (1,249.92 x 1,160.46 um) | release run, goals |
| Outline, block | die area at most 12,150,000 um2 | 12,150,000 um2 (L in a 4,050 x 3,000 um box) | release run, goals |
| Core clock, slow corner, 5% OCV, setup | 9.6 ns, slack >= 0 | partition +0.306 ns, block +0.342 ns | release run |
| Hold, fast corner | slack >= 0 | partition +0.110 ns, block +0.129 ns | release run |
| Scan shift at 25 MHz (40 ns) | slack >= 0 | partition +24.341 ns, block +7.346 ns setup; hold as above | release run |
| Flat timing across the hierarchy | slack >= 0 | setup +0.307 ns, hold +0.121 ns, +0.151 ns across the partition boundary | `make check-flat-timing`, release run |
| Edges accepted per 1,000 cycles | >= 1000 | 1000 | partition bench `edge_rate` |
| Falling edge to sort-buffer write | <= 13 cycles | 8 | partition bench `latency` |
| Hits delivered per 1,000 cycles at 1.6 Mhit/s | >= 984 | 984 | block bench `workload` |
| Loss with random arrivals at the same rate | counted | 0 ppm | block bench `random_load` |
| Static IR drop per rail | partition 2.0%, block 1.0% | partition 0.047%, block 0.077% (fed at the chip's TopMetal2 crossings) | release run |
| Partition size | about 17,000 cells (est.); placed cells at most release 1.0's 24,926 | 17,516 synthesized, 24,825 placed | release run |
| Top size | about 14,500 cells (est.); placed cells at most release 1.0's 32,485 | 17,420 synthesized, 30,525 placed | release run |
| Utilization at the floorplan | partition sized at 52% | 51.1% (window 49% to 55%), 55.0% after placement | `make check-floorplan-part`, release 1.1.1 run; the ECO's final DEF passes the same check |
| Channels between partitions | <= 100 um | 55.7 um | `make check-floorplan-top`, release run |
| core_clk insertion delay at the block's registers | reported for integration | mean 2.748 ns slow, 1.197 ns fast; partitions' registers 2.449 to 2.853 ns slow | `make check-clocks`, release run |
| Partition registers across the hierarchy | within 0.5 ns of the top's mean | 0.198 ns worst at slow, 0.073 ns at fast | `make check-clocks`, release run |
| Scan chains | full scan, no chain mixes clocks | 20 chains flushed: 16 x 1,086 or 1,087, 3 x 1,694 or 1,695, 125 (pclk) | `make check-scan-top`, release run |
| Withdrawn two-port 1024x32 | none | none; the kit set-up leaves out its views | `make check-floorplan-part` |
| Coverage, lines and branches | >= 90% | partition 100%, 100%; block 99.8%, 99.2% | release run, patched RTL |
| Mutants caught, all and control | >= 85% (26 of 30), >= 70% | partition 100%, 90.0%; block 90.0%, 95.0% (27 of 30 and 19 of 20) | release run, patched RTL |
| Hand-off views read back | SDCs within 1 ps; block Liberty within 10 ps of its sign-off at light inputs; partition Liberty within 15 ps of its extracted netlist | 4 SDCs within 1 ps; block Liberty -0.3 to +5.9 ps setup and -6.5 to -0.8 ps hold at slow, none more than 10 ps off at any corner; partition Liberty -7.6 to +13.2 ps at the inputs and -2.2 to +1.6 ps at the outputs | `make eco-handoff`, `make check-views` on the ECO levels, release run |

## Release 1.2

Release 1.2 is commit 1b1403f. Its loss and error counters stop at 0xFFFF
(`COUNT_INTAKE_OVERFLOW`, `COUNT_QUEUE_FULL`, `COUNT_ORPHAN`,
`COUNT_OVER_WIDTH`, `COUNT_LATE`, `COUNT_AHEAD` and `COUNT_BUCKET_FULL` in
each partition, `COUNT_SYNC_ERROR`, `COUNT_OBUF_DROPPED` and `COUNT_LOST`
at the block), and a counter that takes several events in one cycle adds
them and stops there. The event counters keep wrapping, and the interface
specification (sections 6.2 to 6.4) tells software to read them at least
once a second. No register, port or frame field changed.

The change was made as a functional ECO on release 1.1.1's routed
databases of both levels, because those layouts have gone to the chip
(`doc/eco.rst`). Release 1.1.1's RTL, bench, constraints, design files and
layout scripts stay as they are, and make still rebuilds its layouts,
whose DEFs the ECO checks against `eco/frozen.sha256` before it starts.
Everything the ECO changes lives in `eco/`: the RTL patch, the bench
patch, the changed registers, the scripts that copy the changed
registers' fan-in cones from the patched RTL's netlist into the routed
database (`eco/cones.py`, `eco/netlist.tcl`), repair and place the new
cells on fill and swept sites without moving any frozen cell
(`eco/place.tcl`), and reroute the touched nets (`eco/route.tcl`). The
partition's ECO comes first; the block's ECO then holds the partition
ECO's views and GDS. The ECO's sign-off configurations
(`signoff/hb_part_eco.toml`, `signoff/hb_top_eco.toml`) keep the frozen
configurations' settings, name the patched RTL and bench, and compare
each layout with release 1.1.1's by a `[frozen]` table whose exceptions
are the swept gates alone.

From a fresh clone of that commit with an empty build folder, `make
signoff` rebuilt release 1.1.1's levels (their DEFs equal its release
run's), made both ECOs and ran the sign-off command on all four
configurations with the release bars: SIGNOFF PASS hb_part (30 checks),
hb_top (31), hb_part_eco (31) and hb_top_eco (32). The ECO's hand-off
wrote 22 files with four SDC read-backs within 1 ps, and all 13 own
checks passed on the ECO levels, in 100 min 4 s (`runs/release_1_2.rst`).
The frozen check held ports, pins, pin order, outline, clock tree and
placement at both levels: the partition gained 410 cells and lost 292,
the block gained 177 and lost 111, and no start cell was resized or
moved. Setup, hold, IR drop and the bench figures equal release 1.1.1's;
power rose by 3 uW in the partition and 17 uW in the block. Each new run
fails on the frozen RTL (`make eco-new-runs-on-frozen`). CI passed on the
same commit, 6 of 6 steps in 17 min 33 s.

![Partition ECO](doc/hb_part_eco.png)

The partition after the ECO, its 410 new cells in red (`make
doc/hb_part_eco.png`, from a working checkout whose DEF equals the release
run's). They lie in the channel to the left of the calibration table's
SRAM (lower right), near the counter registers that they feed.

![Block ECO](doc/hb_top_eco.png)

The block after the ECO, its 177 new cells in red (`make
doc/hb_top_eco.png`, likewise), in the top's logic below the fourth
partition, near the counter registers that they feed.

| Command | Result |
|---|---|
| `make eco-src` | The patched copy of the RTL and bench in `build/eco/src` |
| `make eco-part`, `make eco-views-part` | The partition ECO, its GDS, parasitics, LEF and Liberty views |
| `make eco-top`, `make eco-views-top` | The block ECO with the partition ECO inside, and its views |
| `make eco-signoff-top` | Sign-off of the partition ECO, then of the block ECO |
| `make eco-frozen-tables` | The built frozen tables against the committed ones |
| `make eco-handoff`, `make eco-own-checks` | Hand-off views and own checks of the ECO levels |
| `make eco-new-runs-on-frozen` | The new bench runs against the frozen RTL, where they must fail |
| `make eco-record` | The ECO levels' rows in `runs/signoff.csv` |

## Release 1.1.1 (previous)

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

- The kit's extra rule decks on the ECO levels. The release bars leave
  them out at both levels. The partition ECO's DRC with every extra rule
  (862 rules, `signoff run signoff/hb_part_eco.toml --only drc`, on a
  layout whose DEF equals the release run's) found no marker in 892 s.
  The block ECO's extra decks were not run; on the frozen block they ran
  for hours and the latch-up deck never ended (below).
- The wires that the ECO's detailed router moved to make way, clock wires
  among them: the frozen check judges cells, places, pins and the clock
  tree's cells and sinks, not wires. The release 1.2 record counts them.
- The kit's extra rule decks at the block. The command's release bar
  leaves them out above 10,000 cells, at both levels. They are run on the
  same layouts outside sign-off: `make drc-extra-top` for the block and
  `make drc-extra-part` for the partition (release 1.1.1 record,
  section 5). The block's latch-up deck with rules LU.c and LU.c1
  (`extra4`) has never ended: on release 1.0.1's layout the command
  stopped it at its 180-minute time-out, on release 1.1's layout the run
  was stopped unfinished after 2 h 0 min, and on release 1.1.1's layout
  it was stopped unfinished after 5 h 7 min, past its 300-minute limit,
  which the command had not yet enforced. The latch-up rules LU.c and LU.c1 are therefore not checked at the block; the partition's run of the same deck passed. Every other extra deck ended on this layout with no marker but the three below.
  On the release 1.1.1 layout the partition's DRC with every extra rule
  (`make drc-extra-part`) passed: all nine decks, the four latch-up decks
  among them, found no marker, in 827 s. The partition's whole sign-off
  run without the release bars, which keeps every extra rule (862 rules
  against 590), also ended SIGNOFF PASS hb_part with 30 checks (`make
  signoff-part SIGNOFF_FLAGS=`, run as `signoff run signoff/hb_part.toml`,
  16 min 23 s).
- Three minimum-area markers (two M4.d, one M5.d) of the block's extra
  deck `extra5` lie on polygons that the command's cut of each partition
  to its edge region splits; this is a fault of the command's cut, not of
  the layout. The own check that stands in for them is `make
  check-area-markers`, which measures each marked polygon whole on the
  block's GDS: 9.289, 0.1449 and 30.427 um2 against the rule's 0.144 um2.
- The density rules, at both levels, since no metal fill is drawn.
- No locked limit was found to misstate the requirements.

The hand-off views come from `make handoff`, which writes each level's
GDS, LEF, Liberty at the slow, typical and fast corners, netlist, sign-off
SPEF of each corner and one SDC a mode into `build/handoff/LEVEL/`, with a
checksum list. The SDCs are written by the timer from the final database,
so they stand alone, and each is read back in a fresh session. The
integration notes (`doc/integration.rst`) give the outline, pins, supply
straps, clocks, resets, exceptions, scan chains, programming and each view
with what made it and what read it back.

## Known weaknesses

Release 1.2's new runs leave these gaps. `COUNT_LOST` is driven across
0xFFFF by four partition losses in one cycle, never by the five-event
cycle of four losses and a buffer drop. The partition's expected
`COUNT_INTAKE_OVERFLOW` is taken from the edges presented less those
granted, which `COUNT_ORPHAN` shows, so it is a consistency check of two
registers rather than an independent model. Some checks of the existing
runs (the partition's counter sums, the block's hits-plus-losses sum) use
modulo arithmetic and would be wrong near 0xFFFF, which no existing run
reaches. At the block, the partitions' saturating branch is reached only
by the partition's bench. The ECO's detailed router moves wires of nets
that the edit did not touch, clock wires among them.

Mutants that no test at the ports reaches survive at releases 1.1.1 and 1.2, each
listed with its reason in the release record: at the block a clock
gate's test enable stuck at 0 (it acts only while `scan_en` is high; the
scan flush's self-test shows a gate so tied), a calendar entry time
without reset (it loads a reset register at every edge), the output
buffer's second word without reset (written before it is read) and a port
gate that opens every cycle (it loads a word that nothing reads); at the
partition a slot choice stuck on, which changes `sort_data` only while
`sort_valid` is low, where the stream leaves it undefined, and a pipeline
valid flag without reset. None is proved equivalent: the command's
proofs of the four block survivors did not end, the slot choice's found
that difference, and the valid flag's stopped undecided.
The timing test at frame boundaries (`top:boundary`) holds the pipeline
to the rule that interface specification 4.7 now states, which binds a
later change of the pipeline's length only through its fixed latency. A
lost falling edge can still yield one hit with the wrong width before
pairing is back in step. The block's view read-back differs from sign-off
by 9 to 10 ps at `scan_in[19]`, where the view equals the extracted netlist,
so the difference lies in the check's rebuilding of sign-off's reference
arrival, which was not traced further. The broadcast write of
`PART_DELIVERY_DELAY` ends on the addressed partition's answer, which
relies on the four partitions answering a register write in the same
cycle. After a burst the calendar drain can fall tens of ticks behind its
due time, and the specification does not bound how long it takes to catch
up. The top's cell count exceeds its estimate, mostly by the 31-hit
cluster history and the repair that carries long wires across the L. With
the clock gates, the insertion delay at the block's registers rose by
0.71 ns at slow, because the partition's own tree is deeper below its
gates and the top's tree is balanced against it. The partition's power is judged at
one edge a cycle, which barely reads the calibration table, and the block
counts each partition at that run's power.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification: architecture, pipeline, floorplan, clocking, power, test |
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, reset behaviour and ordering rules |
| [doc/budgets.rst](doc/budgets.rst) | Partition size, port budgets, power grid and cells by kind, derived |
| [doc/floorplan.rst](doc/floorplan.rst) | Top outline, partitions, channels, pins, grid and clock tree, derived |
| [doc/integration.rst](doc/integration.rst) | Integration notes and the hand-off views |
| [doc/eco.rst](doc/eco.rst) | The release 1.2 ECO: changed registers, cone copy, placement, routing, frozen check |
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
| `make signoff` | Both frozen levels to GDS and sign-off with the release bars, both ECO levels and their sign-off, the ECO's hand-off and every own check on it |
| `make check-flat-timing check-clocks` | Flat timing and clock arrivals across the hierarchy |
| `make check-views` | The block's Liberty and LEF read back against its sign-off, and the partition's Liberty against its extracted netlist |
| `make cell-kinds` | Each level's placed cells counted by kind |
| `make power-breakdown` | Sign-off power of both levels by unit, kind and register group |
| `make drc-extra-top` | The block's DRC with the kit's extra rules, outside sign-off (hours) |
| `make drc-extra-part` | The partition's DRC with the kit's extra rules, outside sign-off (about 15 minutes) |
| `make check-area-markers` | Minimum-area markers of that run, measured on the whole GDS |
| `make ci` | The CI steps (the test command of `.ci/run`) |

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks of both ECO configurations, on the
patched RTL and bench, the partition's flow through global
placement with its floorplan, constraint and equivalence checks, the
floorplan check and its self-tests, and the early constraint checks of both
levels.
