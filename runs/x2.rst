Derivative x2 (pxc_x2)
======================

``pxc_x2`` is the function of release 1.3 with two lanes, at 120 MHz, on its own outline. Its sources are 1.3's
copy with the patches of ``x2/`` (``make x2-src``): the RTL, model and bench generalized over ``LANES`` in {2, 4}
and a section Two-lane derivative in the specification's copy, built once at four lanes (``build/x2/general``)
and once at two with the top named ``pxc_x2`` (``build/x2/src``). The flow runs in a make of its own (``make
x2-<stage>``) with ``x2/settings.tcl`` read after the flow's settings, starting from the parasitic settings that
release 2.0 correlated with sign-off. Every new step is a setting whose default leaves releases 1.0 to 2.0 as
they were. Layout runs used eight threads.

Ties to the releases
--------------------

At four lanes the generalized RTL keeps every register of 1.3. ``make x2-general-equivalence`` synthesizes it
and proves the netlist equal to both the generalized RTL and 1.3's RTL (about half a minute), and
``make x2-general-equivalence-bad`` sees the same proof refuse the RTL of release 1.1::

    rtl equivalence: pass, both RTL trees equal the netlist
    Verdict: NOT-EQUIVALENT (exit 1)
    rtl equivalence: the netlist differs from the second RTL

``make x2-general-bench`` runs the generalized bench and model at four lanes on 1.3's RTL: 12 runs, 0 failed.
The locked 1.3 bench with the generalized model also passes on 1.3's RTL, and 1.3's bench passes on the
generalized RTL at four lanes (12 runs each). Both proofs and the general bench run in CI.

Bench of the derivative
-----------------------

The bench of the derivative was written from the specification's new section and the interface document,
without reading the RTL. Against the two-lane RTL it passed all 12 runs on the first RTL that
landed, with ``FIGURE pixels_per_lane_cycle 1.0000`` and ``FIGURE latency_max_cycles 12``. Over the runs it saw
813 beats that needed a phase wait (each waited one cycle, none of the 2,241 others did), right neighbors
arriving after 1, 2, 3 and 4 or more ready cycles (1,711, 432, 393 and 344 times), and 596 words written and 192
left old by core resets taken 1 to 14 edges after a beat's acceptance. Two points of the specification were
settled on the way: ``pix_ready`` is low after every processed beat (a discarded beat issues no halves, and the
RTL raises it at once), and after back-pressure the skid buffer's results leave one a cycle.

Coverage reached 100% of lines and 99.25% of branches (266 of 268; the missed ones are ``pxc_regs.sv`` line 112
and the scan branch of ``pxc_reset_sync``). Mutants: 29 of 30 and 20 of 20. The survivor inverts the clock
input of lane 0's memory gate, which moves the lane's SRAM clock, capture and write registers half a cycle
earlier. Their inputs are stable for the whole cycle and each macro is accessed at most every other cycle, and
the core reset clears the edge-4 registers asynchronously before either edge could load a write, so no port
shows it in a simulation without delays within the functional rules. A later test, which pulses ``scan_en``
between clock edges, catches it (section Surviving mutant).
The derivative's fault (lane 1 drops its PEDESTAL_HOLD term) is caught by the bench.

Size
----

The first synthesis of the two-lane RTL (run S5, ``7f09bde``) has 16,898 cells (299,364 um2), 16,070 without
buffers, with 3,637 flops and eight macros, against the plan's estimate of about 13,500. One lane alone is
about 5,240 cells at four lanes, as the plan took, but about 6,700 at two: each macro has its own capture row
(256 capture registers a lane in place of 128), the line buffer holds 32 counts with their read multiplexers,
and half 1 of a beat keeps the configuration values that half 0 took (31 registers a lane). Placed with scan,
repair and spares the layout has 22,435 cells, routed 23,671, against the ceiling of 36,000. The floorplan
document's estimate was corrected to these figures, and no function was added or removed.

