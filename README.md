# Pohutukawa-PXC pixel combiner

`pxc` turns the 14-bit reset count and 10-bit ADC residue of every pixel of a 64 x 64 sensor tile into a
calibrated 22-bit energy. Four lanes each take one pixel a cycle at 120 MHz. A wrap resolver corrects counts
near the reset threshold from the pixel's neighbors and its previous frame, a pedestal tracker follows dark
pixels, and eight 512 x 64 SRAMs hold a 64-bit calibration and history word for each pixel. The block is one flat
IHP SG13G2 hard macro with a pixel stream on the west edge, a result stream on the east edge and a register
port on the north edge.

![routed block, 2314 x 1448 um, four rows of two SRAMs with the lane bands between them](doc/pxc_layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the floorplan and clocking in [doc/floorplan.rst](doc/floorplan.rst),
what the chip needs in [doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something are recorded in [runs/](runs/).

## Status

**Release 1.1 is commit `a4b68d6`.** A clean clone of it ran `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
(run F9, 45 minutes, [runs/release.rst](runs/release.rst)): it rebuilt release 1.0 from the sources, made change 1
on the routed 1.0 database, and the sign-off command gave SIGNOFF PASS with the release bars and nothing open
on both configurations, `signoff/pxc.toml` (1.0) and `signoff/pxc_change1.toml` (1.1). The project's own checks,
the hand-off views of both releases with their timing-model checks and the comparison of the 1.1 views with
those of 1.0 passed in the same run.

Release 1.1 changes one rule of the function: a dark pixel needs a valid previous frame, so the first frame
after a calibration write that clears PREV_VALID no longer tracks its pedestal (specification, section Pedestal
tracking). It was made as an edit of the routed 1.0 layout that adds one gate a lane and keeps the pins,
outline, clock tree and every placed cell of 1.0. The patches, the edit script and its plan are in `eco/change1`
and the run record [runs/change1.rst](runs/change1.rst). The whole sign-off run of 1.1 (`--record`, run F8 on
commit `79572a6`) gave SIGNOFF PASS with 31 checks, the frozen check and its goals included: 4 cells added, none
removed or moved, 13 nets rerouted. Its LEF abstract and SDC files equal those of 1.0, and its Liberty values
moved by at most 0.05 ps (run V1), so the chip's placement around the block stands
([doc/integration.rst](doc/integration.rst), section Release 1.1).

**Release 1.0 is commit `0e0d518`** (runs F6 and F7). Its RTL, constraints and layout scripts are unchanged in
later commits (the make file of the flow only shares its view recipe with 1.1 now), so `make final` rebuilds its
database, with the DEF and GDS of F6 and F7 byte for byte (checked again in F9), `make views-1.0` its views and
`make signoff-run` its sign-off. Nothing stands in `signoff/pending`. The formal check of the register
handshake (`make formal-handshake`, outside CI, about 1.7 hours) proved every property on the 1.0 RTL
([runs/formal_handshake.rst](runs/formal_handshake.rst)); change 1 leaves the register port as it was and the
check was not rerun. The block is flat, so the command's timing is its flat timing. The worst paths and what
limits each are in [runs/signoff.rst](runs/signoff.rst) and [runs/worst_paths.rst](runs/worst_paths.rst).

| Target (specification) | Release 1.1 | Release 1.0 | Runs |
|---|---|---|---|
| setup at slow, 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | +0.820 ns worst setup, +0.491 ns worst recovery, both modes | the same | F8 (`79572a6`), F6 (`be055ae`), slack |
| hold at slow and fast, 50 ps uncertainty | +0.268 ns slow, +0.103 ns fast | the same | F8 (`79572a6`), F6 (`be055ae`), slack |
| port budgets: pixel input 3.3 ns, result output 4.2 ns, register port 15 ns | constrained as specified, met | the same | F8 (`79572a6`), F6 (`be055ae`), sdc and slack |
| clock insertion at most 2.7 ns from the pin | 1.770 ns slow, 1.138 typical, 0.769 fast | the same | F8 (`79572a6`), F6 (`be055ae`), `make own-checks` clock tree |
| clock skew at most 0.6 ns, SRAM clock pins included | 0.332 ns slow, 0.205 typical, 0.135 fast; SRAM clock lead 0.195 to 0.239, 0.118 to 0.146 and 0.075 to 0.094 ns | the same | F8 (`79572a6`), F6 (`be055ae`), `make own-checks` clock tree |
| latency at most 14 cycles without back-pressure | 11 cycles (12 with input gaps) | the same | F8 (`79572a6`), F6 (`be055ae`), bench `test=workload`, `test=gaps` |
| one pixel per lane per cycle | 1.0 | 1.0 | F8 (`79572a6`), F6 (`be055ae`), bench `test=workload` |
| outline 1.6 : 1 at 54% utilization, fixed at RTL freeze | 2314.08 x 1447.74 um (1.598, 3,350,186 um2, goal at most 3,350,200), 54.4% | the same | F8 (`79572a6`), F6 (`be055ae`), goals, and the floorplan check |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met, 0 shapes on TopMetal2 | the same | F8 (`79572a6`), F6 (`be055ae`), routing, and the TopMetal2 check |
| static IR drop at most 3% a rail | 0.158% while streaming, straps every 200 um | 0.160%; 0.438% with straps every 800 um | F8 (`79572a6`), F6 (`be055ae`), ir; I2 (`a954460`) |
| DC electromigration within the technology LEF's limits | worst 0.188 of the limit (Metal1) | the same | F8 (`79572a6`), F6 (`be055ae`), `make own-checks` electromigration |
| slice registers within 5 um of their sites | 3,032 registers, none beyond 5 um after the edit | none beyond 5 um after detailed placement and after the routed repair | F8 (`79572a6`), F6 (`be055ae`), slice check |
| register names stable across synthesis runs | 3,032 of 3,032 matched on the patched synthesis, the 1.1 netlist and DEF | matched on balanced and delay mappings and the final netlist | F8 (`79572a6`), P7 and P8 (`ae46d01`), P9 (`be055ae`), `make slice-names` |
| about 32,000 cells | 23,599 synthesized, 32,361 placed and routed | 23,614 and 32,357 | F8 (`79572a6`), F6 (`be055ae`), size and placement |
| DRC and LVS with no waiver | 0 markers (extra rules run, density rules not), LVS clean with the SRAMs as black boxes | the same | F8 (`79572a6`), F6 (`be055ae`), drc and lvs |
| coverage and mutants | 100% of lines, 99.1% of branches, mutants 30 of 30 and 20 of 20, the fault without the new term caught | 100%, 99.1%, 30 of 30 and 20 of 20 | F8 (`79572a6`), F6 (`be055ae`) |
| power (typical, workload) | 107.5 mW while the four lanes stream, 60.0 mW of it in the SRAMs | 107.9 mW, 60.2 mW in the SRAMs | F8 (`79572a6`), F6 (`be055ae`), power |
| timing models against the layout, 2% or 10 ps | 581 arcs at slow and fast, largest difference 1.9 ps | the same | V1 (`ffc92a3`), F6 (`be055ae`), `make views-check` |
| the edit keeps pins, outline, clock tree and placement | 0 changes; 4 cells added, 0 removed or moved, 13 nets rerouted (goals 4, 0, 0, 13) | -- | F8 (`79572a6`), frozen and goals |

Runs F8 and V1 are on commit `79572a6` and `ffc92a3` with the layout of attempt 2 of change 1, which F9 rebuilt.
Size is judged by the sign-off command's size check, which allows synthesized cells up to 1.5 times the locked
ceiling of 64,000, while the planned size stays the specification's about 32,000 and is compared above with the
synthesized and routed counts.

Not checked: the DRC density rules, the insides of the SRAMs (black boxes in LVS), glitch power, and fault
coverage (no ATPG was run). The sign-off command's RTL check is not a full proof: it rests 88 of 16,642 compare
points of 1.0 (F6, F9) and 88 to 375 of 1.1 (F9, F8) on random cycles, all multiplier product bits of the
combiner, and says so in a note, while the equivalence checks of each netlist are full proofs. The mutants that the command draws did not
land on the new term of 1.1, and a fault that removes it stands in. Release notes and known limits are in
[doc/release_notes.rst](doc/release_notes.rst).

## RTL freeze

The RTL of release 1.0 is frozen at commit `c5c4374`. The outline that 54% utilization gives at the measured
area is 2314.08 x 1447.74 um (3,350,186 um2), with a core of 2293.92 x 1425.06 um (4,779 sites by 377 rows),
which the floorplan keeps for any netlist. The utilization measured by `checks/floorplan_check.py` on the routed
block is 54.4%. Changes after a release are made as patches in `eco/` that make applies to a copy of the
sources, and as edits of the released layout, so that the frozen sources still rebuild the released database.

## Hand-off

`make views` builds the hand-off set of release 1.1 into `build/change1/views` from its final layout: `pxc.gds`,
the LEF abstract `pxc.lef` with pin antenna areas, the final netlist `pxc.v`, `pxc_slow.lib` and `pxc_fast.lib`,
`pxc_slow.spef` and `pxc_fast.spef`, `pxc_func.sdc` and `pxc_shift.sdc`, and `slice/` with the slice placement
script, its register list and sites. `make views-1.0` builds the set of release 1.0 into `build/views`. `make
views-check` and `make views-check-1.0` compare each timing model with its layout, and `make
change1-views-compare` compares the 1.1 set with the 1.0 set. What the chip must provide (clock arrivals, power
feed, TopMetal2 rule, resets, scan) and what it redoes for 1.1 is in [doc/integration.rst](doc/integration.rst).
No built view is committed.

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), Verilator, OpenROAD and KLayout for pictures and the
GDS merge, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | the landing checks: the model's own check, the sign-off command's lock, design, bench, coverage and mutant checks of both configurations (1.1 on the patched copy), the flow through global placement with its checks, equivalence of the placed netlist to the RTL, the early sign-off run on the placed design, and the floorplan, slice and scan checks |
| `make detail` | synthesis, floorplan, grid, scan, placement and slice placement |
| `make final` | clock tree, routing, routed repair (the stage `eco`), GDS and the final netlist of release 1.0 |
| `make change1-plan` | the sites and nets that the edit of change 1 takes on the routed 1.0 database, before any wire changes |
| `make change1-final` | change 1: the patched copy (`change1-src`), its synthesis, the edit of the routed 1.0 database (`change1`), GDS, netlist and pictures of release 1.1 |
| `make change1-equivalence` | the 1.1 netlist against the patched RTL; `change1-equivalence-bad` must refuse it against the 1.0 RTL |
| `make views`, `make views-1.0` | hand-off views of release 1.1 or 1.0: GDS, LEF, Liberty and SPEF at slow and fast, netlist, an SDC for each mode, slice placement |
| `make views-check`, `make views-check-1.0` | the timing models of each release against its final layout at slow and fast |
| `make signoff` | release 1.0 from a clean checkout to GDS, change 1 on its routed database, the sign-off command on both configurations, the project's own checks on both layouts, the views of both with their checks and their comparison (`SIGNOFF_FLAGS=--record` or `--release` are passed to both runs) |
| `make change1-signoff-run`, `make change1-own-checks` | the sign-off command and the own checks on release 1.1 alone |
| `make ir-feed IR_PITCH=400` | power and IR drop of release 1.0 with the chip's straps at another pitch |
| `make worst-paths RUN=... COMMIT=...` | the worst-path excerpt of a whole run, into `runs/worst_paths.rst` |
| `make formal-handshake` | the formal check of the register handshake across resets, outside CI (long) |

The test command that CI runs is `bash .ci/run`, which calls `make ci`. `build/` may be a link to a cache
folder; every result is rebuilt from committed files.
