# Pohutukawa-PXC pixel combiner

`pxc` turns the 14-bit reset count and 10-bit ADC residue of every pixel of a 64 x 64 sensor tile into a
calibrated 22-bit energy. Four lanes each take one pixel a cycle, at 120 MHz in releases 1.0 to 1.3 and at
133 MHz in the speed grade of release 2.0, and the derivative `pxc_x2` does the same with two lanes. A wrap
resolver corrects counts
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

**Derivative `pxc_x2`: first full pass and RTL freeze, not yet released.** `pxc_x2` is the function of release
1.3 with two lanes for tiles read at 240 Mpixel/s, at 120 MHz on its own outline: the same 296 signal pins and
register map as `pxc`, a beat accepted at most every other cycle and issued in two halves, eight 512 x 64 SRAMs
with two a bank (specification, section Two-lane derivative, in the copy that `make x2-src` makes; interface
document, section Two-lane derivative pxc_x2). Its RTL, model and bench are 1.3's generalized over `LANES` by the
patches in `x2/`; at four lanes the generalized RTL is proved equal to 1.3's and the generalized bench passes on
1.3's RTL (both in CI). Its RTL froze at `7f09bde` with the bench's coverage at 100% of lines and 99.25% of
branches, and the outline was fixed from the first synthesis at 54% and 1.6 : 1: a **die of 2218.08 x 1387.26
um, 3,077,054 um2** (core 2197.92 x 1364.58 um; floorplan document, section Derivative x2). The whole sign-off
run on that outline (run F21, `make x2-signoff-run` on `1f78d2d`, 46 minutes) gave SIGNOFF PASS with 30 checks,
and the own checks on its layout passed ([runs/x2.rst](runs/x2.rst)). Closure and release (views, integration
timing, the release run) are still open, and the die area joins the locked limits as a goal for them.

![pxc_x2: the routed two-lane block, 2218 x 1387 um, each lane with two macro rows around its band](doc/pxc_x2_layout.png)

The picture is made by `flow/final_picture.tcl` (`make x2-final`) from the F21 DEF.

| Target (specification) | `pxc_x2` (run F21 on `1f78d2d`, own checks on its layout) |
|---|---|
| setup at slow, 5% OCV, 250 ps uncertainty | +0.778 ns worst (core reset recovery at `u_regs.guard[1]`), every check met |
| hold at slow and fast, 50 ps uncertainty | +0.298 ns slow, +0.073 ns fast |
| port budgets 3.3, 4.2 and 15 ns | constrained as for `pxc`, met |
| clock insertion at most 2.7 ns | 1.711 ns slow, 1.105 typical, 0.757 fast |
| clock skew at most 0.6 ns, SRAM clock pins included | 0.423 ns slow, 0.268 typical, 0.183 fast; SRAM clock lead 0.378 to 0.401 ns at slow |
| latency at most 14 cycles | 12 cycles (13 after a phase wait), `FIGURE latency_max_cycles 12` |
| one pixel per lane per cycle | `FIGURE pixels_per_lane_cycle 1.0000` |
| outline 1.6 : 1 at 54%, fixed at RTL freeze | 2218.08 x 1387.26 um, 54.6% with the spares |
| signals on Metal1 to Metal5, nothing on TopMetal2 | met, 0 shapes on TopMetal2 |
| static IR drop at most 3% | 0.125% (VSS), feed of 200 um straps |
| electromigration | worst 0.175 of the limit (Metal1) |
| slice registers within 5 um, names stable | 1,874 registers, none beyond 5 um, all matched in synthesis, routed netlist and DEF |
| cell count (locked ceiling 36,000) | 16,898 synthesized, 23,911 placed and routed |
| DRC and LVS with no waiver | 0 markers (density rules not run), LVS clean with the SRAMs as black boxes |
| coverage and mutants | 100% of lines, 99.25% of branches; mutants 29 of 30 and 20 of 20; the fault (lane 1 drops its hold term) caught |
| power (typical, workload stream window) | 53.5 mW, 18.6 mW of it in the SRAMs |
| every register within reach of each spare type | 215 um, worst 201.8 um, 29 clusters (`make x2-reach`) |