Placement
---------

The placement stage of the derivative repairs design rules and then setup on the placement estimate
(setting ``place_repair_setup``), so that placed timing judges the design rather than repair still to come.
Before that repair the first netlist stood at -1.569 ns (TNS -42.1 ns), led by ``pix_valid`` through an
inverter chain into a ``nand3_1`` that drove 116 fF into ``u_input.aligned``, then ``u_regs.frames[15:12]`` and
``u_input.right_count`` at -0.9 to -1.2 ns. After it the placed slack at slow, with scan flops, clock gates,
derates and uncertainty in, was +0.969 ns (run P14), well inside the goal of about 5% of the period, and the
worst paths were the lane 0 count x Q multiply into ``stage5_product_high``, the gain multiply into
``stage9_product`` and the SRAM reads into the capture rows. No RTL change was called for by timing.

Clock tree and global route on the trial outline
------------------------------------------------

With a buffer for each macro, the upper macros of each lane were tapped two levels deeper than the lower ones
and led their registers by 0.08 to 0.10 ns at slow against 0.39 (run C3). A lane's memory gate clocks four
macros, and the first net below it had room for two more loads, so the lower and upper macro of each bank
now share one buffer midway between their clock pins (``sram_clock_pairs``), and all eight led by 0.316 to
0.320 ns (run C4). Global routing with 2.0's layer adjustments overflowed on eight gcell edges at the west
mouth of band B, where lane 1's inputs enter it from the west column (x 245 to 360 um, y 870 to 1,080 um); with
the spare clusters in and Metal2 at 0.4 the routes after repair had none (runs G7 to G9).

First full pass (trial outline)
-------------------------------

The first full pass (run R8, settings of ``b6d3821``, RTL of ``7f09bde``) routed with 0 violations and 0 antenna
violations at +0.708 ns setup (slow) and +0.057 ns hold (fast) in the flow, in about six minutes from synthesis.
The whole sign-off run F19 (``make x2-signoff-run SIGNOFF_FLAGS=--record`` on ``d47b77c``, 46 minutes) passed::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS pxc_x2: 30 passed; not applicable: frozen, rebuilt, levels, record

with setup +0.734 ns at slow (``pix_valid`` to ``u_input.port_left[1]``), hold +0.068 ns at fast, 54.0 mW
while streaming (18.6 mW in the SRAMs), a static drop of 0.119%, 0 DRC markers, 23,671 placed cells, coverage
100% and 99.25%, mutants 29 of 30 and 20 of 20. The own checks on that layout passed but for utilization,
56.8% in the trial outline, outside the floorplan check's two points.

RTL freeze
----------

The first full pass called for no RTL change, so the derivative's RTL froze as ``x2/rtl.patch`` of ``7f09bde``,
with the bench's coverage of 100% of lines and 99.25% of branches. The outline follows from the first
synthesis at 54% and 1.6 : 1 (floorplan document, section Derivative x2): a core of 4,579 sites by 361 rows,
2197.92 x 1364.58 um, and a die of 2218.08 x 1387.26 um, 3,077,054 um2. ``x2/settings.tcl`` holds it as
``frozen_core``.

On the frozen outline global routing overflowed again at the west mouth of band B, by one track on three to
five gcell edges at x 288 to 302 um (run G10). The cells in that mouth were about 530 gates of the input's
half-select, the multiplexers that give each lane the pixels of half 0 or half 1, which the placer had pulled
towards lane 1's first stage and which took the tracks of lane 1's inputs. A Metal3 adjustment of 0.05 alone
left one edge over (run G11). The setting ``west_issue_gates`` keeps the gates that only the input's registers
drive in the west end region with those registers, so one wire a bit enters each band, and the routes after
repair then had no overflow with the trial's layer adjustments (run G12). The pins were then fixed where that
layout put them (``x2/pin_places.txt``), which rebuilt the same DEF.

