Synthesis of the 133 MHz grade
==============================

The grade's sources were synthesized at 7.5 ns with balanced mapping (run S2), with delay mapping for the
whole design (S3) and with the combiner alone built for speed (S4 to S7). S2, S4 and S3 were then placed
(P10, P11 and P12) and timed at the slow corner with placement parasitics, 5% derates and 250 ps uncertainty.
All runs used ``THREADS=4`` on the grade's sources of commit ``5b953e8``, each placement in a build folder of
its own, with the synthesis script of commit ``276be3e`` and, for P11, the scan stitching of ``7a60947``.

Synthesis has one mapping goal for the whole design. To build one part for speed, the synthesis script asks
every path into the registers of the instances named in ``SYNTH_SPEED_INSTANCES`` to arrive
``SYNTH_SPEED_MARGIN`` ns early. The margin is used in synthesis alone and never reaches the layout
constraints. Both variables are empty by default, and the synthesized netlists of 1.0, 1.3 and the grade
were then the same byte for byte as with the script before the change. The register list made by
``make grade133-slice-list`` from S4 equals the committed one.

Synthesis
---------

Counts are from each run's ``counts.txt`` and leave out the eight SRAMs. The estimate is the synthesis
estimate of the layout, which counts wires, clock tree and repair. The ideal slack times the netlist with
ideal clocks and wires by fan-out alone, before any repair.

===== ============================================ ====== ========== ============ =========================================
Run   Mapping                                      Cells  Area (um2) Ideal slack  Estimate and its latest path
===== ============================================ ====== ========== ============ =========================================
S2    balanced                                     23,733 408,067    -1.099       met by 0.09 ns, combiner stage 8 to 9
S3    delay, whole design                          24,839 417,990    -0.474       6.85 ns, SRAM read to capture register
S4    balanced, combiner 1.0 ns margin             24,011 409,644    -1.038       met by 0.09 ns, ``pix_sof`` to frame count
S5    balanced, combiner 0.5 ns margin             23,882 409,261    --           met by 0.03 ns, lane 1 pedestal write
S6    balanced, stages 8 to 10 only, 1.0 ns margin 24,049 410,416    --           met by 0.03 ns, combiner stage 7 to 8
S7    combiner built apart, goal speed             23,630 409,263    -1.482       missed by 0.23 ns, combiner stage 8 to 9
===== ============================================ ====== ========== ============ =========================================

In S2 the thirty worst ideal endpoints all lie in the combiner: the gain multiply (stage 7 to 8), its final
adder (stage 8 to 9, with 16 a21o cells in a row on the estimate's path) and the rounding and clamp (stage 9
to 10). In S4 the estimate puts the gain multiply at 5.96 ns against 6.99 ns in S2. S5 and S6 were
synthesized only. S6 cost more area than S4 for a smaller scope, so the whole module is the scope kept. S7
kept the combiner as a module of its own, which gave it its own choice of goal, but it missed the clock,
added 78 registers that the flat build removes, and renamed the combiner's registers at the module border, so
the slice list would no longer match.

Placement
---------

Layout figures are from ``make grade133-place-report`` on the detailed placement, and the per-group slacks
from a report of the worst setup path into the data pins of each group on the same database. Placed cells
and cell area leave out the SRAMs, and utilization is the placed area over the 3,268,974 um2 core.

================================== ================ ================ ================
Item                               P10 (S2)         P11 (S4)         P12 (S3)
================================== ================ ================ ================
placed standard cells              29,837           30,277           30,741
placed cell area (um2)             551,857          554,612          560,069
utilization                        53.6%            53.7%            53.9%
worst setup slack (ns)             -1.234           -0.819           -0.092
total negative slack (ns)          -99.0            -114.4           -0.2
combiner, stage 7 to 8 (ns)        +0.787           +1.467           +1.208
combiner, stage 8 to 9 (ns)        +0.571           +1.844           +2.342
combiner, stage 9 to 10 (ns)       +1.350           +1.815           +2.720
combiner, worst of all (ns)        +0.571           +1.117           +0.915
input port registers (ns)          -0.550           +1.083           +1.091
output skid buffer (ns)            -1.234           -0.819           +0.180
reset recovery (ns)                +0.31            +0.82            +0.55
quick global route overflow        101              68               129
slice check at 5 um                0 missing, 0 off 0 missing, 0 off 0 missing, 0 off
================================== ================ ================ ================

Speed mapping of the combiner doubles its worst placed slack, to +1.117 ns, for 1,577 um2 of synthesized
area. It does not set the block's worst path, which in P10 and P11 runs from ``res_ready`` through the
output's load enables into ``u_output.entry_beat`` (-1.234 and -0.819 ns). In P10 that path passes an
inv_1 with 78 fF of load and a nor2_1 with a slew of 1.04 ns, before the setup repair of the clock tree
stage. Delay mapping of the whole design meets the output path (+0.180 ns) and leaves a worst slack of
-0.092 ns from ``u_regs.thresh`` to the resolver's stage 3 registers. The input port paths moved from
-0.550 to +1.083 ns between P10 and P11 although their logic was not asked for speed, which shows how far
placement alone moves these figures.

``make grade133-equivalence`` proved P11's placed netlist equal to the RTL. In P11 one chain boundary fell
on a synchronizer's first stage, which stopped the scan stitching until the fix of ``7a60947``. Chain 5
rather than chain 7 then held 594 flops, and ``make grade133-floorplan-check`` passed at 53.7%.

Area budget
-----------

The budget is the 46,000 um2 left between 1.3's routed layout (583,174 um2, 54.6%) and the floorplan check's
upper bound. The synthesized figures of 1.3 are from its sources synthesized here with the same script.

======================================= ====== ========== ====================
Item                                    Cells  Area (um2) Left of 46,000 um2
======================================= ====== ========== ====================
1.3, synthesized at 8.333 ns            23,680 407,711    46,000
grade, balanced at 7.5 ns (S2)          23,733 408,067    45,644
combiner for speed, extra (S4 over S2)  +278   +1,577     44,067
delay everywhere, extra (S3 over S2)    +1,106 +9,923     35,721
======================================= ====== ========== ====================

Placed, the combiner's speed mapping costs 2,755 um2 (P11 over P10) and whole-design delay mapping 8,212 um2
(P12 over P10), because scan flops and design repair grow with the netlist. The placed counts of 29,837 to
30,741 cells lie below the planned 32,000, which also holds the clock tree, hold cells, the reset and
``pix_valid`` trees and the spares.

Not checked
-----------

Nothing past detailed placement was run: no clock tree, setup or hold repair, global or detailed route, or
sign-off. The placed slacks come before the flow's setup repair and before the correlation of its wire
parasitics with sign-off, so they can still be optimistic. Equivalence and the register list were checked for
S4 and P11 only. The margins of 0.5 and 1.0 ns were the only values tried, and only 1.0 ns was placed.
``make released-check`` was not run; the byte-for-byte comparison covers the synthesized netlists of 1.0, 1.3
and the grade.