**Release 2.0 is commit `f717f9a`**, the 133 MHz speed grade: the function of release 1.3 laid out anew by the
flow and signed off with `clk_core` at 7.5 ns, as a drop-in for 1.3 with the same ports, outline, pin positions
and supply pins. A clean clone of it ran `make signoff THREADS=8 SIGNOFF_FLAGS=--release` (run F18,
[runs/release.rst](runs/release.rst)): it rebuilt releases 1.0 to 1.3 with the DEF and
GDS of their release runs (`make released-check`), laid out the grade with the DEF and GDS of F17, and the
sign-off command gave SIGNOFF PASS (30 checks) with the release bars and nothing open on `signoff/pxc133.toml`,
with every main figure within 2% of F17's. The own checks, both equivalence proofs, the 2.0 views with their
check and their comparison with 1.3's passed in the same run (42 minutes).

The grade has its own copy of 1.3's sources (`make grade133-src`, with a section on the speed grades in the
specification's copy), a design file at 7.5 ns, the sign-off configuration `signoff/pxc133.toml` with the
locked limits of the grade, and its own fault patch; its RTL is 1.3's, proved equal. The flow runs on it in a
make of its own (`make grade133-final`) with `grade133/settings.tcl`, and each new step is a setting that is
off for 1.0 to 1.3, whose layouts rebuild with their release checksums. The flow's corner scaling and wire
estimate were corrected against sign-off on the routed 1.3 layout beside the baseline run, and every routed
run that judged a fix used the correction. Timing at 7.5 ns was closed by the combiner built for speed, planned buffer trees for the core reset and for `pix_valid`'s accept term, a
wider SRAM clock lead and `scan_en` buffered after the lane gates move; the pins are placed from 1.3's
layout, and 76 spare clusters are designed in at placement for a reach of 135 um (run record
[runs/grade133.rst](runs/grade133.rst), floorplan document, section Speed grade 133). The whole sign-off run
of 2.0 (`--record`, run F17 on commit `d977299`, 47 minutes) gave SIGNOFF PASS with 30 checks: setup +0.472 ns
at slow (SRAM read to capture), hold +0.039 ns at fast, 119.8 mW at 133 MHz, IR drop 0.210%, with the bench,
the gate-level runs of both netlists and power at 7.5 ns. The own checks, both equivalence proofs, the 2.0
views with their check and their comparison with 1.3's (outline, pins and supply pins equal, the SDC changed
only by the period) passed on the same layout.

