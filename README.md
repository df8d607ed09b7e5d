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

The partition is signed off: `signoff run signoff/hb_part.toml` ended
**SIGNOFF PASS hb_part** on the layout of commit fb69529. The block is
**not signed off**. Its whole run (`build/signoff/hb_top`, layout of
commit 8bada67) passed every check it finished. DRC had not finished: the
main rules passed, four of the six decks of the kit's extra rules found 8
Metal4 minimum-area markers on partition via landings and nothing else, and
two extra-rule decks were still running after 2 h 10 min when this was
written, so their result is unknown. The sign-off
command reads each signed-off partition cut down to the region near its
edges, and the cut splits those polygons; measured whole on the merged GDS
(`make check-area-markers`) each is 0.1449 um2 against the rule's 0.144.
The item stands in `signoff/pending` as a fault of the command. The RTL is
frozen at commit 4cf4729.

The table below gives each target against its measured figure and names
the run it comes from; `runs/README.rst` keeps every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS | `build/signoff/hb_part`, fb69529 |
| Sign-off, block | SIGNOFF PASS | not reached: every finished check passes; DRC unfinished (main rules pass, 8 M4.d markers on cut polygons listed as a fault of the command, two extra-rule decks still running) | `build/signoff/hb_top`, `build/so/top_maindrc`, 8bada67 |
| Core clock, slow corner, 5% OCV, setup | 9.6 ns, slack >= 0 | partition +0.470 ns, block +1.715 ns | sign-off runs above |
| Hold, fast corner | slack >= 0 | partition +0.086 ns, block +0.084 ns | sign-off runs above |
| Scan shift at 25 MHz (40 ns) | slack >= 0 | partition +24.47 ns setup, block +7.689 ns | sign-off runs above |
| Flat timing across the hierarchy | slack >= 0 | func +0.481 ns setup, +0.066 ns hold; shift +7.629, +0.066 | `make check-flat-timing`, 8bada67 |
| Edges accepted per 1,000 cycles | >= 1000 | 1000 | partition bench `edge_rate` |
| Falling edge to sort-buffer write | <= 13 cycles | 8 | partition bench `latency` |
| Hits delivered per 1,000 cycles at 1.6 Mhit/s | >= 984 | 984 | block bench `workload` |
| Loss with random arrivals at the same rate | counted | 0 hits lost of those offered (0 ppm) | block bench `random_load` |
| Static IR drop per rail | partition 2.0%, block 1.0% | partition 0.09%, block 0.07% (fed at the chip's TopMetal2 crossings) | partition sign-off; block `build/so/top_ir_feed`, 8bada67 |
| Power, block workload at 104 MHz | reported | 138.7 mW, of which 4 x 28.0 mW in the partitions | `build/so/top_ir_feed` |
| Partition size | about 17,000 cells (est.) | 17,465 synthesized, 25,206 placed | partition sign-off |
| Top size | about 14,500 cells (est.) | 14,374 synthesized | `make synth-top`, 8bada67 |
| Channels between partitions | <= 100 um | 55.68 um | `make check-floorplan-top` |
| Partition utilization at placement | starts at 52% | 56.0% of the area outside macros and halos | `make check-floorplan-part` |
| core_clk insertion delay at the block's registers | reported for integration | mean 1.97 ns slow, 0.79 ns fast; partitions' registers 1.89 to 1.98 ns slow | `make check-clocks`, 8bada67 |
| Clock skew, partition registers across the hierarchy | port registers within 0.5 ns of the mean | 0.075 ns worst (u_part0) | `make check-clocks` |
| Scan chains | full scan, no chain mixes clocks | 20 chains flushed: 16 x 1,134, 1,477, 1,477, 1,476, 125 (pclk) | `make check-scan-top` |
| Withdrawn two-port 1024x32 | none | none; the kit set-up leaves out its views | `make check-floorplan-part` |
| Coverage, lines and branches | >= 90% | partition 100%, 99.3%; block passes | sign-off runs above |
| Mutants caught, all and control | >= 85%, >= 70% | partition 93.3%, 70.0%; block 86.7%, 80.0% | sign-off runs above |

The cell estimates are met by the logic alone. The placed partition holds
about 8,000 more cells than synthesis: hold buffers into the SRAMs (the
macros' address hold times exceed a flip-flop's clock-to-output delay),
the clock tree, port buffers, antenna diodes and tie cells.
`WALK_SEGMENTS` is set to 16, the smallest size accepted, which brings the
placed partition nearest its estimate. Nothing was padded or cut.

The RTL is frozen at commit 4cf4729. The outline is fixed: an L whose
bounding box is 4,050 x 3,000 um with the notch above and right of
(2,079.84, 1,470.42) um, and partitions of 1,249.92 x 1,160.46 um. Later RTL
changes need a reason from a report, a review or a failing test.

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
| `make ci` | The CI steps (the test command of `.ci/run`) |

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks at both levels, the partition's flow through global
placement with its floorplan, constraint and equivalence checks, the
floorplan check's self-test, and the early constraint checks of both levels.
