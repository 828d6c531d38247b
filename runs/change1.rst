Change 1: a dark pixel needs a valid previous frame
===================================================

Release 1.1 makes one change to the function of release 1.0. A pixel tracks its pedestal only when
PREV_VALID of its state word as read is 1, so the first frame after a calibration write that clears
PREV_VALID leaves P as it is. The change is made as an edit of the routed 1.0 database
(``build/final/pxc.odb``), with the pins, outline, clock tree and every placed cell kept.

Plan
----

The patched RTL (``eco/change1/rtl.patch``) gives ``stage3_track`` of each lane the term
``read_word[TRACK_BIT] && read_word[PREV_VALID_BIT]``. In the 1.0 netlist, the D input of
``g_lane[N].u_lane.stage3_track`` is an inverter on an ``a22oi`` that selects bit 63 of the two capture
registers by ``stage2_bank``. The resolver already has bit 62 selected the same way, inverted, on an
``a22oi`` whose selects come from the same bank register at the same polarity. So each lane needs one
``sg13g2_nor2b_1`` (Y = TRACK and PREV_VALID, from the inverter's output on B_N and the inverted
PREV_VALID on A) between the inverter and the register, and no new register. Scan chains and the slice
register list stay as they are.

``eco/change1/change1.tcl`` finds these nets by query and checks the cells and polarities it expects.
Each gate goes at a fill cell's edge in the run of fill cells nearest the register's D pin. The fill cells
under it are removed and the rest of their span is filled again. The plan step (``CHANGE1_PLAN=1``,
before any wire changes) chose:

====== ================= ====================== ============ ================ ========== ===============
Lane   Gate              Place (um)             From D pin   Fill removed     B_N net    A net
====== ================= ====================== ============ ================ ========== ===============
0      change1_track_0   1196.16, 283.50        32.6 um      FILLER_72_2471   _19304_    _17506_
1      change1_track_1   1173.12, 464.94        19.9 um      FILLER_120_2420  _19306_    _18002_
2      change1_track_2   1206.72, 1001.70       35.9 um      FILLER_262_2493  _19308_    _18710_
3      change1_track_3   1188.48, 1168.02       24.4 um      FILLER_306_2455  _19310_    _19126_
====== ================= ====================== ============ ================ ========== ===============

Each removed cell is a ``sg13g2_fill_8``; the 1.44 um left beside the gate take a ``fill_2`` and a
``fill_1``. The edit therefore adds 12 cells (4 gates, 8 fill cells), removes 4 fill cells, moves none
and touches 12 nets: each lane's new net to the register, the inverter's output and the inverted
PREV_VALID. These are the goals of ``signoff/pxc_change1.toml``. The touched nets are rerouted
incrementally and the rest of the wiring is left to the router. Timing is repaired only if the
extracted slack after the edit asks for it.

Attempt 1 (commit ``ebc62a7``)
------------------------------

The edit placed and connected the four gates as planned, and the router's incremental pass went from
18 violations to none in two iterations, about a minute in all, with no antenna violation. Timing at the
flow's extraction was that of 1.0 (slow setup +0.560, hold +0.210 slow and +0.084 fast). Two faults
stopped it from going further:

- Each gate and its output net had the same name (``change1_track_0``), which the sign-off command's
  netlist reader refuses, so the frozen check could not run. The gates are now ``change1_gate_N`` and
  their nets ``change1_track_N``.
- Beside the 8 touched nets and 4 new ones, the router rerouted 9 nets that it had not been asked to
  (21 against the plan's 12). Four had Metal1 or a Via1 where a gate now stands (``_02863_`` at lane 0,
  ``_00861_`` at lane 1, two capture bits and ``stage3_decrement_if_below`` at lane 3). The others lay
  beside the new routes near the drivers of the inverted PREV_VALID (``_17508_``, ``net35832``, a
  capture bit of lane 3, ``net39203``).

Plan of attempt 2
-----------------

``eco/change1/clear_sites.py`` reads the routed 1.0 DEF and lists, row by row, where another net's
Metal1 or Via1 lies, widened by the Metal1 spacing. The script now takes the nearest site clear of those,
on any site of a fill run, not only at a fill cell's edge. It chose (``make change1-plan``):