Run F20 signed off that layout. Its own checks found two faults: the spare table, made before the half-select
moved, left 10 input registers up to 253 um from a spare flop against the reach of 215 um, and the east
macro pairs led their registers by only 0.07 to 0.08 ns at slow (0.41 to 0.43 ns for the west pairs), with skew at
0.523 ns. The first pair of each lane had taken the first net below its gate, which then had no room, so the
east pair was tapped three levels deeper. With pairs, the registers of that net now move behind the delay
buffer as soon as the first pair finds it late, which frees it for the second pair (run C5): all eight macros
lead by 0.32 to 0.33 ns. The spare table was made anew from the new placement (29 clusters, 406 spares and 116
tie cells), and every register lies within 212.0 um of each type (201.8 um of a spare flop).

Sign-off on the frozen outline
------------------------------

Run F21 is the whole sign-off of that layout (``make x2-signoff-run SIGNOFF_FLAGS=--record`` on ``1f78d2d``,
46 minutes)::

    PASS  slack        42 of 42 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2701 s
    PASS  lvs          10 of 10 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF PASS pxc_x2: 30 passed; not applicable: frozen, rebuilt, levels, record

=========================================== ======================= =======================
Figure                                      F19 (trial outline)     F21 (frozen outline)
=========================================== ======================= =======================
die                                         2172.00 x 1360.80 um    2218.08 x 1387.26 um
utilization (floorplan check)               56.8%                   54.6%
worst setup at slow (any check)             +0.734 ns               +0.778 ns (recovery)
worst hold at fast                          +0.068 ns               +0.073 ns
power while streaming (typical)             54.0 mW                 53.5 mW
of it in the SRAMs                          18.6 mW                 18.6 mW
static IR drop                              0.119%                  0.125% (VSS)
placed cells                                23,671                  23,911
DRC markers, LVS                            0, clean                0, clean
=========================================== ======================= =======================

The worst setup endpoints of F21 are the core reset's recovery at ``u_regs.guard[1]`` and the input port
registers at +0.778 to +0.786 ns; register paths inside the lanes, the SRAM reads into the capture rows among
them, have more. The sign-off RTL check proved 3,613 of 3,639 registers' next states and rests the others on
random cycles (products of the combiner), as for ``pxc``.

