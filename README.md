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
logic in the strip at the inner corner (`make doc/hb_top_layout.png`).

## Status

Both levels are signed off. `signoff run signoff/hb_part.toml --record`
ended **SIGNOFF PASS hb_part** (29 checks, out folder
`build/signoff/hb_part`, commit 347f8fa), and `signoff run
signoff/hb_top.toml --record` ended **SIGNOFF PASS hb_top** (30 checks,
`build/signoff/hb_top`, commit 3766d34), with the partitions' own run
passing the block's `levels` check. `signoff/pending` is empty.

The block's sign-off leaves out the kit's extra rule decks, as the
command's release bar does above 10,000 cells, because their front-end and
latch-up decks had not ended after more than two hours on this die. The
partition's run keeps every extra rule. The other four extra decks were run
alone on the final block (`make drc-extra-top`, `build/so/top_drc_extra`,
commit 3766d34). Three found nothing, and one found a single Metal3
minimum-area marker (M3.d) on a partition via landing 2 um inside the
partition's top edge. The command reads each signed-off partition cut down
to its edge region, and the marker's polygon of 0.058 um2 is such a cut
piece: whole, it measures 0.711 um2 against the rule's 0.144
(`make check-area-markers`). The previous layout showed 8 such M4.d markers
(0.1449 um2 whole). The front-end and latch-up decks of that run had not
ended after 2 h 40 min, when this was written. The density rules were not run at either level, since no
metal fill is drawn.

The RTL was frozen at commit 4cf4729 and changed once since, at commit
32648a6, for four cases of a second review that failing tests showed
(design review R13, R15, R17 and R18): stale rising edges in pairing, a
programmable calendar delivery delay, `frame_sync` at coarse count 0 only,
and a 31-hit cluster history.

The table below gives each target against its measured figure and names
the run it comes from; `runs/README.rst` keeps every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS | `build/signoff/hb_part`, 347f8fa |
| Sign-off, block | SIGNOFF PASS | SIGNOFF PASS (extra rule decks left out, as at a release) | `build/signoff/hb_top`, 3766d34 |
| Core clock, slow corner, 5% OCV, setup | 9.6 ns, slack >= 0 | partition +0.265 ns, block +1.008 ns | sign-off runs above |
| Hold, fast corner | slack >= 0 | partition +0.085 ns, block +0.094 ns | sign-off runs above |
| Scan shift at 25 MHz (40 ns) | slack >= 0 | partition +24.27 ns setup, block +7.948 ns | sign-off runs above |
| Flat timing across the hierarchy | slack >= 0 | func +0.073 ns setup, +0.037 ns hold; shift +7.884, +0.006 | `make check-flat-timing`, 3766d34 |
| Edges accepted per 1,000 cycles | >= 1000 | 1000 | partition bench `edge_rate` |
| Falling edge to sort-buffer write | <= 13 cycles | 8 | partition bench `latency` |
| Hits delivered per 1,000 cycles at 1.6 Mhit/s | >= 984 | 984 | block bench `workload` |
| Loss with random arrivals at the same rate | counted | 0 hits lost of those offered (0 ppm) | block bench `random_load` |
| Static IR drop per rail | partition 2.0%, block 1.0% | partition 0.10%, block 0.09% (fed at the chip's TopMetal2 crossings) | sign-off runs above |
| Power, block workload at 104 MHz | reported | 140.0 mW, of which 4 x 26.9 mW in the partitions | block sign-off |
| Partition size | about 17,000 cells (est.) | 18,218 synthesized, 26,127 placed | partition sign-off |
| Top size | about 14,500 cells (est.) | 19,672 synthesized, 29,021 placed | block sign-off |
| Channels between partitions | <= 100 um | 55.7 um | `make check-floorplan-top` |
| Partition utilization at placement | starts at 52% | 55.6% of the area outside macros and halos | `make check-floorplan-part` |
| core_clk insertion delay at the block's registers | reported for integration | mean 2.20 ns slow, 0.89 ns fast; partitions' registers 1.99 to 2.19 ns slow | `make check-clocks`, 3766d34 |
| Clock skew, partition registers across the hierarchy | port registers within 0.5 ns of the mean | 0.217 ns worst (u_part1, slow) | `make check-clocks` |
| Scan chains | full scan, no chain mixes clocks | 20 chains flushed: 16 x 1,086 or 1,087, 3 x 1,693, 125 (pclk) | `make check-scan-top` |
| Withdrawn two-port 1024x32 | none | none; the kit set-up leaves out its views | `make check-floorplan-part` |
| Coverage, lines and branches | >= 90% | partition 100%, 100%; block 99.5%, 99.1% | sign-off runs above |
| Mutants caught, all and control | >= 85%, >= 70% | partition 96.7%, 90.0%; block 86.7%, 85.0% | sign-off runs above |

The placed partition holds about 8,000 more cells than synthesis: hold
buffers into the SRAMs (the macros' address hold times exceed a flip-flop's
clock-to-output delay), the clock tree, port buffers, antenna diodes and
tie cells. The top's logic exceeds its estimate by about 5,300 cells, which
the 31-hit cluster history takes: 31 entries of channel and time, and a
comparator for each. `WALK_SEGMENTS` is set to 16, the smallest size
accepted, which brings the placed partition nearest its estimate. Nothing
was padded or cut.

The outline is fixed: an L whose bounding box is 4,050 x 3,000 um with the
notch above and right of (2,079.84, 1,470.42) um, and partitions of
1,249.92 x 1,160.46 um. Later RTL changes need a reason from a report, a
review or a failing test.

Known weaknesses: mutants that no port shows survive at the block (a
calendar entry time without reset, `apb_pslverr` and `apb_prdata` outside
an access, the cluster stage's ready, a clock gate's test enable); a lost
falling edge can still yield one hit with the wrong width before pairing is
back in step; the block's hold margin in flat timing at shift is 6 ps; the
block's scan stitcher repeats parts of the partition's.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification: architecture, pipeline, floorplan, clocking, power, test |
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers, reset behaviour and ordering rules |
| [doc/budgets.rst](doc/budgets.rst) | Partition size, port budgets and power grid, derived |
| [doc/floorplan.rst](doc/floorplan.rst) | Top outline, partitions, channels, pins, grid and clock tree, derived |
| [doc/integration.rst](doc/integration.rst) | Hand-off views and integration notes |
| [doc/design_review.rst](doc/design_review.rst) | Plan review findings and the tests that cover them |
| [runs/README.rst](runs/README.rst) | Runs table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The tools, their versions and the step each runs |

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, the synthesis, layout, simulation and equivalence tools listed
in `tools/README.rst`, and the `signoff` command, which is the project's
sign-off. `build/` holds every result and may be a link to a scratch disk.

| Command | Result |
|---|---|
| `make gds-part views-part` | Partition GDS, LEF and Liberty per corner |
| `make gds-top` | Block GDS with the partitions merged |
| `make handoff` | Hand-off views of both levels in `build/handoff/` |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command at each level, and the project's own checks |
| `make drc-extra-top` | The block's DRC with the kit's extra rules, outside sign-off (hours) |
| `make check-area-markers` | Minimum-area markers of that run, measured on the whole GDS |
| `make ci` | The CI steps (the test command of `.ci/run`) |

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks at both levels, the partition's flow through global
placement with its floorplan, constraint and equivalence checks, the
floorplan check's self-test, and the early constraint checks of both levels.
