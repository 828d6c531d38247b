# Pohutukawa-PXC pixel combiner

Pohutukawa-PXC turns the 14-bit reset count and 10-bit ADC residue of every pixel of a 64 x 64 sensor tile into a
calibrated 22-bit energy. A wrap resolver corrects counts near the reset threshold from the pixel's neighbors and
its previous frame, a pedestal tracker follows dark pixels, and eight 512 x 64 SRAMs hold a 64-bit calibration
and history word for each pixel. Each lane takes one pixel a cycle. The block is one flat IHP SG13G2 hard macro
with the pixel stream on the west edge, the result stream on the east edge and the register port on the north
edge. It is built with four lanes as `pxc` at 120 MHz (release 1.4) and at 133 MHz with its power recovered by
clock gating (release 2.2), with two lanes at 120 MHz as `pxc_x2` (release 3.1), and with four lanes at 120 MHz in
a die of 16% less area (release 4.1). These are the current releases. Each has change 4, by which the core
reset reaches the SRAM inputs, the memory gate enables and the stream outputs on timed paths alone, and each
replaces the release before it in its line (1.3, 2.1, 3.0 and 4.0) with the same outline, pins and function.

![release 4.1: the routed block, 2124 x 1331 um, four macro rows with a lane band between each pair](doc/pxc_compact_4_1_layout.png)