![release 2.0: the 133 MHz grade's routed block](doc/pxc133_layout.png)

The picture is made by `flow/final_picture.tcl` (`make grade133-final`) from the 2.0 DEF.

**Release 1.3 is commit `c0f1abf`.** A clean clone of it ran `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
(run F16, 55 minutes, [runs/release.rst](runs/release.rst)): it rebuilt releases 1.0, 1.1 and 1.2 from the
sources with the DEF and GDS of their release runs (`make released-check`), made change 3 on the routed 1.2
database with the DEF and GDS of F14, and the sign-off command gave SIGNOFF PASS (32 checks) with the release
bars and nothing open on `signoff/pxc_change3.toml` (1.3), the one configuration that the run signs off. The
own checks with the used spares, the spare inventory, the mask list, the 1.3 views with their timing-model
check and their comparison with those of 1.2 passed in the same run. An earlier release run (F15, on
`fed1eaf`) stopped at the synthesis of the 1.3 copy, whose make rule wrote the design file over an RTL file on
a clean tree; `c0f1abf` fixed the rule.

Release 1.3 adds `CONTROL` bit 1, PEDESTAL_HOLD, which stops pedestal tracking while a calibration run
injects test charge (specification, section Pedestal tracking, in the 1.3 copy that `make change3-src` patches).
It is the block's first fix in metal alone: 15 of the spare cells of 1.2 carry the register, its load mux and
read-back, and a NAND2 and an inverter at each lane's tracking register, wired on Metal1 to Metal5 and Via1 to
Via4 of the routed 1.2 layout with every cell, fill included, where it was. The plan, its mapping onto the
spares and the three attempts of the edit are in `eco/change3` and [runs/change3.rst](runs/change3.rst). The
whole sign-off run of 1.3 (`--record`, run F14 on commit `f9734a4`) gave SIGNOFF PASS with 31 checks, the frozen
check of the base layers and its goals included: no cell added, removed, resized or moved, 38 nets rerouted
(goal 40). The layer-by-layer comparison of the 1.2 and 1.3 GDS lists nine changed masks, Metal1 to Metal5 and
Via1 to Via4 (`make change3-masks`), and the LEF abstract and SDC files equal those of 1.2 (run V3), so the
chip reorders those masks and reruns its timing ([doc/integration.rst](doc/integration.rst), section Release
1.3). The new read-back path is now the block's worst setup path, +0.555 ns at the slow corner (+0.820 ns in
1.2). The bench of 1.3 passes at 8.333 and 7.5 ns (B4, B5), and its hold cases fail on the 1.1 RTL.

![release 1.3: cells and SRAMs without wires, the new nets of change 3 highlighted](doc/change3_hold.png)

The picture is made by `eco/change3/picture.tcl` (`make change3-final`) from the 1.3 DEF.

**Release 1.2 is commit `d16b598`.** A clean clone of it ran `make signoff THREADS=8 SIGNOFF_FLAGS=--release` (run
F11, 28 minutes, [runs/release.rst](runs/release.rst)) and gave SIGNOFF PASS (31 checks) on
`signoff/pxc_change2.toml`. Release 1.2 adds 20 clusters of spare cells to the routed layout of 1.1, so that a
later fix can be made in metal alone (floorplan document, section Spare cells): 280 spares and 80 tie cells,
placed so that every register lay within 300 um of each type ([runs/change2.rst](runs/change2.rst), run F10).
Its DEF and GDS are rebuilt byte for byte from later commits (`make released-check`, `signoff/released.sha256`).

**Release 1.1 is commit `a4b68d6`** (runs F8 and F9): change 1 made on the routed 1.0 layout, so that a dark
pixel needs a valid previous frame (specification, section Pedestal tracking), with one gate a lane
([runs/change1.rst](runs/change1.rst)). **Release 1.0 is commit `0e0d518`** (runs F6 and F7). The RTL,
constraints and layout scripts of 1.0 and the edit script of 1.1 are unchanged in later commits in what they
build (change 1's script only had a comment corrected, and 1.1 rebuilt byte for byte after it), so `make final`
and `make change1-final` rebuild both databases, `make views-1.0` and `make views-1.1` their views, and `make
signoff-run` and `make change1-signoff-run` their sign-off. Nothing stands in `signoff/pending`. The formal check
of the register handshake (`make formal-handshake`, outside CI, about 1.7 hours) proved every property on the
1.0 RTL ([runs/formal_handshake.rst](runs/formal_handshake.rst)); changes 1 to 3 leave the register port and
the handshake as they were (change 3 adds a register and a read term to the register file behind it) and the
check was not rerun. The block is flat, so the command's timing is its flat timing. The worst paths
and what limits each are in [runs/signoff.rst](runs/signoff.rst) and [runs/worst_paths.rst](runs/worst_paths.rst).

| Target (specification) | Release 2.0 (7.5 ns) | Release 1.3 | Release 1.2 | 1.1, and 1.0 where it differs | Runs (2.0; 1.3; 1.2; 1.1 and 1.0) |
|---|---|---|---|---|---|
| setup at slow, 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | +0.472 ns worst setup (SRAM read to capture), +2.797 ns worst recovery | +0.555 ns worst setup (read-back of the new bit), +0.488 ns worst recovery | +0.820 ns, +0.491 ns | the same as 1.2 | F17 (`d977299`); F14 (`f9734a4`); F10 (`8082e3f`); F8 (`79572a6`), F6 (`be055ae`), slack |
| hold at slow and fast, 50 ps uncertainty | +0.200 ns slow, +0.039 ns fast (an SRAM data pin) | +0.269 ns slow, +0.103 ns fast | the same | +0.268 ns slow, +0.103 ns fast | F17; F14; F10; F8, F6, slack |
| port budgets: pixel input 3.3 ns, result output 4.2 ns, register port 15 ns | the same absolute budgets at 7.5 ns, scan ports at 3.0 ns in `func`, met | constrained as specified, met | the same | the same | F17; F14; F10; F8, F6, sdc and slack |
| clock insertion at most 2.7 ns from the pin | 1.879 ns slow, 1.212 typical, 0.817 fast, 4,669 sinks | 1.771 ns slow, 1.138 typical, 0.769 fast, 4,669 sinks | 1.770, 1.138, 0.769 ns | the same | own checks on F17's layout; own checks on F14's layout (`4edc55d`); F10; F8, F6 |
| clock skew at most 0.6 ns, SRAM clock pins included | 0.500 ns slow, 0.321 typical, 0.215 fast; SRAM clock lead 0.383 to 0.427 ns at slow | 0.331 ns slow, 0.205 typical, 0.135 fast; SRAM clock lead 0.195 to 0.239 ns at slow | the same | 0.332 ns slow, otherwise the same | own checks; own checks (`4edc55d`); F10; F8, F6 |
| latency at most 14 cycles without back-pressure | 11 cycles at 7.5 ns | 11 cycles (12 with input gaps) | the same | the same | F17; F14; F10; F8, F6, bench `test=workload`, `test=gaps` |
| one pixel per lane per cycle | 1.0 at 7.5 ns | 1.0 | 1.0 | 1.0 | F17; F14; F10; F8, F6, bench `test=workload` |
| outline 1.6 : 1 at 54% utilization, fixed at RTL freeze | the same outline and pins as 1.3, 54.7% with the spares | 2314.08 x 1447.74 um (3,350,186 um2, goal at most 3,350,200), 54.6% with the spares | the same | the same outline, 54.4% | F17, floorplan check, V4; F14; F10; F8, F6, goals and the floorplan check |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met, 0 shapes on TopMetal2; every mask new | met, 0 shapes on TopMetal2; only Metal1 to Metal5 and Via1 to Via4 differ from 1.2 | met | met | F17; F14, `make change3-masks`; F10; F8, F6, routing and the TopMetal2 check |
| static IR drop at most 3% a rail | 0.210% (VDD) at 133 MHz while streaming | 0.158% while streaming, straps every 200 um | 0.158% | 0.158% (1.0: 0.160%) | F17; F14; F10; W3, W2 (`7705359`), ir |
| DC electromigration within the technology LEF's limits | worst 0.227 of the limit (Metal1) | worst 0.188 of the limit (Metal1) | the same | the same | own checks; own checks (`4edc55d`); F10; F8, F6 |
| slice registers within 5 um of their sites | 3,032 registers, none beyond 5 um | 3,032 registers, none beyond 5 um | the same | the same | own checks on F17's layout; F14; F10; F8, F6, slice check |
| register names stable across synthesis runs | 3,032 of 3,032 matched on the grade's synthesis, netlist and DEF | 3,032 of 3,032 matched on the 1.3 synthesis, netlist and DEF | matched on 1.2 | matched | own checks; own checks (`4edc55d`); F10; F8, P7 to P9 |
| about 32,000 cells | 24,011 synthesized; 32,604 placed and routed, of which 1,368 spare and tie cells | 23,680 synthesized; 32,361 of the design placed and routed and 360 spare and tie cells apart, of which 15 spares now carry logic (32,721 in all) | 23,599 synthesized, 32,721 in all | 23,599 and 32,361 (1.0: 23,614 and 32,357) | F17; F14; F10; F8, F6, size and placement |
| DRC and LVS with no waiver | 0 markers (extra rules run, density rules not), LVS clean with the SRAMs as black boxes | 0 markers (extra rules run, density rules not), LVS clean with the SRAMs as black boxes | the same | the same | F17; F14; F10; F8, F6, drc and lvs |
| coverage and mutants | 100% of lines, 99.1% of branches, mutants 30 of 30 and 20 of 20, the grade's fault caught | 100% of lines, 99.1% of branches, mutants 30 of 30 and 20 of 20, the fault that drops the hold term from one lane caught | the same without the hold | the same, and the 1.1 fault caught | F17; F14; F10; F8, F6 |
| power (typical, workload, over the stream window that the bench prints) | 119.8 mW at 133 MHz, 66.6 mW of it in the SRAMs | 107.4 mW while the four lanes stream, 60.0 mW of it in the SRAMs | 107.4 mW | 107.4 mW (1.0: 107.8 mW) | F17; F14; F10; W3, W2, power |
| timing models against the layout, 2% or 10 ps | 581 arcs, largest difference 2.0 ps | 581 arcs, largest difference 2.0 ps | 1.9 ps | the same | V4 (`d977299`); V3 (`c08bf62`); V2 (`fce914a`); V1, F6, `make views-check` |
| the edit keeps pins, outline, clock tree and placement | laid out anew; pins, outline and supply pins equal to 1.3's (views comparison) | 0 changes, base layers too (the used spare flop excepted from the clock tree as its one new sink); 0 cells added, removed, resized or moved, 38 nets rerouted (goals 0, 0, 0, 0, 40) | 0 changes; 360 cells added, 97 nets rerouted | 1.1: 4 cells added, 13 nets rerouted | V4; F14; F10; F8, frozen and goals |
| every register within reach of each spare type (floorplan document, section Spare cells) | 135 um (grade's budget), worst 129.6 um, 76 clusters | 442 registers lost a type within 300 um (inventory, not a target of 1.3) | 300 um, worst 297.4 um | -- | `make grade133-reach` on F17's layout; `make change3-inventory` on F14's layout; `make change2-reach` |

F17 is on commit `d977299` with the layout of run R7, which the release run F18 rebuilt from a clean clone.
The spare reach of 2.0 holds for a fix on a path with at least 0.67 ns of slack at slow (floorplan document,
section Speed grade 133); the block's worst setup slack is below that. F14 is on commit `f9734a4` with the layout of attempt 3 of change 3, which `make change3-final` rebuilt byte for
byte after the edit script's report lines changed; F10 is on commit `8082e3f` with the layout of attempt 3 of
change 2, which F11 rebuilt. Size is judged by the sign-off command's size check, which allows synthesized cells
up to 1.5 times the locked ceiling of 64,000, while the planned size stays the specification's about 32,000 and
is compared above with the synthesized and routed counts; the spares are counted apart. Power was judged over a
fixed window until the bench printed its own (runs W2 and W3 renewed the figures of 1.0 and 1.1).

Not checked: the DRC density rules, the insides of the SRAMs (black boxes in LVS), glitch power, and fault
coverage (no ATPG was run). The sign-off command's RTL check is not a full proof: it rests 88 of 16,642 compare
points of 1.0 (F6, F9), 88 to 375 of 1.1 (F9, F8), 88 of 1.2 (F10), 95 of 16,645 of 1.3 (F14) and 79 of
16,645 of 2.0 (F17) on random cycles, all multiplier product bits of the combiner, and says so in a note, while the equivalence checks of each
netlist are full proofs. The mutants that the command draws landed neither on the new term of 1.1 nor on the
hold logic of 1.3, and a fault for each stands in. The new nets of 1.3 had more wire capacitance than the spare
plan's reach assumed, so its reach is nearer 220 um than 300 (floorplan document, section Spares used by
release 1.3). Release notes and known limits are in [doc/release_notes.rst](doc/release_notes.rst).

## RTL freeze

The RTL of release 1.0 is frozen at commit `c5c4374`. The outline that 54% utilization gives at the measured
area is 2314.08 x 1447.74 um (3,350,186 um2), with a core of 2293.92 x 1425.06 um (4,779 sites by 377 rows),
which the floorplan keeps for any netlist. The utilization measured by `checks/floorplan_check.py` on the routed
block is 54.4% for 1.0 and 1.1, 54.6% for 1.2 and 1.3 and 54.7% for 2.0 with the spares. Changes after a release are made as patches in
`eco/` that make applies to a copy of the sources, and as edits of the released layout, so that the frozen
sources still rebuild the released databases. The speed grade of release 2.0 takes 1.3's copy with its own
patches in `grade133/` and is laid out anew in the same outline.

## Hand-off

`make views` builds the hand-off set of release 2.0 into `build/grade133/views` from its final layout: `pxc.gds`,
the LEF abstract `pxc.lef` with pin antenna areas, the final netlist `pxc.v`, `pxc_slow.lib` and `pxc_fast.lib`,
`pxc_slow.spef` and `pxc_fast.spef`, `pxc_func.sdc` and `pxc_shift.sdc`, and `slice/` with the slice placement
script, its register list and sites. `make views-1.3`, `make views-1.2`, `make views-1.1` and `make views-1.0`
build the sets of releases 1.3 to 1.0 into `build/change3/views`, `build/change2/views`, `build/change1/views`
and `build/views`. `make views-check` and its `-1.3`, `-1.2`, `-1.1` and `-1.0` variants compare each timing
model with its layout. `make grade133-views-compare` compares the 2.0 set with that of 1.3 (outline, pins and
supply pins equal, the SDC changed only by the period and the bounds that follow it, every Liberty arc listed
with its change), and `make change3-views-compare`, `make change2-views-compare` and `make
change1-views-compare` compare each 1.x set with the one before. What the chip must provide (clock arrivals, power feed, TopMetal2 rule, resets, scan) and what
it redoes for 1.1, 1.2, 1.3 and 2.0 is in [doc/integration.rst](doc/integration.rst). No built view is committed.

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), Verilator, OpenROAD and KLayout for pictures and the
GDS merge, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | the landing checks: the model's own check, the sign-off command's lock, design, bench, coverage and mutant checks of the four function configurations (1.0, 1.1 on the patched copy, 1.3 on its copy and 2.0 on the grade's copy; 1.2 has the function and bench of 1.1), the flow through global placement with its checks for 1.0 and 2.0, equivalence of each placed netlist to its RTL and of the grade's RTL to 1.3's, the early sign-off run on each placed design, and the floorplan, slice and scan checks of both |
| `make tb-run RELEASE=1.1 PERIOD_NS=8.333`, `make tb-four-state` | every bench run of a release's design file (1.0, 1.1 by default, 1.2 on 1.1's sources, or 1.3) at a chosen core period, in the fast simulator or in four states |
| `make detail` | synthesis, floorplan, grid, scan, placement and slice placement |
| `make final` | clock tree, routing, routed repair (the stage `eco`), GDS and the final netlist of release 1.0 |
| `make change1-plan`, `make change1-final` | change 1: its plan, then the patched copy (`change1-src`), its synthesis, the edit of the routed 1.0 database (`change1`), GDS, netlist and pictures of release 1.1 |
| `make change2-plan`, `make change2-final` | change 2: each cluster's places, cells and tie nets with the reach on them before any wire changes, then the edit of the routed 1.1 database (`change2`), GDS, netlist and the picture of release 1.2 |
| `make change2-clusters` | the search that gave the cluster centres of the edit, on the 1.1 layout |
| `make change3-plan`, `make change3-plan-equivalence`, `make change3-final` | change 3: the mapping onto the 1.2 spares, the list of used spares and the edited netlist with its fanout, capacitance and slew, its proof against the 1.3 RTL, then the edit of the routed 1.2 database (`change3`), GDS, netlist and the picture of release 1.3; `make change3-nets` reports the new nets' lengths and delays |
| `make change3-bench-bad`, `make change3-model-check` | the hold cases of the 1.3 bench on the 1.1 RTL, where each must fail; the 1.3 copy's model check and its `-bad` variant |
| `make change3-masks`, `make change3-inventory` | the layers that differ between the 1.2 and 1.3 GDS, failing on any outside Metal1 to Metal5 and Via1 to Via4 (`change3-masks-bad` must refuse a moved Activ shape); the unused spares' reach and the registers that lost a type |
| `make change1-equivalence`, `make change2-equivalence`, `make change3-equivalence` | the 1.1 netlist against the patched RTL, the 1.2 netlist against the same, the 1.3 netlist against the 1.3 RTL; the `-bad` targets must refuse the first two against the 1.0 RTL and the third against the 1.1 RTL |
| `make change2-reach` | every register within 300 um of each spare type; `change2-reach-bad` must refuse the layout without one cluster |
| `make released-check` | the DEF and GDS of 1.0 to 1.3 and 2.0, as rebuilt, against the checksums of their release runs (`signoff/released.sha256`); `released-check-bad` must refuse a changed 1.1, 1.3 and 2.0 DEF |
| `make views`, `make views-1.3`, `make views-1.2`, `make views-1.1`, `make views-1.0` | hand-off views of release 2.0, 1.3, 1.2, 1.1 or 1.0: GDS, LEF, Liberty and SPEF at slow and fast, netlist, an SDC for each mode, slice placement |
| `make views-check`, `make views-check-1.3`, `make views-check-1.2`, `make views-check-1.1`, `make views-check-1.0` | the timing models of each release against its final layout at slow and fast |
| `make signoff` | releases 1.0 to 1.3 and 2.0 and the derivative `pxc_x2` from a clean checkout, the layouts of 1.0 to 2.0 against their release checksums, on release 2.0 the sign-off command, the own checks, the equivalence of the routed netlist to the grade's RTL and of that RTL to 1.3's, and the views with their check, compared with those of 1.3, and on `pxc_x2` the sign-off command, the own checks, the spare reach and the proof and bench that tie its sources to 1.3 (`SIGNOFF_FLAGS=--record` or `--release` are passed to the 2.0 and `pxc_x2` runs) |
| `make x2-src`, `make x2-final`, `make x2-signoff-run` | the derivative: the generalized copy of 1.3's sources and the two-lane copy with its design file, then its layout in `build/x2` (any flow stage as `make x2-STAGE`), and its sign-off |
| `make x2-general-equivalence`, `make x2-general-bench` | the generalized RTL at four lanes proved equal to 1.3's RTL (`-bad` must refuse the 1.1 RTL), and the generalized bench and model at four lanes on 1.3's RTL |
| `make x2-own-checks`, `make x2-own-checks-placed`, `make x2-reach` | the own checks on the routed or placed derivative and its spare reach; `x2-own-checks-bad`, `x2-floorplan-bad` and `x2-reach-bad` give them bad inputs that they must refuse |
| `make x2-pin-places`, `make x2-spare-plan`, `make x2-power-sources` | the derivative's pin list, spare cluster table and grid feed points, each made from its layout and committed |
| `make grade133-src`, `make grade133-final` | the 133 MHz grade: its copy of 1.3's sources with its design file at 7.5 ns, then synthesis, floorplan, placement, clock tree, routing, routed repair, GDS and picture of release 2.0 in `build/grade133` (any flow stage as `make grade133-STAGE`); `make grade133-signoff-run` signs it off |
| `make grade133-correlation` | the flow's parasitics and late slacks against sign-off's on the routed 1.3 layout, with the 1.x and the grade's settings |
| `make grade133-pin-places`, `make grade133-spare-plan` | the grade's pin list from the 1.3 layout, and its spare cluster table from its global placement, both committed in `grade133/` |
| `make grade133-reach` | every register of the 2.0 layout within 135 um of each spare type; `grade133-reach-bad` must refuse the layout without one cluster |
| `make grade133-own-checks`, `make grade133-own-checks-placed` | the own checks on the routed or placed 2.0 layout (clock tree from the 2.0 sign-off run's parasitics, electromigration from its grid solution, TopMetal2, floorplan, slice placement and names, scan shift, four-state reset) and the spare reach; `grade133-own-checks-bad` and `grade133-floorplan-bad` give them bad inputs that they must refuse |
| `make grade133-final-equivalence`, `make grade133-rtl-equivalence` | the routed 2.0 netlist against the grade's RTL, and the grade's synthesis against both the grade's RTL and 1.3's, so that the two RTL trees are equal; the `-bad` targets must refuse the 1.1 RTL |
| `make signoff-run`, `make change1-signoff-run`, `make change2-signoff-run`, `make change3-signoff-run` | the sign-off command on release 1.0, 1.1, 1.2 or 1.3 alone; `make own-checks`, `make change1-own-checks`, `make change2-own-checks` and `make change3-own-checks` the own checks |
| `make ir-feed IR_PITCH=400` | power and IR drop of release 1.0 with the chip's straps at another pitch |
| `make worst-paths RUN=... COMMIT=...` | the worst-path excerpt of a whole run, into `runs/worst_paths.rst` |
| `make formal-handshake` | the formal check of the register handshake across resets, outside CI (long) |

The test command that CI runs is `bash .ci/run`, which calls `make ci`. `build/` may be a link to a cache
folder; every result is rebuilt from committed files.
