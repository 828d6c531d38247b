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

The picture is made by `flow/final_picture.tcl` (`make compact-final`) from the DEF of run F36. The pictures of the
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

| Target (specification) | 4.1: F36 (`8e9bb8f`) | 3.1 `pxc_x2`: F35 (`c5b421b`) | 2.2: F34 (`3da3295`) | 1.4: F33 (`8e9bb8f`) |
|---|---|---|---|---|
| setup at slow, 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | +1.275 ns setup (`pix_sof` into the input port), +2.513 ns recovery | +0.887 ns setup (the synchronized reset into the gate of `res_data`), +1.539 ns recovery | +0.436 ns setup (`pix_valid` into the input port), +2.734 ns recovery | +1.024 ns setup (the held command's address into the response word), +2.532 ns recovery |
| hold at slow and fast, 50 ps uncertainty | +0.236 ns slow, +0.060 ns fast (an SRAM data pin) | +0.345 ns slow, +0.089 ns fast (an SRAM data pin) | +0.203 ns slow, +0.075 ns fast (an SRAM data pin) | +0.205 ns slow, +0.053 ns fast (an SRAM data pin) |
| port budgets: pixel input 3.3 ns, result output 4.2 ns, register port 15 ns | constrained as for 1.4, met | constrained as for `pxc`, met | the same absolute budgets at 7.5 ns, scan ports at 3.0 ns in `func`, met | constrained as specified, met |
| core reset's clear at the edge after it takes effect (reset clear step, own checks) | met at slow and fast; worst at slow +3.132 ns at the SRAM inputs, +1.166 ns at the clock gate enables, +1.511 ns at the stream outputs (4.0: -0.134, -0.261, +0.206) | met at slow and fast; worst at slow +1.421, +1.555 and +0.769 ns (3.0: -4.509, -3.410, -3.897) | met at slow and fast; worst at slow +2.910, +1.942 and +1.489 ns (2.1: -0.603, +0.646, -0.297) | met at slow and fast; worst at slow +3.183, +3.254 and +1.131 ns (1.3: -5.172, -2.942, -3.538) |
| clock insertion at most 2.7 ns from the pin | 1.983 ns slow, 1.264 typical, 0.862 fast, 4,669 sinks (own checks) | 1.771 ns slow, 1.153 typical, 0.797 fast, 3,561 sinks (own checks) | 2.037 ns slow, 1.297 typical, 0.867 fast, 4,669 sinks (own checks) | 1.820 ns slow, 1.171 typical, 0.796 fast, 4,669 sinks (own checks) |
| clock skew at most 0.6 ns, SRAM clock pins included | 0.566 ns slow, 0.349 typical, 0.242 fast; SRAM clock lead 0.432 to 0.473 ns at slow (own checks) | 0.471 ns slow, 0.300 typical, 0.207 fast; SRAM clock lead 0.393 to 0.413 ns at slow (own checks) | 0.505 ns slow, 0.311 typical, 0.212 fast; SRAM clock lead 0.407 to 0.445 ns at slow (own checks) | 0.439 ns slow, 0.278 typical, 0.194 fast; SRAM clock lead 0.386 to 0.424 ns at slow (own checks) |
| latency at most 14 cycles without back-pressure | 11 cycles | 12 cycles, 13 after a phase wait | 11 cycles at 7.5 ns | 11 cycles |
| one pixel per lane per cycle | 1.0 (480 Mpixel/s) | 1.0, a beat every other cycle (240 Mpixel/s) | 1.0 at 7.5 ns (533 Mpixel/s) | 1.0 (480 Mpixel/s) |
| outline 1.6 : 1 at 54% utilization, fixed at RTL freeze | 4.0's outline, 2124.48 x 1330.56 um (2,826,748 um2, goal at most 2,830,000), 63.9% with the spares; 4.0's pin places | the outline and pins of 3.0, 2218.08 x 1387.26 um (3,077,054 um2, goal at most 3,077,100), 54.7% with the spares | the outline and pins of 2.1, 54.3% with the spares | the outline and pins of 1.3, 2314.08 x 1447.74 um (3,350,186 um2, goal at most 3,350,200), 54.6% with the spares |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met, 0 shapes on TopMetal2; every mask new | met, 0 shapes on TopMetal2; every mask new | met, 0 shapes on TopMetal2; every mask new | met, 0 shapes on TopMetal2; every mask new |
| static IR drop at most 3% a rail | 0.142% while streaming | 0.123% while streaming | 0.198% at 133 MHz while streaming | 0.153% while streaming |
| DC electromigration within the technology LEF's limits | worst 0.175 of the limit (Metal1) | worst 0.163 of the limit (Metal1) | worst 0.227 of the limit (Metal1) | worst 0.192 of the limit (Metal1) |
| slice registers within 5 um of their sites, names stable across synthesis runs | 3,032 registers, none beyond 5 um, 3,032 of 3,032 matched | 1,874 registers, none beyond 5 um, 1,874 of 1,874 matched | 3,032 registers, none beyond 5 um, 3,032 of 3,032 matched | 3,032 registers, none beyond 5 um, 3,032 of 3,032 matched |
| cell count (about 32,000 with four lanes; locked ceiling 36,000 for `pxc_x2`) | 21,296 synthesized; 29,320 placed and routed with the spare and tie cells | 17,112 synthesized; 24,041 placed and routed with the spare and tie cells | 22,092 synthesized; 30,864 placed and routed with the spare and tie cells | 23,497 synthesized; 32,085 placed and routed with the spare and tie cells |
| DRC and LVS with no waiver | 0 markers (density rules not run), LVS clean with the SRAMs as black boxes | 0 markers (density rules not run), LVS clean with the SRAMs as black boxes | 0 markers (density rules not run), LVS clean with the SRAMs as black boxes | 0 markers (density rules not run), LVS clean with the SRAMs as black boxes |
| coverage and mutants | 100% of lines, 99.2% of branches; mutants 100%; the grade's fault caught | 100% of lines, 99.6% of branches; mutants 100%; the fault (lane 1 drops its hold term) caught | 100% of lines, 99.2% of branches; mutants 100%; the grade's fault caught | 100% of lines, 99.2% of branches; mutants 100%; the fault that drops the hold term from one lane caught |
| power (typical, workload, over the stream window that the bench prints) | 102.0 mW at 120 MHz (4.0: 101.9), 60.0 mW of it in the SRAMs; no goal | 53.9 mW at 120 MHz (3.0: 53.5), 18.6 mW of it in the SRAMs | 113.8 mW at 133 MHz (goal at most 114.0; 2.1: 113.0), 66.6 mW of it in the SRAMs | 109.7 mW at 120 MHz (1.3: 107.4), 60.0 mW of it in the SRAMs |
| timing models against the layout, 2% or 10 ps | 581 arcs, largest difference 2.0 ps | 581 arcs, largest difference 2.4 ps | 581 arcs, largest difference 2.5 ps | 581 arcs: `res_ready` hold 14.2 ps apart at slow, over the bar (signoff/pending); every other arc within 2.3 ps |
| every register within reach of each spare type (floorplan document, section Spare cells) | 280 um, worst 272.9 um, 25 clusters (`make compact-reach`) | 215 um, worst 208.9 um, 27 clusters (`make x2-reach`) | 135 um: one register at 136.6 um from an xnor2, over (signoff/pending); 80 clusters | 250 um, worst 243.3 um, 31 clusters (`make change4-reach`) |

F33, F34, F36 and F37 are whole sign-off runs with `--record`, each by `make signoff-base`, `signoff-power-recovered`,
`signoff-derivative` or `signoff-area-recovered` (the four parts of `make signoff`) on a clean clone of the commit
named, with the own checks, both proofs and the views with their check in the same make. The views of 4.1 were
made on a clean clone of `8066946`, which rebuilt F36's layout byte for byte. The later commits leave those
layouts as they are (2.2's was rebuilt equal at `54e6152`), and `signoff/released.sha256` holds their
checksums. No run of the whole `make signoff` with
`--release` was made for these releases. The size check of the sign-off command allows synthesized cells up to 1.5
times the locked ceiling (64,000 for `pxc`, 36,000 for `pxc_x2`), while the planned size of `pxc` stays the
specification's about 32,000. Power is taken at the typical corner over the stream window of the bench's workload
run.

## Closed and open

**Releases 1.4, 2.2, 3.1 and 4.1** are 1.3, 2.1, 3.0 and 4.0 with change 4, laid out anew in their predecessors'
outlines with their pins, for chips that take the core reset in operation. Up to those releases the core reset's
asynchronous clear reached the SRAM inputs, the memory gate enables and the stream outputs late in the cycle
after the reset took effect, on paths that no check timed, so a cancelled `CAL_CMD` write could still be made or
made with a mixed word, and `pix_ready` or `res_valid` could be seen high in that cycle. The own check reset clear
failed on every earlier layout (worst -5.172 ns on 1.3) and passes at both corners on each of the four (run
record Core reset clear). The ports behave as the interface document says, unchanged. Sign-off gave SIGNOFF PASS
with 30 checks on each of F33, F34, F36 and F37, and the own checks, both proofs and the views with their check passed in
the same runs, except the two misses below.

Releases 1.0 to 1.3, 2.0, 2.1, 3.0 and 4.0 are superseded. `make signoff` at commit `49f66e9` rebuilds them with the
checksums of their release runs and signs them off; their figures and history are in the release notes.

Two misses stand in `signoff/pending`, so these releases are not signed off:

- The timing model of 1.4 gives the hold of `res_ready` at slow 14.2 ps from the layout, against the bar of 2% or
  10 ps (F33); every other arc lies within 2.3 ps.
- One register of 2.2, `u_input.aligned`, stands 136.6 um from its nearest `xnor2` spare against the reach of 135 um
  (F34), since it moved after the global placement from which the spare table was made by more than the
  planner's 18 um.

The block is flat, so the command's timing is its flat timing. The worst paths of the earlier releases and what
limits each are in [runs/signoff.rst](runs/signoff.rst), [runs/worst_paths.rst](runs/worst_paths.rst),
[runs/grade133lp_worst_paths.rst](runs/grade133lp_worst_paths.rst),
[runs/compact_worst_paths.rst](runs/compact_worst_paths.rst) and [runs/x2_worst_paths.rst](runs/x2_worst_paths.rst);
they were not made again for the releases of change 4.

Still open:

- Skew of 4.1 with the SRAM clock pins in is 0.566 ns at slow against the limit of 0.6 (F36, own checks).
- The spare reach of 2.2 holds for a fix on a path with at least 0.67 ns of slack at slow (floorplan document,
  section Speed grade 133), and its worst setup slack is +0.436 ns.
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
of them multiplier product bits of the combiner, and says so in a note (177 of 16,645 in F33 for 1.4, 106 of
16,645 in F34 for 2.2, 33 of 13,319 in F37 for 3.1 and 382 of 16,645 in F36 for 4.1), while the equivalence checks of
each netlist are full proofs. The mutants that the command draws landed neither on the new term of 1.1 nor on the hold logic of 1.3,
and a fault for each stands in. The formal check of the register handshake (`make formal-handshake`, outside CI,
about 1.7 hours) proved every property on the 1.0 RTL ([runs/formal_handshake.rst](runs/formal_handshake.rst))
and was not rerun. Changes 1 to 3 left the register port and the handshake as they were, but change 4 clears the
register file's serve state and held command at the edge after the core reset takes effect, one edge later than
before, so the proof does not cover the core side of the current releases; the bench's `resets` runs, with a
core reset at every edge of a request, pass on them. The step reset clear times the reset's clear into the SRAM
inputs, clock gate enables and stream outputs only, and hold at the edge at which the reset takes effect only at
those pins.