The picture is made by `flow/final_picture.tcl` (`make compact-final`) from the DEF of run F41. The pictures of the
earlier releases are in the release notes.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the floorplan and clocking in [doc/floorplan.rst](doc/floorplan.rst),
what the chip needs in [doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and each release's change, figures and known limits in
[doc/release_notes.rst](doc/release_notes.rst). Runs that decided something are recorded in [runs/](runs/),
with the table of runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

Four products are current: release 4.1 (`pxc` at 120 MHz in the smaller outline of 4.0), release 3.1 (`pxc_x2`,
the two-lane derivative), release 2.2 (the 133 MHz grade of `pxc` with its power recovered) and release 1.4 (`pxc`
at 120 MHz in the outline of 1.0 to 1.3). Each column names the run and commit that gave its figures. The
figures of the earlier releases are in the release notes.

| Target (specification) | 4.1: F41 (`3e241d2`) | 3.1 `pxc_x2`: F40 (`3e241d2`) | 2.2: F39 (`3e241d2`) | 1.4: F38 (`3e241d2`) |
|---|---|---|---|---|
| setup at slow, 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | +0.828 ns setup (`res_ready` into the result queue), +2.259 ns recovery | +0.953 ns setup (`res_ready` into the result queue), +0.955 ns recovery | +0.415 ns setup (`pix_valid` into the input port), +2.806 ns recovery | +0.413 ns setup (the held command's address into `CAL_DATA`), +2.603 ns recovery |
| hold at slow and fast, 50 ps uncertainty | +0.205 ns slow, +0.071 ns fast (an SRAM data pin) | +0.306 ns slow, +0.088 ns fast (an SRAM data pin) | +0.249 ns slow, +0.079 ns fast (an SRAM data pin) | +0.197 ns slow, +0.046 ns fast (an SRAM data pin) |
| port budgets: pixel input 3.3 ns, result output 4.2 ns, register port 15 ns | constrained as for 1.4, met | constrained as for `pxc`, met | the same absolute budgets at 7.5 ns, scan ports at 3.0 ns in `func`, met | constrained as specified, met |
| core reset's clear at the edge after it takes effect (reset clear step, own checks) | met at slow and fast; worst at slow +3.347 ns at the SRAM inputs, +0.825 ns at the clock gate enables, +1.148 ns at the stream outputs (4.0: -0.134, -0.261, +0.206) | met at slow and fast; worst at slow +2.362, +1.655 and +0.980 ns (3.0: -4.509, -3.410, -3.897) | met at slow and fast; worst at slow +2.099, +1.980 and +1.538 ns (2.1: -0.603, +0.646, -0.297) | met at slow and fast; worst at slow +2.933, +3.009 and +1.096 ns (1.3: -5.172, -2.942, -3.538) |
| clock insertion at most 2.7 ns from the pin | 2.039 ns slow, 1.283 typical, 0.842 fast, 4,669 sinks (own checks) | 1.788 ns slow, 1.151 typical, 0.789 fast, 3,561 sinks (own checks) | 2.006 ns slow, 1.325 typical, 0.928 fast, 4,669 sinks (own checks) | 1.822 ns slow, 1.163 typical, 0.778 fast, 4,669 sinks (own checks) |
| clock skew at most 0.6 ns, SRAM clock pins included | 0.580 ns slow, 0.348 typical, 0.215 fast; SRAM clock lead 0.443 to 0.476 ns at slow (own checks) | 0.475 ns slow, 0.297 typical, 0.208 fast; SRAM clock lead 0.391 to 0.399 ns at slow (own checks) | 0.562 ns slow, 0.395 typical, 0.297 fast; SRAM clock lead 0.418 to 0.444 ns at slow (own checks) | 0.482 ns slow, 0.299 typical, 0.193 fast; SRAM clock lead 0.391 to 0.426 ns at slow (own checks) |
| latency at most 14 cycles without back-pressure | 11 cycles | 12 cycles, 13 after a phase wait | 11 cycles at 7.5 ns | 11 cycles |
| one pixel per lane per cycle | 1.0 (480 Mpixel/s) | 1.0, a beat every other cycle (240 Mpixel/s) | 1.0 at 7.5 ns (533 Mpixel/s) | 1.0 (480 Mpixel/s) |
| outline 1.6 : 1 at 54% utilization, fixed at RTL freeze | 4.0's outline, 2124.48 x 1330.56 um (2,826,748 um2, goal at most 2,830,000), 63.9% with the spares; 4.0's pin places | the outline and pins of 3.0, 2218.08 x 1387.26 um (3,077,054 um2, goal at most 3,077,100), 54.8% with the spares | the outline and pins of 2.1, 54.6% with the spares | the outline and pins of 1.3, 2314.08 x 1447.74 um (3,350,186 um2, goal at most 3,350,200), 54.5% with the spares |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met, 0 shapes on TopMetal2; every mask new | met, 0 shapes on TopMetal2; every mask new | met, 0 shapes on TopMetal2; every mask new | met, 0 shapes on TopMetal2; every mask new |
| static IR drop at most 3% a rail | 0.149% while streaming | 0.142% while streaming | 0.195% at 133 MHz while streaming | 0.182% while streaming |
| DC electromigration within the technology LEF's limits | worst 0.189 of the limit (Metal1) | worst 0.162 of the limit (Metal1) | worst 0.221 of the limit (Metal1) | worst 0.273 of the limit (Metal1) |
| slice registers within 5 um of their sites, names stable across synthesis runs | 3,032 registers, none beyond 5 um, 3,032 of 3,032 matched | 1,874 registers, none beyond 5 um, 1,874 of 1,874 matched | 3,032 registers, none beyond 5 um, 3,032 of 3,032 matched | 3,032 registers, none beyond 5 um, 3,032 of 3,032 matched |
| cell count (about 32,000 with four lanes; locked ceiling 36,000 for `pxc_x2`) | 21,296 synthesized; 29,276 placed and routed with the spare and tie cells | 17,112 synthesized; 24,372 placed and routed with the spare and tie cells | 22,092 synthesized; 31,821 placed and routed with the spare and tie cells | 23,497 synthesized; 31,872 placed and routed with the spare and tie cells |
| DRC and LVS with no waiver | 0 markers (density rules not run), LVS clean with the SRAMs as black boxes | 0 markers (density rules not run), LVS clean with the SRAMs as black boxes | 0 markers (density rules not run), LVS clean with the SRAMs as black boxes | 0 markers (density rules not run), LVS clean with the SRAMs as black boxes |
| coverage and mutants | 100% of lines, 99.2% of branches; mutants 100%; the grade's fault caught | 100% of lines, 99.6% of branches; mutants 100%; the fault (lane 1 drops its hold term) caught | 100% of lines, 99.2% of branches; mutants 100%; the grade's fault caught | 100% of lines, 99.2% of branches; mutants 100%; the fault that drops the hold term from one lane caught |
| power (typical, workload, over the stream window that the bench prints) | 101.9 mW at 120 MHz (4.0: 101.9), 60.0 mW of it in the SRAMs; no goal | 54.3 mW at 120 MHz (3.0: 53.5), 18.6 mW of it in the SRAMs | 113.8 mW at 133 MHz (goal at most 114.0; 2.1: 113.0), 66.6 mW of it in the SRAMs | 109.8 mW at 120 MHz (1.3: 107.4), 60.0 mW of it in the SRAMs |
| timing models against the layout, 2% or 10 ps | 581 arcs, largest difference 2.2 ps | 581 arcs, largest difference 2.5 ps | 581 arcs, largest difference 2.6 ps | 581 arcs, largest difference 2.3 ps |
| every register within reach of each spare type (floorplan document, section Spare cells) | 280 um, worst 261.1 um, 26 clusters (`make compact-reach`) | 215 um, worst 208.1 um, 31 clusters (`make x2-reach`) | 135 um, worst 132.0 um, 88 clusters (`make grade133lp-reach`) | 250 um, worst 241.9 um, 33 clusters (`make change4-reach`) |

F38 to F41 are whole sign-off runs with `--record`, each by `make signoff-base`, `signoff-power-recovered`,
`signoff-derivative` or `signoff-area-recovered` (the four parts of `make signoff`) on a clean clone of `777fde5`,
with the own checks, both proofs and the views with their check in the same make; their figures are committed in
`3e241d2`, which leaves the layouts as they are. Each rebuilt its layout equal to `signoff/released.sha256`. The
whole `make signoff THREADS=8 SIGNOFF_FLAGS=--release` then ran on a clean clone of `3e241d2` with an empty home
folder (run F42, 31 minutes): SIGNOFF PASS with 31 checks on each release under the release bars, every figure
within the record's bounds, and the four layouts equal to their checksums. The size check of the sign-off command
allows synthesized cells up to 1.5 times the locked ceiling (64,000 for `pxc`, 36,000 for `pxc_x2`), while the
planned size of `pxc` stays the specification's about 32,000. Power is taken at the typical corner over the stream
window of the bench's workload run.

## Closed and open

**Releases 1.4, 2.2, 3.1 and 4.1** are 1.3, 2.1, 3.0 and 4.0 with change 4, laid out anew in their predecessors'
outlines with their pins, for chips that take the core reset in operation. Up to those releases the core reset's
asynchronous clear reached the SRAM inputs, the memory gate enables and the stream outputs late in the cycle
after the reset took effect, on paths that no check timed, so a cancelled `CAL_CMD` write could still be made or
made with a mixed word, and `pix_ready` or `res_valid` could be seen high in that cycle. The own check reset clear
failed on every earlier layout (worst -5.172 ns on 1.3) and passes at both corners on each of the four (run
record Core reset clear). The ports behave as the interface document says, unchanged. Sign-off gave SIGNOFF PASS
with 30 checks on each of F38 to F41, the own checks, both proofs and the views with their check passed in the same
runs, and `signoff/pending` is empty, so the four releases are signed off. Their views time every gate input on
its own, as sign-off does, and follow the layout within 2.6 ps, and their spare tables are planned also where an
earlier final layout put each register (run record Views check and spare reach of the releases of change 4).

Releases 1.0 to 1.3, 2.0, 2.1, 3.0 and 4.0 are superseded. `make signoff` at commit `49f66e9` rebuilds them with the
checksums of their release runs and signs them off; their figures and history are in the release notes.

The block is flat, so the command's timing is its flat timing. The worst paths of the earlier releases and what
limits each are in [runs/signoff.rst](runs/signoff.rst), [runs/worst_paths.rst](runs/worst_paths.rst),
[runs/grade133lp_worst_paths.rst](runs/grade133lp_worst_paths.rst),
[runs/compact_worst_paths.rst](runs/compact_worst_paths.rst) and [runs/x2_worst_paths.rst](runs/x2_worst_paths.rst);
they were not made again for the releases of change 4.

Still open:

- Skew of 4.1 with the SRAM clock pins in is 0.580 ns at slow against the limit of 0.6 (F41, own checks).
- The spare reach of 2.2 holds for a fix on a path with at least 0.67 ns of slack at slow (floorplan document,
  section Speed grade 133) and that of 1.4 for one with 0.89 ns; their worst setup slacks are +0.415 and
  +0.413 ns, so a fix on their worst paths needs its own timing check.
- The views leave out that the branches of one input port switch together where they meet at a gate, as sign-off
  does; the layout tool, which counts it, puts the hold of those inputs up to 39 ps higher at slow (integration
  notes, section Releases 1.4, 2.2, 3.1 and 4.1).
- The step reset clear does not time the data pins of registers without a reset (the write-back registers and
  the response word), which can take values in transition at the edge after the reset takes effect; the run
  record Core reset clear gives why neither is used before it loads again.
- In `scan_mode` the registers that clear at a clock edge and the gates of the stream outputs and bank requests
  follow the synchronizer and the clock, not the pin (interface document, section Resets).
- The test that catches a memory gate of `pxc_x2` on the inverted clock pulses `scan_en` between clock edges,
  outside the interface document's rule that holds it at 0 in functional operation; no test within the
  functional rules sees that fault without delays (design review X3, [runs/x2.rst](runs/x2.rst)).
- The pixel pins of `pxc_x2` stand at y 922 to 1,022 um of the west edge, about 900 um north of the link
  receivers at the southwest corner (integration notes, section pxc_x2).
- The flow's own power report reads the flops about 4% above the sign-off command (run record Power recovery of
  the 133 MHz grade, section Baseline).

## Building and sign-off

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), Verilator, OpenROAD and KLayout for pictures and the
GDS merge, and the `signoff` command, which is the project's sign-off. A design is signed off only when the
command gives SIGNOFF PASS on it. [tools/README.rst](tools/README.rst) gives the tools' versions and which tool
runs each make step.

