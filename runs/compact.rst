Area recovery of the 120 MHz part (release 4.0)
===============================================

Release 4.0 is the function of release 1.3 at 8.333 ns laid out anew by the flow in a die of 2124.48 x 1330.56 um
(2,826,748 um2, goal at most 2,830,000) against 1.3's 2314.08 x 1447.74 um, with new pin places. The RTL is 1.3's
in the copy that 2.0 builds from, the design file is that copy's at 8.333 ns, and synthesis adds the clock gates
of release 2.1. The flow runs in a make of its own (``make compact-<stage>``, build folder ``build/compact``)
with ``grade133/settings.tcl``, ``grade133lp/settings.tcl`` and then ``compact/settings.tcl``. Every new flow
step is a setting whose default leaves the earlier releases as they were: a clean clone of ``c52e588`` rebuilt
4.0 with the same DEF and GDS as the main build. All runs used eight threads.

Baseline
--------

``runs/compact_baseline.rst`` (``make compact-baseline``) measures 1.3's released layout of run F14 by region.
It confirms the plan's figures: content 1,783,993 um2 (plan 1,784,860), bands 319.8 um between their macro rows
and 239.8 um (62 rows) inside the 40 um pin halos, 54.2% and 54.7% band density across the macro span before
repair (plan 53%), end columns of 332.6 and 332.5 um and a crossing width of 725.0 um. The floorplan document's
band height of about 290 um was wrong, and now reads these figures. ``make compact-baseline-bad`` sees the
table refuse 1.3's layout with one SRAM removed and with macro row 1 moved 20 um.

Synthesis
---------

Run S7 synthesized 1.3's RTL at 8.333 ns with 2.1's gates (``SYNTH_GATED_INSTANCES`` on the line buffers and
the register file, at most 8 registers a gate) and no speed mapping, since 1.3 has none: 21,293 cells and
391,188 um2 (20,715 cells and 385,658 um2 without buffers), against 23,680 cells and 407,711 um2 for 1.3's
synthesis, with 156 inferred gates. ``make compact-synth-equivalence`` proved the synthesized netlist equal to
1.3's RTL.

Floorplan and pins
------------------

The core is fixed at 4,384 sites by 346 rows (2104.32 x 1307.88 um) from the first run, with 20 um pin halos
(design review A1) and 10 um elsewhere, the 60 um seam and 1.3's macro rows, centred in x as before (floorplan
document, section Area recovery). The pins keep 1.3's sides and are placed by the floorplan's own plan. The first runs (P17 to R14) gave the
pixel stream a span of 60 to 300 um above the core's south edge, and the placer put it at 228 to 311 um above
the die's south edge, at the top of the span. From G16 on the span is 60 to 180 um (``compact/pin_plan.tcl``),
and the placer packs the 100 pins from 107.9 to 191.1 um, two tracks a pin, just above ``clk_core`` (31.5 um) and
``rst_core_n`` (51.2 um). ``make compact-pin-places`` writes the list ``compact/pin_places.txt`` from that
floorplan, and every later run places the pins from it.

Placement
---------

=========== ============================================= ========== ======== =========================
Run         Layout                                        WNS (ns)   Quick GR Band density at global
                                                                     overflow placement (A / B)
=========== ============================================= ========== ======== =========================
P17         no setup repair at placement, no spares        -1.983     17       --
P18         setup repaired at placement, no spares         +0.775     15       58.6% / 57.5%
R17 (place) final pins, 25 spare clusters                  +0.936     33       58.5% / 57.4%
=========== ============================================= ========== ======== =========================

WNS is the placed timing at slow with scan flops, gates, 5% OCV and 250 ps uncertainty and ideal clocks
(``make compact-place-report``), and the overflow is the quick global route of that report, with 0.3 on every
layer. P17's worst paths ran from ``u_regs.thresh[1]`` into the resolvers' guard-band compare (-1.983 ns) and
from ``pix_valid`` into ``u_input.right_count`` (-1.398 ns) through unrepaired nets of 0.11 to 0.23 pF: an
``inv_1`` driving 0.232 pF with 1.47 ns of slew. 2.0 and 2.1 repair setup only from the clock tree on, so their
placed timing reads the same way (P15: -1.469 ns). 4.0 repairs setup at placement (``place_repair_setup``), so
that the placed timing judges the floorplan, and P18 came to +0.775 ns, within 5% of the period (design review
A2). The band density at global placement is ``make compact-bands`` (``compact/regions.py``): the cells that
synthesis made and the tie cells, over the band's rows inside its pin halos across the macro span, within the
placer's target of 0.62 in both bands. Counting every cell of the detailed placement, band A reaches 63.2%.

The placed pictures of P17 and R17 (``build/compact/detail/placed.png``, written by ``make
compact-place-report`` and read there, not committed) show each band filled along its slice columns with free
patches between the stage columns, and the end columns at 14% with the input, control and register logic against
the west macro edge. Nothing stands in the 20 um pin halos: the floorplan check counts 0 cells in macro halos on
every layout. The picture of the routed layout is in the release notes.

