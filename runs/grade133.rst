Speed grade 133 (release 2.0)
=============================

Release 2.0 is the function of release 1.3 laid out anew by the project's flow with ``clk_core`` at 7.5 ns. The
grade's sources are 1.3's copy with a speed-grade section added to the specification, and no RTL change: every
fix below is in synthesis, placement or the clock tree, so edges 0 to 6, W = 5 and every register are as in
1.3. The flow runs in a make of its own (``make grade133-<stage>``) with ``grade133/settings.tcl`` read after
the flow's settings, and every new step is a setting whose default leaves the 1.x builds as they were. Runs
R3 to R7 were made with eight threads, and T1 to T4 are sign-off runs of the timing checks alone
(``--only timing``) on their layouts.

Correlation
-----------

The flow's parasitics and late slacks were compared with those of sign-off run F14 on the routed 1.3 layout
(run record Speed grade 133: parasitics against sign-off). This ran beside the baseline R3; every routed run
that judged a fix (R4 on) used the corrected settings, while the placement trials of the combiner and of the
reset tree (P10 to P12 and the run record Speed grade 133: buffer trees for the core reset and pix_valid) used the old
estimate. The flow timed the kit's
nominal extraction at every corner, where sign-off scales its capacitance by 1.12 at slow and 0.88 at fast,
and the placement stages estimated wires with the LEF's Metal2 and Metal3 values, about half of sign-off's
capacitance. The grade sets both (``extraction_scale``, ``estimate_rc``):

============================================ ================= =================
Figure (flow against sign-off, slow corner)  1.x settings      grade settings
============================================ ================= =================
net capacitance, total                       0.901             1.010
net resistance, total                        0.995             0.995
placement estimate of signal capacitance     0.525             1.000
worst 100 setup, mean slack difference       -0.041 ns         -0.112 ns
worst 100 setup, most optimistic             +0.497 ns         -0.003 ns
1.3 read-back path (sign-off +0.555 ns)      +1.051 ns         +0.534 ns
============================================ ================= =================

A negative difference is pessimistic. Per layer, the corrected flow has 0.131 to 0.181 fF/um against
sign-off's 0.133 to 0.179 fF/um. The routed repair's own loop (``repair_routed_timing``) still extracts
nominally inside, and the global-route estimate is about 4% below sign-off; both are left as they are.

Area budget
-----------

1.3's routed layout stands at 54.6% of the core, which leaves about 46,000 um2 to the floorplan check's
upper bound. At first synthesis (run record Synthesis of the 133 MHz grade) and after placement:

=========================================== ========= =========== ===========================================
Item                                        Cells     Area (um2)  Left of 46,000 um2 or note
=========================================== ========= =========== ===========================================
1.3 sources synthesized at 8.333 ns         23,680    407,711     46,000
grade, balanced at 7.5 ns (S2)              23,733    408,067     45,644
combiner for speed (S4 over S2)             +278      +1,577      44,067
delay mapping of the whole design (S3)      +1,106    +9,923      not taken
reset tree against repair chains            -967      -6,342      560 buffers (5,570 um2) in place of 1,527
accept tree against repair chains           -17       -82         37 repeaters in place of 54
spare clusters                              +1,368    +16,823     76 clusters, spares and tie cells
=========================================== ========= =========== ===========================================

The routed layout of run F17 holds 32,604 cells with the spares (1,368 of them spares and tie cells),
against the plan's 32,000, and 54.7% of the core (the floorplan check allows 52 to 56%).

Fixes
-----

Each fix is named with the report that called for it. Figures are sign-off's at the slow corner unless marked
as the flow's.

================================ ============================================= ====================== =====================
Fix                              Called for by                                 Before                 After
================================ ============================================= ====================== =====================
combiner built for speed (S4,    synthesis estimate of S2: stage 8 to 9 of     worst combiner path    +0.624 ns (T2),
``SYNTH_SPEED_INSTANCES``)       the gain multiply, 16 a21o cells in a row,    +0.411 ns (T1,         +0.741 ns (T4)
                                 -1.10 ns by ideal wires                       ``stage9_product``)
reset tree (``fanout_trees``)    T1: recovery from ``u_core_reset_sync``       +0.381 ns (T1)         +2.859 ns (T3),
                                 through repair chains up to 41 deep                                  +2.797 ns (T4)
accept tree of ``pix_valid``     T2: ``pix_valid`` to                          +0.572 ns (T2)         +0.636 ns (T3),
                                 ``u_input.port_count[25]``, six repair                               +0.991 ns (T4) into
                                 levels and an a22oi_1 into 87 fF                                     the port registers