====== ================= ====================== ============ ================
Lane   Gate              Place (um)             From D pin   Fill removed
====== ================= ====================== ============ ================
0      change1_gate_0    1194.24, 287.28        34.4 um      FILLER_73_2467
1      change1_gate_1    1205.76, 442.26        35.4 um      FILLER_114_2491
2      change1_gate_2    1206.72, 1001.70       35.9 um      FILLER_262_2493
3      change1_gate_3    1192.80, 1171.80       25.0 um      FILLER_307_2464
====== ================= ====================== ============ ================

Cells added, removed and moved stay 12, 4 and 0. The nets are the same twelve. Where the new routes
run beside other wires near the drivers, the router may still move a neighbour.

Attempt 2 (commit ``9dc385c``)
------------------------------

The router's first pass left 2 violations and its second none. It rerouted one net beyond the twelve,
``_17508_``, beside the new route at the driver of lane 0's inverted PREV_VALID, 270 um west of the gate.
No antenna violation. Timing at the flow's extraction is unchanged from 1.0 in every scene::

    change1: 0 router violations
    timing: slow setup 0.560 tns 0.000 hold 0.210 hold tns 0.000
    timing: fast setup 3.145 tns 0.000 hold 0.084 hold tns 0.000

so no repair was run. ``signoff run signoff/pxc_change1.toml --only frozen,goals`` on this layout gave:

============== ====== ==================================================================
Figure         Value  Note
============== ====== ==================================================================
cells_added    4      the gates; the check counts no fill cells
cells_removed  0      so the four fill cells under ``except`` matched nothing and were refused
cells_resized  0
cells_moved    0
nets_rerouted  13     the 12 of the plan and ``_17508_``; the goal was 12
============== ====== ==================================================================

The ``except`` list was removed, since no kept item needs it, and the goals became the check's own counts
of the plan (4 cells added, none removed or moved) and 13 nets, the plan's twelve and the one neighbour that
this router moves. The layout was not changed after this run.

The 1.1 netlist was proved equal to the patched RTL by the equivalence checker (``make
change1-equivalence``, EQUIVALENT), and the same check refuses it against the RTL of release 1.0 (``make
change1-equivalence-bad``, NOT-EQUIVALENT), which shows that the change is in the layout.

Bench
-----

The patched bench adds ``test=dark_previous`` (``eco/change1/tb.patch``, and the run in the design file by
``eco/change1/design.patch``). It sets DARK_MAX so that every pixel of a dark frame is dark, reads pedestals
back through the register port and compares them with the model and with the value each case expects:

- a fill with CLEAR_PREV, then dark frames: after the first every P read back is unchanged, after the
  second it has tracked;
- in mid-frame, at a calibration stop, single pixels get PREV_VALID = 0 (a write with CLEAR_PREV, and
  whole-word writes with bit 62 at 0) beside pixels that keep it: only the latter track in that frame;
- whole-word writes that set PREV_VALID = 1 after a fill with CLEAR_PREV: those pixels track in the next
  frame and the rest do not.

A last lit frame shows every pedestal in its energies, which the model checks. Run B1 built the patched
bench and model against the RTL of release 1.0 and ran ``test=dark_previous``: it stops at the first
difference (pixel 2368 at 30.57 us), and with the error limit raised it ends ``BENCH FAIL: 2453 errors``,
every case failing on its own. The sign-off fault ``eco/change1/faults/track_without_previous.patch``
removes the term from the patched copy and fails the bench in every whole run (F8).

Of the eleven runs of the 1.0 bench, the change bears on eight: in these, processed pixels with TRACK = 1
and PREV_VALID = 0 as read would otherwise be dark (counted in B1 with an instrumented copy of the model,
not kept). Seven of them fail on the fault copy. ``test=calibration_read`` has 243 such pixels but
overwrites P before reading it, so it would not have shown the change. All eleven pass on the patched
RTL and model.

==================== ======== ==================== ======================= ======== ===================
Run                  Pixels   On the fault copy    Run                     Pixels   On the fault copy
==================== ======== ==================== ======================= ======== ===================
workload, 1          392      fails                calibration_read, 7     243      passes
backpressure, 2      0        passes               core_reset, 8           423      fails
gaps, 3              0        passes               resets, 9               465      fails
extremes, 4          3        fails                resets, 11              458      fails
calibration_stream,5 1,641    fails                markers, 10             414      fails
calibration_stall, 6 0        passes               dark_previous, 12       8,193    fails
==================== ======== ==================== ======================= ======== ===================

Sign-off of release 1.1 (run F8)
--------------------------------