Global route
------------

The global route after repair had no overflow in R14 (no spares, first pins). G16, with the final pins and the
first spare table, left one gcell edge one Metal2 track over after repair, at (237.6, 460.8) to (244.8, 468.0)
um, the south-west corner of the row 1 macro of bank 0, with 21 tracks given and 22 used, on calibration and
threshold nets from the west column and lane 1's capture rows. That is the corner that set 2.1's Metal2 value of
0.45. At 0.4 (every run from R15 on) the routes after repair have no overflow. On R17 the tightest area is at
(1051, 418) to (1080, 446) um, at the seam's south mouth inside band A: 112% of what detailed routing can fill,
0.4% of the die above 100%; detailed routing ended with 0 violations.

Clock tree
----------

The tree is 2.1's: the builder's tree from the south-west pin bounded to a skew of 0.25 ns and clusters of 8,
the gates as branch points beside their registers, the SRAM clock pins tapped with 2.0's lead setting (0.3 ns,
with the capture and write registers one ``buf_16`` later), and each leaf buffer sized down within 0.15 ns at
slow. ``make tree-report`` at the tree stage of R17 (placement estimate) counts 936 clock cells: 23 ``buf_16``,
113 ``buf_8``, 60 ``buf_4``, 576 ``buf_2`` and 164 gates (8 lane gates and 156 inferred), with a worst slew at
a clock pin of 0.159 ns at slow, 0.124 typical and 0.107 fast, on the trunk net of ``clkbuf_0_clk_core``. The
clock tree check on R17 with the placement estimate gave insertion 1.569, 1.020 and 0.711 ns and skew with the
SRAM clock pins 0.374, 0.244 and 0.177 ns at slow, typical and fast.

Routed passes
-------------

============ ========================================== ========== ======== ======== ========== ===============
Run          Layout                                     Setup (ns) Hold     Hold     Sign-off   Reach
                                                                   slow     fast     setup (ns)
============ ========================================== ========== ======== ======== ========== ===============
R14, T6      first pins, no spares                      +0.980     +0.210   +0.052   +1.254     --
R15, T7      final pins, 15 clusters for 400 um,        +0.729     +0.243   +0.048   +0.998     not run
             Metal2 0.4
R16          25 clusters for 280 um, spread 18 um       +0.981     +0.208   +0.052   --         281.2 um: fail
R17          25 clusters for 280 um, spread 30 um       +1.080     +0.128   +0.037   see F27    268.9 um: pass
============ ========================================== ========== ======== ======== ========== ===============