SRAM clock lead                  T1: SRAM read to ``capture_bank0[51]``,       +0.252 ns, lead 0.13   +0.472 ns, lead 0.37
(``sram_register_delay``)        tap already on the first net below the gate   ns (T1)                to 0.43 ns (T4)
scan enable buffered after the   T1, T2 electrical: SCE of the lane gates,     2.572 and 3.007 ns,    pass (T3, T4)
gates move (``tree_case_ports``) slew over the library's 2.507 ns              9 pins
pins from 1.3's layout           views comparison: 246 of 296 signal pins      246 moved              0 moved
(``pin_places``)                 elsewhere than in 1.3
Metal3 at 0.15 in global route   groute of G5 and G6: overflow after repair    2, then 1 edge over    0 (R5 to R7)
                                 at (317, 1022) to (346, 1094) um
spare table made anew            routed reach (R6): output formatter           157 um                 129.6 um (R7)
                                 registers beyond 135 um
================================ ============================================= ====================== =====================

The worst ``pix_valid`` path of T4 (+0.519 ns) no longer reaches a port register: it runs through the marker
checks into ``u_input.expected_row[0]``, and ``u_regs.frames`` follows at +0.531 ns. Those registers take
``pix_valid`` through their own logic, not through the accept term, and have no tree.

The SRAM lead first used a buf_4 (R4), which gave 0.55 ns of lead and pushed the register skew to 0.62 ns at
sign-off, above the 0.6 ns limit; the buf_16 of R6 and R7 gives 0.37 to 0.43 ns with 0.49 ns of skew with the
SRAM pins in.

Placed and routed timing
------------------------

The placement stage has no setup repair, so its figure (``make grade133-place-report``, ideal clocks) is
before repair: on R7's placement it is -1.101 ns, from ``res_ready`` through the output's load enables into
``u_output.entry_beat``, with an overflow of 37 in the quick global route. The clock tree stage repairs setup
and hold at both corners with the propagated tree, scan flops, clock gates, OCV and uncertainty in, and its
timing was the gate for routing. The flow's figures, at slow for setup and fast for hold:

===== ========= =================================== ========== ========== ========== ========== ==========
Run   Commit    Change                              Tree setup Tree hold  Routed     Routed     Sign-off
                                                                          setup      hold       setup/hold
===== ========= =================================== ========== ========== ========== ========== ==========
R3    5b953e8   none (S2, 1.x settings at 7.5 ns)   +0.251     +0.100     +0.237     +0.072     +0.252 /
                                                                                                +0.061 (T1)
R4    cbc52d9   S4, RC settings, lead with buf_4    +0.231     +0.100     +0.296     +0.031     +0.572 /
                                                                                                +0.051 (T2)
G5    bf782ae   reset tree, spares, buf_16, scan    +0.380     +0.100     --         --         --
                enable; global route overflowed
G6    d787236   Metal3 0.2; global route overflowed +0.380     +0.100     --         --         --
R5    8644135   accept tree, Metal3 0.15            +0.396     +0.100     +0.354     +0.038     --
R6    0b6c9cc   pins from 1.3                       +0.397     +0.100     +0.378     +0.055     +0.458 /
                                                                                                +0.066 (T3)
R7    d977299   spare table made anew               +0.396     +0.100     +0.376     +0.021     +0.472 /
                                                                                                +0.039 (T4)
===== ========= =================================== ========== ========== ========== ========== ==========

R3's flow extraction was nominal; from R4 on it is scaled as sign-off's. Every routed run had 0 router
violations and 0 antenna violations. T1 and T2 failed the electrical check on the lane gates' scan enables;
T3 and T4 passed every timing check.

Sign-off
--------

``make grade133-signoff-run SIGNOFF_FLAGS=--record THREADS=8`` on R7's layout (commit ``d977299``), run F17,
took 47 minutes and gave SIGNOFF PASS with 30 checks (frozen, rebuilt, levels and record not applicable;
the record's 17 figures were written to ``runs/signoff.csv``)::

    PASS  bench        16 of 16 items passed, 86 s
    PASS  gatesim      24 of 24 items passed, 657 s
    PASS  slack        42 of 42 items passed, 218 s
    PASS  power        4 of 4 items passed, 497 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  drc          3 of 3 items passed, 2733 s
    PASS  lvs          10 of 10 items passed, 785 s
    figures: ... power_mw=119.8 period_ns=7.5 setup_slack_ns=0.47229 hold_slack_ns=0.038732 ...
    SIGNOFF PASS pxc133: 30 passed; not applicable: frozen, rebuilt, levels, record

Its bench, the gate-level runs of the synthesized and the routed netlist (three random starts and all ones,
the eight runs of the design file each) and the power run are at 7.5 ns, from the grade's design file.
The gate-level bench run of the routed netlist at 7.5 ns is one that no 1.x release made. Figures: setup
+0.472 ns at slow, hold +0.039 ns at fast, latency 11 cycles, one pixel per lane per cycle, 119.8 mW at the
typical corner over the bench's stream window (29.6 to 60.3 us; 66.6 mW in the SRAMs, 10.8 mW in the clock
network), static IR drop 0.210% of ``VDD`` and 0.19% of ``VSS``, 0 DRC markers with the extra rules, LVS
clean with the SRAMs as black boxes, lines 100% and branches 99.1% covered, mutants 30 of 30 and 20 of 20,
and the fault that drops lane 2's hold term caught by the bench.

