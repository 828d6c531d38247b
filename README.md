# Pohutukawa-PXC pixel combiner

Pohutukawa-PXC turns the 14-bit reset count and 10-bit ADC residue of every pixel of a 64 x 64 sensor tile into a
calibrated 22-bit energy. A wrap resolver corrects counts near the reset threshold from the pixel's neighbors and
its previous frame, a pedestal tracker follows dark pixels, and eight 512 x 64 SRAMs hold a 64-bit calibration
and history word for each pixel. Each lane takes one pixel a cycle. The block is one flat IHP SG13G2 hard macro
with the pixel stream on the west edge, the result stream on the east edge and the register port on the north
edge. It is built with four lanes as `pxc`, at 120 MHz in releases 1.0 to 1.3 and at 133 MHz in releases 2.0 and
2.1 (2.1 with its power recovered by clock gating), with two lanes at 120 MHz as `pxc_x2`, release 3.0, and with
four lanes at 120 MHz in a die of 16% less area as release 4.0.

![release 4.0: the routed block, 2124 x 1331 um, four macro rows with a lane band between each pair](doc/pxc_compact_layout.png)

The picture is made by `flow/final_picture.tcl` (`make compact-final`) from the DEF of run F27, which the release
run F28 rebuilt byte for byte. The pictures of the earlier releases are in the release notes.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the floorplan and clocking in [doc/floorplan.rst](doc/floorplan.rst),
what the chip needs in [doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and each release's change, figures and known limits in
[doc/release_notes.rst](doc/release_notes.rst). Runs that decided something are recorded in [runs/](runs/),
with the table of runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

Four products are current: release 4.0 (`pxc` at 120 MHz in the smaller outline, not a drop-in for 1.3),
release 3.0 (`pxc_x2`, the two-lane derivative), release 2.1 (the 133 MHz grade of `pxc` with its power
recovered, which replaces 2.0 for new chips) and release 1.3 (`pxc` at 120 MHz with change 3). Each column names
the run and commit that gave its figures. The figures of 2.0 are in the release notes.

| Target (specification) | 4.0: F28 (`1054a82`) | 3.0 `pxc_x2`: F23 (`9a75378`) | 2.1: F26 (`431dbd8`) | 1.3: F16 (`c0f1abf`) |
|---|---|---|---|---|
| setup at slow, 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | +1.347 ns setup (`pix_valid` into the input port), +3.912 ns recovery; the clock-gating checks of the gates +1.627 ns | +0.948 ns setup (`res_ready` into the skid buffer), +0.778 ns recovery (core reset at `u_regs.guard[1]`) | +0.468 ns setup (`pix_valid` into the input port), +2.760 ns recovery; the clock-gating checks of the new gates +0.723 ns | +0.555 ns setup (read-back of PEDESTAL_HOLD), +0.488 ns recovery |
| hold at slow and fast, 50 ps uncertainty | +0.162 ns slow, +0.045 ns fast (an SRAM data pin); the gating checks +0.370 ns fast | +0.298 ns slow, +0.073 ns fast | +0.226 ns slow, +0.073 ns fast (an SRAM data pin); the gating checks +0.250 ns fast | +0.269 ns slow, +0.103 ns fast |
| port budgets: pixel input 3.3 ns, result output 4.2 ns, register port 15 ns | constrained as for 1.3, met | constrained as for `pxc`, met | the same absolute budgets at 7.5 ns, scan ports at 3.0 ns in `func`, met | constrained as specified, met |
| clock insertion at most 2.7 ns from the pin | 1.996 ns slow, 1.258 typical, 0.854 fast, 4,669 sinks (own checks) | 1.711 ns slow, 1.105 typical, 0.757 fast, 3,561 sinks (own checks) | 2.005 ns slow, 1.268 typical, 0.850 fast, 4,669 sinks (own checks) | 1.771 ns slow, 1.138 typical, 0.769 fast, 4,669 sinks (own checks) |
| clock skew at most 0.6 ns, SRAM clock pins included | 0.565 ns slow, 0.336 typical, 0.236 fast; SRAM clock lead 0.431 to 0.488 ns at slow (own checks) | 0.423 ns slow, 0.268 typical, 0.183 fast; SRAM clock lead 0.378 to 0.401 ns at slow (own checks) | 0.547 ns slow, 0.334 typical, 0.222 fast; SRAM clock lead 0.418 to 0.464 ns at slow (own checks) | 0.331 ns slow, 0.205 typical, 0.135 fast; SRAM clock lead 0.195 to 0.239 ns at slow |
| latency at most 14 cycles without back-pressure | 11 cycles | 12 cycles, 13 after a phase wait (bench `FIGURE latency_max_cycles 12`) | 11 cycles at 7.5 ns | 11 cycles (12 with input gaps) |
| one pixel per lane per cycle | 1.0 (480 Mpixel/s) | 1.0, a beat every other cycle (240 Mpixel/s) | 1.0 at 7.5 ns (533 Mpixel/s) | 1.0 (480 Mpixel/s) |
| outline 1.6 : 1 at 54% utilization, fixed at RTL freeze | 2124.48 x 1330.56 um (2,826,748 um2, goal at most 2,830,000), 63.8% with the spares (plan about 65%); new outline and pin places | 2218.08 x 1387.26 um (3,077,054 um2, goal at most 3,077,100), 54.6% with the spares | the outline and pins of 2.0, 54.2% with the spares | 2314.08 x 1447.74 um (3,350,186 um2, goal at most 3,350,200), 54.6% with the spares |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met, 0 shapes on TopMetal2; every mask new | met, 0 shapes on TopMetal2 | met, 0 shapes on TopMetal2; every mask new | met, 0 shapes on TopMetal2; only Metal1 to Metal5 and Via1 to Via4 differ from 1.2 (`make change3-masks`) |
| static IR drop at most 3% a rail | 0.198% while streaming, straps every 200 um | 0.125% (VSS) while streaming, straps every 200 um | 0.150% (VSS) at 133 MHz while streaming | 0.158% (VDD) while streaming, straps every 200 um |
| DC electromigration within the technology LEF's limits | worst 0.217 of the limit (Metal1) | worst 0.175 of the limit, Metal1 (own checks) | worst 0.203 of the limit (Metal1) | worst 0.188 of the limit (Metal1) |
| slice registers within 5 um of their sites, names stable across synthesis runs | 3,032 registers, none beyond 5 um, 3,032 of 3,032 matched | 1,874 registers, none beyond 5 um, all matched in the synthesized netlist, the routed netlist and the DEF (own checks) | 3,032 registers, none beyond 5 um, 3,032 of 3,032 matched | 3,032 registers, none beyond 5 um, 3,032 of 3,032 matched |
| cell count (about 32,000 with four lanes; locked ceiling 36,000 for `pxc_x2`) | 21,293 synthesized; 28,732 placed and routed, of which 450 spare and tie cells | 16,898 synthesized, 23,911 placed and routed with 522 spare and tie cells | 21,657 synthesized; 30,412 placed and routed, of which 1,314 spare and tie cells | 23,680 synthesized; 32,361 of the design placed and routed and 360 spare and tie cells, of which 15 spares carry logic (32,721 in all) |
| DRC and LVS with no waiver | 0 markers (density rules not run; extra rules clean in F27), LVS clean with the SRAMs as black boxes | 0 markers (density rules not run; the kit's extra rules not run at the release, clean in F22), LVS clean with the SRAMs as black boxes | 0 markers (density rules not run; the kit's extra rules not run at the release, clean in F25), LVS clean with the SRAMs as black boxes | 0 markers (density rules not run; extra rules clean in F14), LVS clean with the SRAMs as black boxes |
| coverage and mutants | 100% of lines, 99.1% of branches; mutants 100%; the fault of 2.0's copy caught | 100% of lines, 99.25% of branches; mutants 30 of 30 (the bench's `enable_pulses` test catches lane 0's memory gate on the inverted clock) and 20 of 20; the fault (lane 1 drops its hold term) caught | 100% of lines, 99.1% of branches; mutants 30 of 30 and 20 of 20; the grade's fault caught | 100% of lines, 99.1% of branches; mutants 30 of 30 and 20 of 20; the fault that drops the hold term from one lane caught |
| power (typical, workload, over the stream window that the bench prints) | 101.9 mW at 120 MHz (1.3: 107.4), 60.0 mW of it in the SRAMs; no goal | 53.5 mW at 120 MHz, 18.6 mW of it in the SRAMs | 113.0 mW at 133 MHz (goal at most 114.0; 2.0: 119.8), 66.6 mW of it in the SRAMs; 7.57 mW between frames (the flow's own report) | 107.4 mW at 120 MHz, 60.0 mW of it in the SRAMs |
| timing models against the layout, 2% or 10 ps | 581 arcs, largest difference 1.4 ps (V7); 1,006 of 1,180 arcs moved over 2% from 1.3's, pins and SDC equal, outline and 289 pin moves listed | 581 arcs, largest difference 1.8 ps at slow and 0.7 ps at fast | 581 arcs, largest difference 1.8 ps (V6, `5f8fb95`); 989 of 1,180 arcs moved over 2% from 2.0's, pins, outline, supply pins and SDC equal | 581 arcs, largest difference 2.0 ps (V3, `c08bf62`) |
| every register within reach of each spare type (floorplan document, section Spare cells) | 280 um, worst 268.9 um, 25 clusters (`make compact-reach`) | 215 um, worst 212.0 um (`xnor2`; 201.8 um to a spare flop), 29 clusters (`make x2-reach`) | 135 um, worst 129.4 um, 73 clusters (`make grade133lp-reach`) | 442 registers lost a type within 300 um (`make change3-inventory`, an inventory, not a target of 1.3) |

F28, F23, F26 and F16 are the release runs of 4.0, 3.0, 2.1 and 1.3 on clean clones (run record Releases). They
rebuilt the layouts of their record runs F27 (`1b29546`), F22 (`f9ed3a5`, the layout of F21), F25 (`88bf863`) and
F14 (`f9734a4`) byte for byte, gave the same sign-off figures as those runs, and ran the own checks, and for 4.0,
3.0 and 2.1 the views and their checks, in the same make. The views of 4.0 are also those of run V7 (`c52e588`),
and those of 2.1 those of run V6 (`5f8fb95`).
The size check of the sign-off command allows synthesized cells up to 1.5 times the locked ceiling (64,000 for
`pxc`, 36,000 for `pxc_x2`), while the planned size of `pxc` stays the specification's about 32,000. The spares of
4.0, 2.1 and 1.3 are counted apart. Power is taken at the typical corner over the stream window of the bench's workload
run.

## Closed and open

**Release 4.0** is the function of release 1.3 at 120 MHz in a die of 2,826,748 um2 (1.3: 3,350,186), with the
ports, pin names and layers, supply nets and SDC of 1.3 but a new outline and new pin places, so it is not a
drop-in for 1.3 (architecture plan, section Area recovery of the 120 MHz part; integration notes, section
Release 4.0). Release 4.0 is commit `1054a82`. Its release run F28 on a clean clone gave SIGNOFF PASS with the
release bars, nothing open and the die area goal met, every main figure within 2% of the record run F27
(`1b29546`), and the own checks, both proofs against 1.3's RTL, and the views with their check and their
comparison with 1.3's passed in the same run (run record Area recovery of the 120 MHz part).

**Release 3.0, `pxc_x2`**, is the function of release 1.3 with two lanes, for tiles read at 240 Mpixel/s. It has
the 296 signal pins and the register map of `pxc`, takes a beat of four pixels at most every other cycle and
issues it to the lanes in two halves, and keeps eight 512 x 64 SRAMs, two to a bank (specification, section
Two-lane derivative, in the copy that `make x2-src` makes; interface document, section Two-lane derivative
pxc_x2). Release 3.0 is commit `9a75378`. Its release run F23 (`make signoff SIGNOFF_FLAGS=--release` on a
clean clone, with the die area of the frozen outline as a goal of the locked limits) gave SIGNOFF PASS with the
release bars and nothing open, every main figure within 2% of the record run F22, and the own checks, the spare
reach, the proof that the generalized RTL at four lanes equals 1.3's, the generalized bench on 1.3's RTL, and
the views with their timing-model check and their comparison with those of 2.0 passed in the same run.

**Release 2.1** is the 133 MHz grade with its power recovered: the RTL, ports, outline, pin positions, supply
pins and SDC of 2.0, laid out anew with 156 clock gates on the line buffers and the register file and a clock
tree whose leaf buffers are sized to their loads, as a drop-in for 2.0 (architecture plan, section Power recovery
of the 133 MHz grade). Release 2.1 is commit `431dbd8`. Its release run F26 on a clean clone gave SIGNOFF PASS
with the release bars, nothing open and the power goal met, 113.0 mW against at most 114.0 (119.8 mW for 2.0),
every main figure within 2% of the record run F25, and the own checks, both proofs against 2.0's RTL, the views
with their check and their comparison with 2.0's passed in the same run (run record Power recovery of the 133
MHz grade).

**Release 2.0 is commit `f717f9a`**, the 133 MHz speed grade: the function of release 1.3, laid out anew and
signed off with `clk_core` at 7.5 ns, as a drop-in for 1.3 with the same ports, outline, pin positions and
supply pins. Its release run F18 on a clean clone gave SIGNOFF PASS with the release bars and nothing open, and
the own checks, both equivalence proofs, the views with their timing-model check and their comparison with those
of 1.3 passed in the same run.

**Release 1.3 is commit `c0f1abf`.** It adds `CONTROL` bit 1, PEDESTAL_HOLD, made in metal alone from the spare
cells of release 1.2. Its release run F16 on a clean clone gave SIGNOFF PASS with the release bars and nothing
open, and the own checks with the used spares, the mask list, the views with their timing-model check and their
comparison with those of 1.2 passed in the same run.

Releases 1.0 (`0e0d518`), 1.1 (`a4b68d6`) and 1.2 (`d16b598`) are superseded by 1.3. Their layouts still rebuild
byte for byte from the current sources (`make released-check`), and their history and figures are in the
release notes.

Nothing stands in `signoff/pending`. The block is flat, so the command's timing is its flat timing. The worst
paths and what limits each are in [runs/signoff.rst](runs/signoff.rst) and
[runs/worst_paths.rst](runs/worst_paths.rst), those of 2.1 against 2.0's, class by class, in
[runs/grade133lp_worst_paths.rst](runs/grade133lp_worst_paths.rst), those of 4.0 against 1.3's in
[runs/compact_worst_paths.rst](runs/compact_worst_paths.rst), and those of `pxc_x2` in
[runs/x2.rst](runs/x2.rst) (section Worst paths at sign-off (F22)) and
[runs/x2_worst_paths.rst](runs/x2_worst_paths.rst). The power of 2.0 and 2.1 by group and by unit is in
[runs/grade133lp_power.rst](runs/grade133lp_power.rst), and that of 1.3 and 4.0 in
[runs/compact_power.rst](runs/compact_power.rst).

Still open:

- Skew of 4.0 with the SRAM clock pins in is 0.565 ns at slow against the limit of 0.6 (F27, own checks).
- Utilization of 4.0 is 63.8% of its core against the plan's about 65%, within the floorplan check's two
  points, since the clock gates take enable multiplexers out of 1.3's content.
- The test that catches a memory gate of `pxc_x2` on the inverted clock pulses `scan_en` between clock edges,
  outside the interface document's rule that holds it at 0 in functional operation; no test within the
  functional rules sees that fault without delays (design review X3, [runs/x2.rst](runs/x2.rst)).
- The worst slack of `pxc_x2` is the core reset's recovery (+0.778 ns), with no planned reset tree; none of the
  next steps for margin in [runs/x2.rst](runs/x2.rst), section Worst paths at sign-off (F22), was tried.
- The pixel pins of `pxc_x2` stand at y 922 to 1,022 um of the west edge, about 900 um north of the link
  receivers at the southwest corner (integration notes, section pxc_x2).
- The spare reach of 2.0 and 2.1 holds for a fix on a path with at least 0.67 ns of slack at slow (floorplan
  document, section Speed grade 133), and each block's worst setup slack is below that.
- The flow's own power report reads the flops about 4% above the sign-off command (run record Power recovery of
  the 133 MHz grade, section Baseline); the power between frames is that report's figure alone.