Setup and hold are the flow's after the routed repair (``eco``), and T6 and T7 the sign-off command's timing
checks alone (``--only timing``) on the routed layouts. The spare reach follows from the block's worst setup
slack (floorplan document, section Area recovery, Spare cells). The first table (R15) was made for 400 um from
T6's +1.254 ns, a layout without spares. With the spares and the final pins the worst path fell to +0.998 ns at
sign-off (T7, ``u_regs.thresh[0]`` into lane 2's resolver, 6.5 ns of logic through the guard-band compare), which
supports 314 um, so the reach became 280 um, for which a fix's path must keep 0.94 ns. The planner's table for
280 um with 2.0's spread of 18 um left ``u_input.port_count[21]`` 281.2 um from the ``a21oi`` of cluster
``input0`` on the routed layout of R16, since the input registers move further from their global placement in
the narrower west column. With a spread of 30 um (R17) the same count of 25 clusters serves every register
within 268.9 um.

Sign-off
--------

The whole sign-off run F27 (``make compact-signoff-run SIGNOFF_FLAGS=--record``, on commit ``1b29546`` with the
layout of R17, 45 minutes) gave SIGNOFF PASS with 30 checks (frozen, rebuilt, levels and record not applicable)
and its three goals met: a die of 2,826,748 um2 against at most 2,830,000, one pixel per lane per cycle and a
latency of 11 cycles. Setup has +1.347 ns at slow (``pix_valid`` into ``u_input.pix_ready``; the SRAM reads
follow at +1.377 ns), recovery +3.912 ns, hold +0.162 ns at slow and +0.045 ns at fast (an SRAM data pin from
``write_pedestal[8]``). The clock slew is 110.1 ps at typical against the bar of 150, IR drop 0.198%, DRC 0 with
the kit's extra rules (density not checked), LVS clean with the SRAMs as black boxes, coverage 100% of lines
and 99.1% of branches, mutants 100%, and the fault of 2.0's copy is caught. Power over the stream window is
101.87 mW. Excerpt of its log::

    PASS  slack        42 of 42 items passed, 232 s
    PASS  clocks       16 of 16 items passed, 442 s
    PASS  power        4 of 4 items passed, 535 s
    PASS  ir           2 of 2 items passed, 835 s
    PASS  drc          3 of 3 items passed, 2600 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pxc_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst setup slack of F27 (+1.347 ns) is above the 0.94 ns that the reach of 280 um asks of a fix's path, so
the reach holds for every path of the block. It would support about 500 um, and the table was left at 280 um,
which T7's figure set.

Own checks and proofs
---------------------

Own checks on the layout of F27 (``make compact-own-checks``): insertion 1.996, 1.258 and 0.854 ns and skew with
the SRAM clock pins 0.565, 0.336 and 0.236 ns at slow, typical and fast, SRAM clock lead 0.431 to 0.488 ns at
slow; the largest slew at a register or macro clock pin 0.179, 0.113 and 0.072 ns, and at any tree pin 0.242,
0.194 and 0.158 ns (the input of ``clkbuf_leaf_0_clk_core``); electromigration 0.217 of the limit (Metal1);
nothing on TopMetal2; utilization 63.8% of the core; 3,032 slice registers within 5 um and matched in the
synthesized netlist, the routed netlist and the DEF; scan shift through the eight chains at 20 MHz, with the 156
inferred gates on ``scan_en`` over 1,090 chain flops; no unknown control output after reset; every register
within 268.9 um of each spare type, against 280. The skew at slow is 0.035 ns inside its limit of 0.6 ns, 0.191
ns above the estimate at the tree stage (0.374 ns), as in 2.1 (0.547 ns routed). The synthesized and routed
netlists were proved equal to 1.3's RTL (``make compact-synth-equivalence``, ``make compact-final-equivalence``).

Worst paths against 1.3
-----------------------

``runs/compact_worst_paths.rst`` (``make compact-worst-paths``) sorts every path of F27 and of 1.3's sign-off on
the layout of F14 into the same classes, with a class for the spare flop that 1.3's pedestal hold uses, which
4.0 does not have. No class lost more than 1.1 ns of setup, and 29 of the 37 classes that both runs have gained: the shorter block brings the
SRAM reads from +1.120 to +1.126 ns in 1.3 to +1.377 to +1.425 ns, and the register file, whose read-back bound
1.3 (+0.555 ns), to +2.043 ns. The pixel inputs gained 0.485 ns and are now the worst class (+1.347 ns), and the
calibration data into the SRAM data pins lost 0.971 ns of setup (+2.587 ns). The clock-gating checks of the 156
inferred gates form a class of their own, +1.627 ns of setup at slow and +0.370 ns of hold at fast.

Power against 1.3
-----------------

``runs/compact_power.rst`` (``make compact-power-record``) gives power by group and by unit from the two sign-off
runs alone. 4.0 draws 101.87 mW against 107.44 mW for 1.3: 3.68 mW less in the flops and 1.87 mW less in the
clock tree, all of it in the line buffers (0.89 to 0.25 mW a lane), the register file (1.12 to 0.12 mW) and the
tree buffers behind them, while the 156 gates add 0.36 mW and the SRAMs stay at 59.96 mW. There is no power
goal.

Views
-----

The views of V7 (``make compact-views``, on the layout of F27) pass their check with a largest difference of 1.4
ps at slow and 0.6 ps at fast over 581 arcs. Against 1.3's views (``make compact-views-compare``) the pin names,
directions, layers and shape sizes, the supply pins' nets and layer and both SDC files are equal, and the
Liberty views hold the same arcs. The comparison lists the outline (2314.08 x 1447.74 to 2124.48 x 1330.56 um),
289 of 296 signal pins moved (none to another edge, the largest 946.7 um, ``pix_data[81]``), the supply stripes
(25 to 23 ``VDD`` and 29 to 27 ``VSS`` shapes) and 1,006 of 1,180 arcs moved by more than 2% (integration notes,
section Release 4.0).

Bad inputs
----------

Each check that this release added was seen to refuse a bad input: ``compact-baseline-bad`` (one SRAM removed,
a macro row moved), ``compact-bands-bad`` (the unnamed cells doubled, 78.1% and 76.5% at global placement),
``compact-floorplan-bad`` (4.0 against 1.3's targets), ``compact-reach-bad`` (cluster ``lane1combiner0``
removed), ``compact-power-record-bad`` (a clock buffer left out of the instances), ``compact-final-equivalence-bad``
(the 1.1 RTL), ``compact-views-check-bad``, ``compact-views-compare-bad`` (a pin on another layer or of another
direction, a changed SDC line, a missing arc) and ``compact-own-checks-bad``, and ``grade133lp-worst-paths-bad``
still refuses a read into another lane's capture row with the new class.

Release run
-----------

The release run F28 (``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of ``1054a82``, 60 minutes, run
record Releases) rebuilt the layout of F27 byte for byte and gave SIGNOFF PASS with the release bars, every main
figure within 2% of F27's, with the own checks, proofs and views passing in the same make.

Not checked
-----------

The DRC density rules were not run, the SRAMs are black boxes in LVS, power leaves out glitches, and no ATPG was
run for 4.0's new chain order. The sign-off command's RTL check rests 370 of 16,645 compare points on random
cycles (multiplier product bits of the combiner), while the equivalence checks of both netlists are full proofs.
The line buffers' flops stayed in their bands, since the pins escaped through the 20 um halo, so the plan's
fallback into the end columns was not tried.
