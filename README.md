# Pohutukawa-PXC pixel combiner

`pxc` turns the 14-bit reset count and 10-bit ADC residue of every pixel of a 64 x 64 sensor tile into a
calibrated 22-bit energy. Four lanes each take one pixel a cycle at 120 MHz. A wrap resolver corrects counts
near the reset threshold from the pixel's neighbors and its previous frame, a pedestal tracker follows dark
pixels, and eight 512 x 64 SRAMs hold a 64-bit calibration and history word for each pixel. The block is one flat
IHP SG13G2 hard macro with a pixel stream on the west edge, a result stream on the east edge and a register
port on the north edge.

![placed block](doc/pxc_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the floorplan and clocking in [doc/floorplan.rst](doc/floorplan.rst),
what the chip needs in [doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something are recorded in [runs/](runs/).

## Status

The block is **not signed off**. Open items stand in `signoff/pending` and `tb/pending` with their figures.

TARGETS_TABLE

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), Verilator, OpenROAD and KLayout for pictures and the
GDS merge, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | the landing checks: the model's own check, the sign-off command's lock, design, bench and mutant checks, the flow through global placement with its checks, equivalence of the placed netlist to the RTL, the early sign-off run on the placed design, and the floorplan, slice and scan checks |
| `make detail` | synthesis, floorplan, grid, scan, placement and slice placement |
| `make final` | clock tree, routing, ECO, GDS and the final netlist |
| `make views` | hand-off views: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project's own checks |

The test command that CI runs is `bash .ci/run`, which calls `make ci`. `build/` may be a link to a cache
folder; every result is rebuilt from committed files.