- Skew of 2.1 with the SRAM clock pins in is 0.547 ns at slow against the limit of 0.6 (2.0: 0.500).
- The new nets of 1.3 had more wire capacitance than the spare plan assumed, so the reach of the spares of 1.2
  is nearer 220 um than 300 um (floorplan document, section Spares used by release 1.3).

## Building and sign-off

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), Verilator, OpenROAD and KLayout for pictures and the
GDS merge, and the `signoff` command, which is the project's sign-off. A design is signed off only when the
command gives SIGNOFF PASS on it. [tools/README.rst](tools/README.rst) gives the tools' versions and which tool
runs each make step.

Releases after 1.0 are made as patches in `eco/`, `grade133/` and `x2/` that make applies to a copy of the
sources (releases 2.1 and 4.0 read 2.0's copy with the settings in `grade133lp/` and `compact/`), and as edits of the released layout, so that the frozen sources still rebuild the released databases.
Each new flow step is a setting whose default leaves the earlier releases as they were.

| Command | Result |
|---|---|
| `make ci` | the landing checks, in two makes side by side: the model's own check; the sign-off command's lock, design, bench, coverage and mutant checks of 1.0, 1.1 (on its patched copy), 1.3, 2.0 and `pxc_x2` (1.2 has the function and bench of 1.1), and the lock and design checks of 2.1 (whose bench is 2.0's) and 4.0 (whose bench is 1.3's); the flow through placement of 1.0, 2.0, 2.1, 4.0 and `pxc_x2`, each with the equivalence of the placed netlist to its RTL, the early sign-off run and the floorplan check, and the placed checks of 1.0, 2.0 and `pxc_x2`; the proof of 2.0's RTL against 1.3's, and the proof and bench that tie the generalized sources of `pxc_x2` at four lanes to 1.3 |
| `make signoff` | releases 1.0 to 1.3, 2.0, 2.1, 4.0 and `pxc_x2` from a clean checkout, in four makes side by side; on release 2.0 the sign-off command, the own checks, the equivalence of the routed netlist to the grade's RTL and of that RTL to 1.3's, and the views with their check, compared with those of 1.3; on release 2.1 the sign-off command, the own checks with the spare reach, the equivalence of its synthesized and routed netlists to 2.0's RTL, and its views with their check, compared with those of 2.0; on `pxc_x2` the sign-off command, the own checks, the spare reach, the proof and bench that tie its sources to 1.3, and its views with their check, compared with those of 2.0; on release 4.0 the sign-off command, the own checks with the spare reach, the equivalence of its synthesized and routed netlists to 1.3's RTL, and its views with their check, compared with those of 1.3; then the layouts of 1.0 to 4.0 against their release checksums (`SIGNOFF_FLAGS=--record` or `--release` are passed to the 2.0, 2.1, 4.0 and `pxc_x2` runs) |
| `make x2-src`, `make x2-final`, `make x2-signoff-run` | the derivative: the generalized copy of 1.3's sources and the two-lane copy with its design file, then its layout in `build/x2` (any flow stage as `make x2-STAGE`), and its sign-off |
| `make x2-general-equivalence`, `make x2-general-bench` | the generalized RTL at four lanes proved equal to 1.3's RTL (`-bad` must refuse the 1.1 RTL), and the generalized bench and model at four lanes on 1.3's RTL |
| `make x2-own-checks`, `make x2-own-checks-placed`, `make x2-reach` | the own checks on the routed or placed derivative and its spare reach; `x2-own-checks-bad`, `x2-floorplan-bad` and `x2-reach-bad` give them bad inputs that they must refuse |
| `make x2-views`, `make x2-views-check`, `make x2-views-compare` | the hand-off views of `pxc_x2` in `build/x2/views`, named after the block (`pxc_x2.gds`, `pxc_x2.lef`, `pxc_x2.v`, `pxc_x2_slow.lib` and `pxc_x2_fast.lib`, `pxc_x2_slow.spef` and `pxc_x2_fast.spef`, `pxc_x2_func.sdc` and `pxc_x2_shift.sdc`, `slice/`), their timing models against the layout, and the set against that of 2.0 (pins and supply pins equal; outline, pin places and the SDC values that differ listed); `x2-views-check-bad` and `x2-views-compare-bad` must refuse their bad inputs |
| `make x2-clock-check-bad` | the bench's `enable_pulses` test must fail a copy of the derivative with lane 0's memory gate on the inverted clock |
| `make x2-worst-paths RUN=... COMMIT=...` | the derivative's worst-path excerpt of a whole run, every path sorted into a class, into `runs/x2_worst_paths.rst` (`X2_WORST_PATHS_OUT` names another run's folder); `x2-worst-paths-bad` must refuse a read into the wrong capture row; `x2-path-detail` then times the worst path of each class again, stage by stage, on the run's layout and parasitics |
| `make compact-final`, `make compact-signoff-run`, `make compact-own-checks` | release 4.0 in `build/compact` on 2.0's copy of the sources with its design file at 8.333 ns (any flow stage as `make compact-STAGE`), its sign-off, its own checks with the clock slew at three corners, the scan shift through the gates and the spare reach, the proofs of its netlists against 1.3's RTL (`compact-synth-equivalence`, `compact-final-equivalence`), and its views with their check and comparison with 1.3's (`compact-views`, `-views-check`, `-views-compare`); `compact-own-checks-bad`, `compact-floorplan-bad`, `compact-reach-bad`, `compact-final-equivalence-bad`, `compact-views-check-bad` and `compact-views-compare-bad` give them bad inputs that they must refuse |
| `make compact-baseline`, `make compact-bands STAGE=...`, `make compact-worst-paths`, `make compact-power-record` | the records of 4.0: 1.3's layout by region against the plan (`runs/compact_baseline.rst`), the band table of a 4.0 stage against the placer's target, the worst paths and the power of 4.0 against 1.3's sign-off (`runs/compact_worst_paths.rst`, `runs/compact_power.rst`); `compact-baseline-bad`, `compact-bands-bad` and `compact-power-record-bad` must refuse their bad inputs |
| `make compact-pin-places`, `make compact-spare-plan`, `make compact-slice-sites`, `make compact-power-sources` | the pin list, spare cluster table, slice sites and grid feed points of 4.0, each made from its layout and committed in `compact/` or `signoff/`; `compact-slice-sites-check` holds the placement to the committed sites and `-bad` must refuse a moved one |
| `make grade133lp-final`, `make grade133lp-signoff-run`, `make grade133lp-own-checks` | release 2.1 in `build/grade133lp` on 2.0's copy of the sources (any flow stage as `make grade133lp-STAGE`), its sign-off, its own checks with the clock slew at three corners, the scan shift through the new gates and the spare reach, the proofs of its netlists against 2.0's RTL (`grade133lp-synth-equivalence`, `grade133lp-final-equivalence`), and its views with their check and comparison with 2.0's (`grade133lp-views`, `-views-check`, `-views-compare`); the checks, the routed proof and the comparison each have a `-bad` target that they must refuse |
| `make grade133lp-gate-list`, `make grade133lp-power-record`, `make grade133lp-worst-paths`, `make power-report`, `make tree-report` | the generated records of 2.1 in `runs/` (its gates, the power of 2.0 and 2.1 side by side, its worst paths against 2.0's), and the flow's power report of any stage with the workload's activity (`power/power.mk`) and its clock tree report |
| `make grade133-src`, `make grade133-final`, `make grade133-signoff-run` | the 133 MHz grade: its copy of 1.3's sources with its design file at 7.5 ns, then synthesis, floorplan, placement, clock tree, routing, routed repair, GDS and picture of release 2.0 in `build/grade133` (any flow stage as `make grade133-STAGE`), and its sign-off |
| `make grade133-own-checks`, `make grade133-own-checks-placed`, `make grade133-reach` | the own checks on the routed or placed 2.0 layout (clock tree from the 2.0 sign-off run's parasitics, electromigration from its grid solution, TopMetal2, floorplan, slice placement and names, scan shift, four-state reset) and every register within 135 um of each spare type; `grade133-own-checks-bad`, `grade133-floorplan-bad` and `grade133-reach-bad` give them bad inputs that they must refuse |
| `make grade133-final-equivalence`, `make grade133-rtl-equivalence` | the routed 2.0 netlist against the grade's RTL, and the grade's synthesis against both the grade's RTL and 1.3's, so that the two RTL trees are equal; the `-bad` targets must refuse the 1.1 RTL |
| `make x2-pin-places`, `make x2-spare-plan`, `make x2-power-sources`, `make grade133-pin-places`, `make grade133-spare-plan` | the pin lists, spare cluster tables and grid feed points of `pxc_x2` and 2.0, each made from its layout and committed in `x2/`, `grade133/` or `signoff/` |
| `make detail`, `make final` | synthesis, floorplan, grid, scan, placement and slice placement, then clock tree, routing, routed repair (the stage `eco`), GDS and the final netlist of release 1.0 |
| `make change1-final`, `make change2-final`, `make change3-final` | releases 1.1, 1.2 and 1.3, each an edit of the routed database of the release before (the targets of each change are in the release notes) |
| `make released-check` | the DEF and GDS of 1.0 to 1.3, 2.0, 2.1, 3.0 and 4.0, as rebuilt, against the checksums of their release runs (`signoff/released.sha256`); `released-check-bad` must refuse a changed 1.1, 1.3, 2.0, 2.1, 3.0 and 4.0 DEF |
| `make views`, `make views-1.3`, `make views-1.2`, `make views-1.1`, `make views-1.0` | hand-off views of release 2.0, 1.3, 1.2, 1.1 or 1.0: GDS, LEF, Liberty and SPEF at slow and fast, netlist, an SDC for each mode, slice placement |
| `make views-check`, `make views-check-1.3`, `make views-check-1.2`, `make views-check-1.1`, `make views-check-1.0` | the timing models of each release against its final layout at slow and fast |
| `make grade133-views-compare`, `make change3-views-compare`, `make change2-views-compare`, `make change1-views-compare` | the 2.0 set against that of 1.3 (outline, pins and supply pins equal, the SDC changed only by the period and the bounds that follow it, every Liberty arc listed with its change), and each 1.x set against the one before |
| `make signoff-run`, `make change1-signoff-run`, `make change2-signoff-run`, `make change3-signoff-run` | the sign-off command on release 1.0, 1.1, 1.2 or 1.3 alone; `make own-checks`, `make change1-own-checks`, `make change2-own-checks` and `make change3-own-checks` the own checks |
| `make tb-run RELEASE=1.1 PERIOD_NS=8.333`, `make tb-four-state` | every bench run of a release's design file (1.0, 1.1 by default, 1.2 on 1.1's sources, or 1.3) at a chosen core period, in the fast simulator or in four states |
| `make ir-feed IR_PITCH=400` | power and IR drop of release 1.0 with the chip's straps at another pitch |
| `make worst-paths RUN=... COMMIT=...` | the worst-path excerpt of a whole run, into `runs/worst_paths.rst` |
| `make formal-handshake` | the formal check of the register handshake across resets, outside CI (long) |

`make views` writes the set of release 2.0 into `build/grade133/views`: `pxc.gds`, the LEF abstract `pxc.lef`
with pin antenna areas, the final netlist `pxc.v`, `pxc_slow.lib` and `pxc_fast.lib`, `pxc_slow.spef` and
`pxc_fast.spef`, `pxc_func.sdc` and `pxc_shift.sdc`, and `slice/` with the slice placement script, its register
list and sites. `make views-1.3`, `make views-1.2`, `make views-1.1` and `make views-1.0` write theirs into
`build/change3/views`, `build/change2/views`, `build/change1/views` and `build/views`. What the chip must provide
(clock arrivals, power feed, TopMetal2 rule, resets, scan) and what it redoes for each release is in
[doc/integration.rst](doc/integration.rst). No built view is committed.

The test command that CI runs is `bash .ci/run`, which calls `make ci`. `build/` may be a link to a cache
folder; every result is rebuilt from committed files.

## Not checked

The DRC density rules were not run, the insides of the SRAMs were not checked (black boxes in LVS), power leaves
out glitches (activity from a simulation without cell delays), and no ATPG was run, so fault coverage is not
known. The sign-off command's RTL check is not a full proof: it rests some compare points on random cycles, all
of them multiplier product bits of the combiner, and says so in a note (95 of 16,645 in F14 for 1.3, 79 of
16,645 in F17 for 2.0, 26 of 13,319 in F22 for `pxc_x2`, 370 of 16,645 in F27 for 4.0), while the equivalence checks of each netlist are full
proofs. The mutants that the command draws landed neither on the new term of 1.1 nor on the hold logic of 1.3,
and a fault for each stands in. The formal check of the register handshake (`make formal-handshake`, outside CI,
about 1.7 hours) proved every property on the 1.0 RTL ([runs/formal_handshake.rst](runs/formal_handshake.rst))
and was not rerun: changes 1 to 3 leave the register port and the handshake as they were (change 3 adds a
register and a read term to the register file behind it), and the patches of the grade and of `pxc_x2` leave
`pxc_reg_port` and `pxc_regs` as they are in 1.3.
