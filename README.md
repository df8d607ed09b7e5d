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

The design is **not signed off yet**. The table below gives each target
against its measured figure and names the run and commit it comes from. Open
items and their figures stand in `signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 9.6 ns | see table notes | |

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