Releases after 1.0 are made as patches in `eco/`, `grade133/` and `x2/` that make applies to a copy of the
sources. The current releases are laid out by the flow on the copy with change 4 (`eco/change4/`): 1.4 with the
grade's settings at 8.333 ns and its own (`eco/change4/settings.tcl`), 2.2 and 4.1 with the settings in
`grade133lp/` and `compact/`, and `pxc_x2` with those in `x2/`. Releases 1.0 to 1.3, 2.0, 2.1, 3.0 and 4.0, and the
edits of changes 1 to 3 on the routed layouts (`eco/change1/` to `eco/change3/`), are rebuilt and checked against
their release checksums by `make signoff` at commit `49f66e9`; their scripts stay in the tree, outside `make
signoff` and CI. Each new flow step is a setting whose default leaves the other releases as they were.

| Command | Result |
|---|---|
| `make ci` | the landing checks, in two makes side by side: the model's own check; the sign-off command's lock, design, bench, coverage and mutant checks of 1.4 and `pxc_x2`, and the lock and design checks of 2.2 and 4.1 (whose RTL and bench are 1.4's); the flow through placement of 1.4, 2.2, 3.1 and 4.1, each with the equivalence of the placed netlist to its RTL, the early sign-off run and the floorplan check, and the placed checks of 1.4 and `pxc_x2`; the slice sites of 4.1; the proof and bench that tie the generalized sources of `pxc_x2` at four lanes to 1.4 |
| `make signoff` | releases 1.4, 2.2, 3.1 (`pxc_x2`) and 4.1 from a clean checkout, in four makes side by side; on each the sign-off command, the own checks with the reset clear step and the spare reach, the equivalence of its synthesized and routed netlists to its RTL, and its views with their check; on `pxc_x2` also the proof and bench that tie its sources to 1.4; then the views of 4.1 against those of 1.4 and the four layouts against their release checksums (`SIGNOFF_FLAGS=--record` or `--release` are passed to the four sign-off runs) |
| `make change4-src`, `make change4-final`, `make change4-signoff-run`, `make change4-own-checks` | release 1.4: the copy of 1.3's sources with change 4 (and the grade's copy that 2.2 and 4.1 read), its layout in `build/change4` (any flow stage as `make change4-STAGE`), its sign-off, its own checks, the proofs of its netlists (`change4-synth-equivalence`, `change4-final-equivalence`), its views with their check (`change4-views`, `-views-check`), its spare table (`change4-spare-plan`) and reach (`change4-reach`); `change4-own-checks-bad`, `change4-reach-bad`, `change4-final-equivalence-bad`, `change4-views-check-bad` and `change4-reset-clear-bad` give them bad inputs that they must refuse |
| `make reset-clear`, `make reset-clear-bad` | in a release's make (as part of its own checks): the core reset's clear timed with the registers' clear arcs from the synchronizer to every SRAM input, clock gate enable and stream output at slow and fast; the bad target must see it fail with `clk_core` at 2 ns |
| `make x2-src`, `make x2-final`, `make x2-signoff-run` | the derivative: the generalized copy of 1.4's sources and the two-lane copy with its design file, then its layout in `build/x2` (any flow stage as `make x2-STAGE`), and its sign-off |
| `make x2-general-equivalence`, `make x2-general-bench` | the generalized RTL at four lanes proved equal to 1.4's RTL (`-bad` must refuse the 1.1 RTL), and the generalized bench and model at four lanes on 1.4's RTL |
| `make x2-own-checks`, `make x2-own-checks-placed`, `make x2-reach` | the own checks on the routed or placed derivative and its spare reach; `x2-own-checks-bad`, `x2-floorplan-bad` and `x2-reach-bad` give them bad inputs that they must refuse |
| `make x2-views`, `make x2-views-check`, `make x2-views-compare` | the hand-off views of `pxc_x2` in `build/x2/views`, named after the block (`pxc_x2.gds`, `pxc_x2.lef`, `pxc_x2.v`, `pxc_x2_slow.lib` and `pxc_x2_fast.lib`, `pxc_x2_slow.spef` and `pxc_x2_fast.spef`, `pxc_x2_func.sdc` and `pxc_x2_shift.sdc`, `slice/`), their timing models against the layout, and the set against that of 2.0 (pins and supply pins equal; outline, pin places and the SDC values that differ listed); `x2-views-check-bad` and `x2-views-compare-bad` must refuse their bad inputs |
| `make x2-clock-check-bad` | the bench's `enable_pulses` test must fail a copy of the derivative with lane 0's memory gate on the inverted clock |
| `make x2-worst-paths RUN=... COMMIT=...` | the derivative's worst-path excerpt of a whole run, every path sorted into a class, into `runs/x2_worst_paths.rst` (`X2_WORST_PATHS_OUT` names another run's folder); `x2-worst-paths-bad` must refuse a read into the wrong capture row; `x2-path-detail` then times the worst path of each class again, stage by stage, on the run's layout and parasitics |
| `make compact-final`, `make compact-signoff-run`, `make compact-own-checks` | release 4.1 in `build/compact` on the grade's copy with change 4 and its design file at 8.333 ns (any flow stage as `make compact-STAGE`), its sign-off, its own checks with the clock slew at three corners, the scan shift through the gates, the reset clear step and the spare reach, the proofs of its netlists against 1.4's RTL (`compact-synth-equivalence`, `compact-final-equivalence`), and its views with their check and comparison with 1.4's (`compact-views`, `-views-check`, `-views-compare`); `compact-own-checks-bad`, `compact-floorplan-bad`, `compact-reach-bad`, `compact-final-equivalence-bad`, `compact-views-check-bad` and `compact-views-compare-bad` give them bad inputs that they must refuse |
| `make compact-baseline`, `make compact-bands STAGE=...`, `make compact-worst-paths`, `make compact-power-record` | the records of 4.0, run at commit `49f66e9`: 1.3's layout by region against the plan (`runs/compact_baseline.rst`), the band table of a 4.0 stage against the placer's target, the worst paths and the power of 4.0 against 1.3's sign-off (`runs/compact_worst_paths.rst`, `runs/compact_power.rst`); `compact-baseline-bad`, `compact-bands-bad` and `compact-power-record-bad` must refuse their bad inputs |
| `make compact-pin-places`, `make compact-spare-plan`, `make compact-slice-sites`, `make compact-power-sources` | the pin list, spare cluster table, slice sites and grid feed points of 4.0 and 4.1, each made from its layout and committed in `compact/` or `signoff/`; `compact-slice-sites-check` holds the placement to the committed sites and `-bad` must refuse a moved one |
| `make grade133lp-final`, `make grade133lp-signoff-run`, `make grade133lp-own-checks` | release 2.2 in `build/grade133lp` on the grade's copy with change 4 (any flow stage as `make grade133lp-STAGE`), its sign-off, its own checks with the clock slew at three corners, the scan shift through the gates, the reset clear step and the spare reach (table from `make grade133lp-spare-plan`), the proofs of its netlists against its RTL (`grade133lp-synth-equivalence`, `grade133lp-final-equivalence`), and its views with their check (`grade133lp-views`, `-views-check`; `-views-compare` against 2.0's, which needs 2.0's build); the checks, the routed proof and the comparison each have a `-bad` target that they must refuse |
| `make grade133lp-gate-list`, `make grade133lp-power-record`, `make grade133lp-worst-paths`, `make power-report`, `make tree-report` | the generated records of 2.1 in `runs/` (its gates, the power of 2.0 and 2.1 side by side, its worst paths against 2.0's), and the flow's power report of any stage with the workload's activity (`power/power.mk`) and its clock tree report |
| `make grade133-src`, `make grade133-final`, `make grade133-signoff-run` | the 133 MHz grade: its copy of 1.3's sources with its design file at 7.5 ns, then synthesis, floorplan, placement, clock tree, routing, routed repair, GDS and picture of release 2.0 in `build/grade133` (any flow stage as `make grade133-STAGE`), and its sign-off |
| `make grade133-own-checks`, `make grade133-own-checks-placed`, `make grade133-reach` | the own checks on the routed or placed 2.0 layout (clock tree from the 2.0 sign-off run's parasitics, electromigration from its grid solution, TopMetal2, floorplan, slice placement and names, scan shift, four-state reset) and every register within 135 um of each spare type; `grade133-own-checks-bad`, `grade133-floorplan-bad` and `grade133-reach-bad` give them bad inputs that they must refuse |
| `make grade133-final-equivalence`, `make grade133-rtl-equivalence` | the routed 2.0 netlist against the grade's RTL, and the grade's synthesis against both the grade's RTL and 1.3's, so that the two RTL trees are equal; the `-bad` targets must refuse the 1.1 RTL |
| `make x2-pin-places`, `make x2-spare-plan`, `make x2-power-sources`, `make grade133-pin-places`, `make grade133-spare-plan` | the pin lists, spare cluster tables and grid feed points of `pxc_x2` and 2.0, each made from its layout and committed in `x2/`, `grade133/` or `signoff/` |
| `make detail`, `make final` | synthesis, floorplan, grid, scan, placement and slice placement, then clock tree, routing, routed repair (the stage `eco`), GDS and the final netlist of release 1.0 |
| `make change1-final`, `make change2-final`, `make change3-final` | releases 1.1, 1.2 and 1.3, each an edit of the routed database of the release before (the targets of each change are in the release notes), outside `make signoff` and CI |
| `make released-check` | the DEF and GDS of 1.4, 2.2, 3.1 and 4.1, as rebuilt, against the checksums of their record runs (`signoff/released.sha256`); `released-check-bad` must refuse a changed DEF of each |
| `make views`, `make views-1.3`, `make views-1.2`, `make views-1.1`, `make views-1.0` | hand-off views of release 2.0, 1.3, 1.2, 1.1 or 1.0: GDS, LEF, Liberty and SPEF at slow and fast, netlist, an SDC for each mode, slice placement |
| `make views-check`, `make views-check-1.3`, `make views-check-1.2`, `make views-check-1.1`, `make views-check-1.0` | the timing models of each release against its final layout at slow and fast |
| `make grade133-views-compare`, `make change3-views-compare`, `make change2-views-compare`, `make change1-views-compare` | the 2.0 set against that of 1.3 (outline, pins and supply pins equal, the SDC changed only by the period and the bounds that follow it, every Liberty arc listed with its change), and each 1.x set against the one before |
| `make signoff-run`, `make change1-signoff-run`, `make change2-signoff-run`, `make change3-signoff-run` | the sign-off command on release 1.0, 1.1, 1.2 or 1.3 alone; `make own-checks`, `make change1-own-checks`, `make change2-own-checks` and `make change3-own-checks` the own checks |
| `make tb-run RELEASE=1.1 PERIOD_NS=8.333`, `make tb-four-state` | every bench run of a release's design file (1.0, 1.1 by default, 1.2 on 1.1's sources, 1.3 or 1.4) at a chosen core period, in the fast simulator or in four states |
| `make ir-feed IR_PITCH=400` | power and IR drop of release 1.0 with the chip's straps at another pitch |
| `make worst-paths RUN=... COMMIT=...` | the worst-path excerpt of a whole run, into `runs/worst_paths.rst` |
| `make formal-handshake` | the formal check of the register handshake across resets, outside CI (long) |

`make change4-views`, `make grade133lp-views`, `make x2-views` and `make compact-views` write the sets of the
current releases into `build/change4/views`, `build/grade133lp/views`, `build/x2/views` and `build/compact/views`:
the GDS, the LEF abstract with pin antenna areas, the final netlist, Liberty and SPEF at slow and fast, an SDC for
each mode, and `slice/` with the slice placement script, its register list and sites (named `pxc_x2.*` for the
derivative). `make views` and `make views-1.3` to `make views-1.0` write those of 2.0 and 1.x. What the chip
must provide (clock arrivals, power feed, TopMetal2 rule, resets, scan) and what it redoes for each release is
in [doc/integration.rst](doc/integration.rst). No built view is committed.

The test command that CI runs is `bash .ci/run`, which calls `make ci`. `build/` may be a link to a cache
folder; every result is rebuilt from committed files.

## Not checked

The DRC density rules were not run, the insides of the SRAMs were not checked (black boxes in LVS), power leaves
out glitches (activity from a simulation without cell delays), and no ATPG was run, so fault coverage is not
known. The sign-off command's RTL check is not a full proof: it rests some compare points on random cycles, all
of them multiplier product bits of the combiner, and says so in a note (386 of 16,645 in F38 for 1.4, 371 of
16,645 in F39 for 2.2, 27 of 13,319 in F40 for 3.1 and 379 of 16,645 in F41 for 4.1), while the equivalence checks of
each netlist are full proofs. The mutants that the command draws landed neither on the new term of 1.1 nor on the hold logic of 1.3,
and a fault for each stands in. The formal check of the register handshake (`make formal-handshake`, outside CI,
about 1.7 hours) proved every property on the 1.0 RTL ([runs/formal_handshake.rst](runs/formal_handshake.rst))
and was not rerun. Changes 1 to 3 left the register port and the handshake as they were, but change 4 clears the
register file's serve state and held command at the edge after the core reset takes effect, one edge later than
before, so the proof does not cover the core side of the current releases; the bench's `resets` runs, with a
core reset at every edge of a request, pass on them. The step reset clear times the reset's clear into the SRAM
inputs, clock gate enables and stream outputs only, and hold at the edge at which the reset takes effect only at
those pins.