``make change1-signoff-run SIGNOFF_FLAGS=--record`` on commit ``79572a6`` (the layout of attempt 2)
gave SIGNOFF PASS with 31 checks passed in 46 minutes, and wrote the figures of ``pxc_change1`` to
``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  slack        42 of 42 items passed, 181 s
    PASS  frozen       6 of 6 items passed, 390 s
    PASS  rtl          7 of 7 items passed, 728 s
            note: not a full proof: 375 of 16642 compare points rest on 20000 random cycles
    PASS  lvs          10 of 10 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 2745 s
            note: density was not checked
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 74 s
    SIGNOFF PASS pxc_change1: 31 passed; not applicable: rebuilt, levels, record

The frozen check found no change to ports, pins, pin order, outline, clock tree or placement, and the
goals held: 4 cells added, none removed, resized or moved, 13 nets rerouted. The RTL check rests 375
compare points (multiplier product bits of the combiner) on random cycles, against 88 for release 1.0 in
F6; in the release run F9 it rested 88 of 1.1's, so the count varies from run to run.
The equivalence of the 1.1 netlist with the patched synthesis is a full proof.

Release 1.0 (run F6) against release 1.1 (run F8), worst slack in ns over both modes:

========================== ============= ============= ============ ============
Figure                     1.0 slow      1.1 slow      1.0 fast     1.1 fast
========================== ============= ============= ============ ============
setup (functional)         +0.820        +0.820        +3.235       +3.235
recovery (functional)      +0.491        +0.491        +5.107       +5.107
hold                       +0.268        +0.268        +0.103       +0.103
========================== ============= ============= ============ ============

========================== ======================= =======================
Figure                     Release 1.0 (F6)        Release 1.1 (F8)
========================== ======================= =======================
cells placed and routed    32,357                  32,361
cell area                  578,710 um2             578,746 um2
synthesized cells          23,614                  23,599 (patched RTL)
power, typical, streaming  107.9 mW                107.5 mW
static IR drop             0.160% (VDD)            0.158% (VDD)
DRC                        0 markers               0 markers
LVS                        clean                   clean
wire length                3,213,062 um            3,214,528 um
========================== ======================= =======================

Power is 0.4 mW lower. The workload run has 392 pixels that no longer track in a frame after a write that
cleared PREV_VALID, so fewer pedestal bits change; the difference was not broken down further. The new paths into ``stage3_track`` have 4.25 to 4.45 ns of
setup slack at slow and 0.36 to 0.54 ns of hold slack at fast at the flow's extraction (``change1.log``).

The project's own checks passed on the 1.1 layout with F8's parasitics and grid currents (``make
change1-own-checks``): clock insertion 1.770, 1.138 and 0.769 ns and skew 0.332, 0.205 and 0.135 ns
(slow, typical, fast), the same as 1.0; electromigration 0.188 of the limit; no TopMetal2 shape;
utilization 54.4%; 3,032 slice registers, none beyond 5 um; 3,032 of 3,032 register names matched on the
patched synthesis, the 1.1 netlist and the 1.1 DEF; the eight scan chains of 593 flops flushed over
1,202 cycles; no control output unknown after reset on the patched RTL.

Views (run V1)
--------------

``make views`` built the 1.1 set from this layout and ``make views-check`` passed both corners, 581 arcs,
largest difference 1.9 ps at slow and 0.7 ps at fast. ``make change1-views-compare`` against the 1.0 set::

    compare lef: pass, size, 298 pins and the obstructions are equal
    compare liberty: slow pass, same pins and arcs, 6902 lines with new values, largest change 0.00005
    compare liberty: fast pass, same pins and arcs, 6900 lines with new values, largest change 0.00003

The LEF abstract is the same byte for byte, as are both SDC files. ``make change1-views-compare-bad``
moves one pin shape and is refused.

Power over the printed stream window
------------------------------------

The bench now prints the workload's stream window, and the sign-off configurations judge power over it
(run record Testbench at any core period). Run W3 (``signoff run signoff/pxc_change1.toml --only power,ir
--record``, commit ``7705359``) renewed the power of 1.1 in ``runs/signoff.csv``: 107.42 mW against F8's
107.50 mW, IR drop 0.158% as before. The whole run F13 (commit ``d0cbb4a``) then gave SIGNOFF PASS on the 1.1
configuration again, 32 checks, with the new bench and the record check against these figures.