The own checks on the F21 layout (``make x2-own-checks``, with sign-off's parasitics and grid solution)
passed: insertion 1.711, 1.105 and 0.757 ns at slow, typical and fast, skew with the macro clock pins 0.423,
0.268 and 0.183 ns, every macro leading its capture and write registers by 0.378 to 0.401 ns at slow;
electromigration at most 0.175 of the limit (Metal1); no shape on TopMetal2; utilization 54.6%; 1,874 slice
registers within 5 um and matched by name in the synthesized netlist, the routed netlist and the DEF; scan
shift through all eight chains (454 or 455 flops); no unknown control output after reset in the four-state
run; largest clock slew 0.218 ns at slow (the constraints set no clock slew limit, so none is judged).
``make x2-reach`` finds every register within 215 um of each spare type (worst 212.0 um, to an ``xnor2``;
201.8 um to a spare flop).

Closure under the die area goal (F22)
-------------------------------------

The locked limits now hold the frozen outline as a goal, a die area of at most 3,077,100 um2. Run F22
(``make x2-signoff-run SIGNOFF_FLAGS=--record`` on ``f9ed3a5``, 53 minutes) laid the block out again from the
committed sources, with the DEF and GDS of F21 byte for byte (SHA-256 ``06a72248...`` and ``570867da...``),
and judged it with the goal in::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 875 s
            note: survivor 13 (all): ...pxc_clock_gate.sv:8: g_lane[0].u_lane.u_memory_gate.clk inverted at pin CLK of g_lane[0].u_lane.u_memory_gate.u_cell
    PASS  drc          3 of 3 items passed, 2826 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pxc_x2: 30 passed; not applicable: frozen, rebuilt, levels, record

The die area is 3,077,054 um2. Every figure equals F21's, so the recorded figures in ``runs/signoff.csv`` did
not change. No check missed, so nothing was fixed and nothing stands in ``signoff/pending``.

Worst paths at sign-off (F22)
-----------------------------

Run F22 (``make x2-signoff-run`` on ``f9ed3a5``, 53 minutes) signed off the layout of F21 again and gave
``SIGNOFF PASS pxc_x2: 30 passed``. Its DEF is the same file as F21's, its parasitics differ only in the
header, and every slack line of its timing reports equals F21's, so the paths below are those of F21 too.

``make x2-worst-paths RUN=F22 COMMIT=f9ed3a5`` sorted every path of the reports of ``func`` at slow and fast
and of ``shift`` at fast (one for each endpoint, 23,014 in ``func`` and 22,948 in ``shift``) into 41 classes,
and no path fell outside them. The worst path of each class, with the number of its endpoints, stands beside
this record as Worst paths of pxc_x2. ``make x2-path-detail`` timed the worst path of each
class again, stage by stage, on F22's layout, parasitics and libraries. Every one of its 40 setup and 39 hold
slacks equals the run's, and the causes below are read from those reports.

The SRAM reads are not the worst paths. Each macro output goes straight into its capture row, so the path is
the macro's clock to output, 6.80 ns at slow with the 5% derate and 11 to 15 fF, and 1 ps of wire. The eight
macros lie within 36 ps of each other. The capture row's clock arrives 0.22 ns after the macro's with derates
(0.33 ns with the reconvergence credit), and that lead is what gives these paths their margin. A larger lead
would move them, but the skew limit of 0.6 ns counts the macro clock pins (0.423 ns in F21's own check), and
the same lead is taken from every path into the macro inputs (+1.69 ns and more).

The worst setup check of the block is on a port path. ``res_ready`` arrives 3.3 ns into the cycle and pops the
output queue, which selects the next value of all 294 beat registers (three entries of 98 bits). The last gate
before ``u_output.entry_beat[132]`` is an ``o21ai_1`` that drives 72 fF in 0.91 ns. ``pix_sof`` into the
frame counter ``u_regs.frames[15]`` is alike, with a ``nand2_1`` driving 90 fF in 0.75 ns. Both paths met, so
repair left those gates, and upsizing them or buffering their loads would be tried first.

Recovery has less still (+0.778 ns at ``u_regs.guard[1]``), the worst slack of the block. The synchronized core reset reaches
that register, which stands in the west column beside the synchronizer, through 40 slew buffers in series that
repair added to the reset net, 7.0 ns from clock to pin. The planned reset tree of release 2.0
(``fanout_trees`` in ``x2/settings.tcl``), which took 2.0's recovery from +0.381 ns to +2.859 ns, is the
next step.

The lane logic is limited by its depth. The count x Q multiply has 31 gates and the S x G multiply 39, with
no gate over 0.35 ns after the launching register and no wire over 0.1 ns. Building the combiner for speed, as
release 2.0 does, would be tried first. In the two-lane part each lane keeps its own 32-entry line buffer
slice, so the line buffer never fans out beyond its lane. Its read is the worst lane path after the gain
multiply: the index ``stage2_group`` (with ``stage2_bank``) selects one of 32 counts, which is compared with the
pixel's count in 26 gates before the votes load. The index is already held a stage earlier
(``stage1_group``), so the count could be selected there and registered with stage 2. The write of the resolved count into the 32 entries has
+2.865 ns.

The half-select and the macro enables it drives are limited by wire. ``u_input.g_half_beat.port_half`` in the
west column enables the upper bank 1 macro of lane 1 (row 3, the east end of the north edge) through a
``nand2_1`` into 89 fF and a ``nor2b_1`` into 78 fF, 2.2 ns of the path. The macro's clock also arrives 0.43 ns
before the half-select register's. Stronger drivers on those two
nets would be tried next. The merge of the halves in the output is far from any limit (+3.273 ns), its worst
path being the stall's fan-out to ``u_output.g_half_beat.first_half``.

Hold at fast is worst at the macro inputs. The calibration data ``u_regs.cal_data[35]`` reaches lane 0's upper
bank 0 ``A_DIN[35]`` at +0.073 ns against the macro's hold of 0.384 ns, through two repair buffers, and the
write-back's ``write_mask_pedestal`` reaches ``A_BM[27]`` at +0.089 ns. The macro clock leads their registers by
0.05 to 0.08 ns at fast, so the delay cells carry the hold. One more delay cell on those nets would add margin,
since every path into ``A_DIN`` and ``A_BM`` has at least +2.28 ns of setup. Scan inputs have at least
+0.119 ns.

==================== ======================== ========== ========================== ========================
Class                Worst path               Slack (ns) Limited by                 Tried next for margin
==================== ======================== ========== ========================== ========================
SRAM read, row 0     bank 0, bank 1           +1.298,    SRAM clock to output,      more macro clock lead
                                              +1.308     6.80 ns                    within the skew limit
SRAM read, row 1     bank 0, bank 1           +1.296,    SRAM clock to output       as row 0
                                              +1.312
SRAM read, row 2     bank 0, bank 1           +1.276,    SRAM clock to output       as row 0
                                              +1.294
SRAM read, row 3     bank 0, bank 1           +1.286,    SRAM clock to output       as row 0
                                              +1.295
count x Q            ``stage4_charge`` to     +1.383     logic depth, 31 gates      combiner built for speed
                     ``stage5_product_high``
S x G                ``stage8_product_high``  +1.259     logic depth, 39 gates      combiner built for speed
                     to ``stage9_product``
line buffer read     ``stage2_group`` to a    +1.272     select of 32 counts and    count selected a stage
                     vote of ``stage3``                  compare, 26 gates          earlier
line buffer write    ``stage4_valid`` to      +2.865     enable decode to 32        none needed
                     ``entry[27]``                       entries
merge of the halves  ``u_control.stall`` to   +3.273     fan-out of the stall       none needed
                     ``first_half[46]``
half-select          ``port_half`` to         +1.693     wire, X1 gates into 78 and stronger drivers
                     ``A_MEN`` of row 3, bank            89 fF
                     1
reset recovery       synchronizer to          +0.778     40 repair buffers in       planned reset tree
                     ``u_regs.guard[1]``                 series
result stream input  ``res_ready`` to         +0.948     3.3 ns budget, o21ai_1     upsizing
                     ``entry_beat[132]``                 into 72 fF
pixel stream input   ``pix_sof`` to           +1.029     3.3 ns budget, nand2_1     upsizing
                     ``frames[15]``                      into 90 fF
result stream output ``entry_beat[28]`` to    +2.360     4.2 ns budget, flop into   none needed
                     ``res_data[28]``                    176 fF
register port        ``reg_req`` to           +14.330    15 ns budget               none needed
                     ``request_data[0]``
hold, calibration    ``cal_data[35]`` to      +0.073     macro hold of 0.384 ns     one more delay cell
                     ``A_DIN[35]``
hold, write-back     ``write_mask_pedestal``  +0.089     macro hold of 0.358 ns     one more delay cell
                     to ``A_BM[27]``
==================== ======================== ========== ========================== ========================

Nothing here was changed or tried. The excerpt reads setup at slow and hold at fast. Hold at slow (+0.298 ns
in F22's figures), setup in ``shift`` and the typical corner are judged by the sign-off command alone. ``make x2-worst-paths-bad`` sees the script
refuse F22's reports with one SRAM read ending in the capture row of the other macro of its bank::

    worst paths: no class for setup path g_lane[1].u_lane.u_bank0.u_macro/A_DOUT[48] -> g_lane[1].u_lane.capture_bank0_upper[48]$_DFF_P_/D in func at slow_1p08V_125C
    worst paths: 1 of 23014 paths in func at slow_1p08V_125C fit no class

The four-lane excerpt is unchanged. ``make worst-paths`` on F6's output and the script on F17's output wrote
the excerpts of those runs again byte for byte.

Surviving mutant
----------------

Mutant 13 of the sign-off mutant check inverts the clock input of lane 0's memory gate. The lane's SRAMs,
capture rows and write registers then take their edges half a cycle early. Because a bank is never read in
two consecutive memory-clock cycles, every value still reaches the pipeline registers unchanged, so no
zero-delay run that keeps to the interface document's functional rules can see it. A monitor of the gated
clocks inside the design was tried first: bound to the clock gate and SRAM cells, it caught the mutant, but
the sign-off design check refuses a bench that reaches inside the design (``fail bench/inside: 2 places where
the bench reaches inside the design``), and hierarchical names do not exist in the flattened copy that the
mutant check simulates. It was taken out.

``scan_en`` is the only input that reaches a gate's latch between clock edges. The bench's new test
``enable_pulses`` pulses it from 0.3 to 0.7 of a period after chosen rises of ``clk_core``, so that each pulse
crosses a falling edge, while two frames stream under a random sink, and leaves out any pulse that a rise of
``clk_reg`` would fall inside. A gate whose latch is closed in the high phase ignores the pulses. A gate on the
inverted clock passes them on as extra memory clocks, and the results differ from the model. The test departs
on purpose from the interface document's rule that holds ``scan_en`` at 0 in functional operation (design
review X3). It runs in the bench's existing run ``test=backpressure,enable_pulses`` (seed 2), since the bench
holds its twelve runs.

============================================ ===================================== =====================================
Run                                          Before (F22, ``f9ed3a5``)             After (B6, ``ed7575f``)
============================================ ===================================== =====================================
mutants, all                                 29 of 30 caught, survivor 13          30 of 30 caught
mutants, control logic                       20 of 20 caught                       20 of 20 caught
============================================ ===================================== =====================================

B6 is ``make x2-lock-bench`` (lock, design, bench, coverage, mutants, four threads); its mutant file gives
``13,all,caught,"test=backpressure,enable_pulses,seed=2"``, the run having stopped at ``result beat 4119
differs from the model``. The run prints ``2156 scan_en pulses across falling edges of clk_core`` and passes on
the derivative's RTL, and ``make x2-general-bench`` passes the same bench at four lanes on 1.3's RTL.
``make x2-clock-check-bad`` builds a copy with lane 0's memory gate on the inverted clock, and the test fails
it::

    %Error: pxc_sram.sv:42: Assertion failed in pxc_tb.dut.g_lane[0].u_lane.u_bank0.read_write_apart

while ``workload`` and ``backpressure`` without pulses still pass on that copy. T5 (``signoff run
signoff/pxc_x2.toml --only gatesim,bench,power`` on ``67cf6af``) passed the new bench on both netlists
(``gatesim 24 of 24``), with the stream window, throughput, latency and power of F22 unchanged. The benches of
1.3 and 2.0 do not hold the test; their last mutant draws had no memory-gate clock mutant and no survivor.

Hand-off views (V5)
-------------------

``make x2-views`` builds the derivative's set from its final layout in files named after its top module:
``pxc_x2.gds``, ``pxc_x2.lef`` (macro ``pxc_x2``, with pin antenna areas), ``pxc_x2.v``,
``pxc_x2_slow.lib`` and ``pxc_x2_fast.lib`` (cell ``pxc_x2``), ``pxc_x2_slow.spef`` and ``pxc_x2_fast.spef``,
``pxc_x2_func.sdc`` and ``pxc_x2_shift.sdc``, and ``slice/``. The sets of 1.0 to 2.0 keep their names, and the
2.0 set built with the change equals the one built before it file by file. V5 is the first build, on
``376bb9c``::

    pin antenna: 296 ports, 296 values of the writer agree, 0 added, 0 missing
    slice: 1874 registers, worst 0.00 um from its site, 0 beyond 5.0 um
    views check: largest difference 1.8 ps at {scan_out[3]} output_max clk_core
    views check: slow pass
    views check: largest difference 0.7 ps at {scan_out[4]} output_max clk_core
    views check: fast pass
    compare lef: 296 signal pins in 25 ports equal in name, direction, use, width, layer and shape size
    compare sdc: func: 898 constraints, 20 with other values, 567 others differ in their reference pin alone

``make x2-views-compare`` against the 2.0 set found the pin names, directions, widths and supply pins equal
and listed the outline (2218.08 x 1387.26 um against 2314.08 x 1447.74 um), the positions of 289 of the 296
signal pins (none changed edge), the supply stripes (VDD 27 and VSS 25 on TopMetal1, against 25 and 29), and
the SDC values that follow the period (8.333 against 7.5 ns for ``clk_core``, the scan port budgets of 3.3332
against 3.0 ns, and the bounds between the clocks and from ``rst_core_n``). The ``shift`` constraints are
equal. ``x2-views-check-bad`` refuses the slow view against the fast layout, and ``x2-views-compare-bad``
refuses a renamed pin, a narrower bus, a wider pin shape and VSS on another layer.

Releases unchanged
------------------

The new settings (``sram_rows``, ``trial_cell_area``, ``place_repair_setup``, ``sram_clock_pairs``,
``west_issue_gates``) are off for releases 1.0 to 2.0. ``make released-check`` passed on all ten checksums
with the flow of ``2642ab8``. After the last changes to the placement regions and the SRAM clock taps
(``2423480``) the 1.0 and 2.0 layouts were rebuilt from placement and gave the DEF and GDS of their release runs
again (1.0 ``85456007...``, ``54b1286c...``; 2.0 ``f4cd5a9f...``, ``47866e49...``). Releases 1.1 to 1.3 start
from the routed 1.0 database, which is unchanged, and were not rebuilt after those commits.

Landing checks
--------------

CI now runs in two makes side by side: the released layouts in one, and the derivative with the bench of
release 1.3 in the other. ``.ci/run`` passed on a clean clone with an empty home folder, 24 targets: on
``1f78d2d`` in 19 minutes 13 seconds with all release benches in the first make, on ``2c70053`` with both
release benches in the second in 20 minutes 22 seconds, and on ``9060356`` with the bench of 1.1 back in the
first in 17 minutes 45 seconds (first make 15.7 minutes, second 17.7), and again on ``d77953a`` in 17 minutes
27 seconds. After release 3.0 it passed on ``2dceb08``, with the bench's ``enable_pulses`` test, in 13 minutes
59 seconds on a machine with nothing else running, and on ``5aff0f4``, after the checks' shared preamble, in 13
minutes 24 seconds. The derivative's make holds its lock, design, bench,
coverage and mutants, the proof and bench at four lanes against 1.3, and its flow through detailed placement
with the equivalence proof, the early run, the floorplan check and the placed checks. An
earlier clone (``45c4f5f``, trial outline) failed only the floorplan check's utilization (56.2%), which the
frozen outline cured.

Still open
----------

- The test that kills the memory-gate mutant drives ``scan_en`` outside the functional rule of the interface
  document (design review X3).
- The derivative has no planned core reset tree, so recovery (+0.778 ns) is its worst slack. None of the next
  steps in section Worst paths at sign-off (F22) was tried.
- The bench's two missed branches (``pxc_regs.sv`` line 112, the scan branch of ``pxc_reset_sync``) are those of
  release 1.3.
- DRC density rules were not run; the SRAMs are black boxes in LVS; no ATPG patterns were generated.
- The pixel pins stand beside the input registers at y 922 to 1,022 um of the west edge, where the flow's pin
  plan put them, with ``clk_core`` and ``rst_core_n`` at its south end.