The own checks on the same layout (``make grade133-own-checks``) passed: clock insertion 1.879, 1.212 and
0.817 ns and skew with the SRAM pins in 0.500, 0.321 and 0.215 ns at slow, typical and fast, SRAM clock lead
0.383 to 0.427 ns at slow; electromigration at most 0.227 of the limit (Metal1); nothing on TopMetal2;
utilization 54.7%; 3,032 slice registers within 5 um and their names matched in the synthesis, netlist and
DEF; scan shift through the eight chains (7 x 593 and 594 flops, 76 spare flops out); the four-state reset;
every register within 135 um of each spare type (worst 129.6 um). The routed netlist is equivalent to the
grade's RTL (``make grade133-final-equivalence``), and the grade's synthesis to both the grade's RTL and
1.3's (``make grade133-rtl-equivalence``).

Worst paths of 2.0
------------------

The worst setup paths at slow are the SRAM reads into the lane 0 capture registers (+0.472 ns), then
``pix_valid`` through the marker checks (+0.519 ns). Recovery is +2.797 ns from the synchronizer through
the reset tree, and the worst hold at fast is +0.039 ns, ``u_regs.cal_data[35]`` into an SRAM data pin.
An excerpt of F17's timing reports, written by ``runs/worst_paths.py``, stands beside this record as
Worst paths of run F17.

Views
-----

``make views`` wrote the 2.0 set from R7's layout, and ``make views-check`` found the largest difference
between the timing models and the layout 2.0 ps at slow and 0.7 ps at fast over 581 arcs (run V4).
``make grade133-views-compare`` against the 1.3 set: outline, 298 pins (296 signal pins and the two supply
pins) equal in shape, layer, direction and use, 108 pins with new antenna areas; in the functional SDC the
``clk_core`` period (8.333 to 7.5 ns), the 16 scan port budgets (3.333 to 3.0 ns) and the 3 bounds of one core
period changed, and 417 constraints differ in their reference pin alone, which each layout takes from its own
clock arrival; the shift SDC differs in reference pins alone; both Liberty views have the same 590 arcs, each
listed with its change (the minimum period of ``clk_core`` at slow went from 7.99 to 7.12 ns).

Build checks
------------

The layouts of 1.0 to 1.3, rebuilt by the flow scripts of commit ``d977299`` with their defaults, equal their
release checksums (``make released-check`` after ``make views-1.3`` had rebuilt them). A clean clone of
commit ``565efd3`` ran ``make change1-synth`` alone in 6 s and gave the 1.1 synthesis (23,599 cells) with the
design file where it belongs. ``.ci/run`` on a clean clone of commit ``84bcdca`` with an empty home folder
passed its 16 targets in 10 minutes 26 seconds, the grade's lock, design, bench, coverage and mutants, its
flow through placement with the equivalence proofs, its early run and its floorplan and placed checks among
them.

Synthesis reruns when its command line changes, through a stamp of the command (commit ``ee03509``); before,
a new ``GRADE133_SPEED_MARGIN`` left the old netlist in place. With the stamp the grade's and 1.0's netlists
came out the same byte for byte, a second ``make grade133-synth`` did nothing, and a margin of 0.5 ns and the
return to 1.0 ns each synthesized anew. ``.ci/run`` then passed on a clean clone of ``ee03509`` in 10 minutes
58 seconds.

Not run or not met
------------------

- The placement stage's own timing is not met before repair (-1.101 ns at R7); routing started from the clock
  tree stage's repaired timing instead.
- The routed repair extracts nominally inside its loop, and the global-route estimate reads about 4% below
  sign-off.
- The trees' nets are dont_touch from placement on, so hold repair cannot add delay on their leaves, and
  antenna repair cannot add diodes there; no antenna violation was found on them.
- Spare flops stay out of the scan chains. No ATPG was run, and scan patterns must be generated for 2.0.
- The reach of 135 um rests on 0.21 fF/um and a 0.25 ns wire budget, so a fix in metal alone is limited to
  paths with 0.67 ns of slack.
- DRC density rules were not run, the SRAMs are black boxes in LVS, and glitch power is not counted.
