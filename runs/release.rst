Releases
========

Releases 1.4, 2.2, 3.1 and 4.1
------------------------------

Their record runs were each one part of ``make signoff`` with ``SIGNOFF_FLAGS=--record`` on a clean clone of
``777fde5``: F38 (1.4, ``make signoff-base``), F39 (2.2, ``signoff-power-recovered``), F40 (3.1,
``signoff-derivative``) and F41 (4.1, ``signoff-area-recovered``), each SIGNOFF PASS with 30 checks and its own
checks, proofs and views passing, and each rebuilding the DEF and GDS of ``signoff/released.sha256``, which the main
checkout had committed in ``426e148``. Their figures are committed in ``3e241d2``.

A clean clone of ``3e241d2`` then ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with an empty home folder
(run F42, 31 minutes), with the four releases in four makes side by side. ``make released-check`` found the four
layouts equal to their checksums::

    build/change4/final/pxc.def: OK
    build/grade133lp/final/pxc.def: OK
    build/x2/final/pxc.def: OK
    build/compact/final/pxc.def: OK

and the sign-off command gave, with the release bars and nothing open, on each configuration::

    signoff run signoff/pxc_change4.toml --release --out build/change4/signoff/pxc_change4 -j 8
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pxc_change4: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pxc133lp: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pxc_x2: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pxc_compact: 31 passed; not applicable: frozen, rebuilt, levels

The own checks, both proofs of each release, the views with their check and the comparison of 4.1's views with
1.4's passed in the same make (exit 0). Releases 1.0 to 1.3, 2.0, 2.1, 3.0 and 4.0 keep their release runs below,
and ``make signoff`` at ``49f66e9`` rebuilds and checks them.

Release 4.0
-----------

Release 4.0 is commit ``1054a82``, the function of release 1.3 at 120 MHz in the smaller outline. A clean clone
of it ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with an empty home folder (run F28, 60 minutes),
with the released layouts, releases 2.1 and 4.0 and the derivative in four makes side by side. ``make
released-check`` found the DEF and GDS of 1.0 to 1.3, 2.0, 2.1 and 3.0, rebuilt from the sources, equal to those
of their release runs, and those of 4.0 equal to those of its record run F27 (SHA-256 ``edc79ad1...`` and
``91c55034...``)::

    build/x2/final/pxc.gds: OK
    build/compact/final/pxc.def: OK
    build/compact/final/pxc.gds: OK

It ran the sign-off command with the release bars on ``signoff/pxc_compact.toml``::

    signoff run signoff/pxc_compact.toml --release --out build/compact/signoff/pxc_compact -j 8
    PASS  drc          3 of 3 items passed, 1328 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 111 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pxc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels

Nothing was open. The record check found every main figure within 2% of F27's (die area 2,826,748 um2 against
the goal of 2,830,000, setup +1.347 ns, hold +0.045 ns, power 101.87 mW). The kit's extra rules, left out at a
release of this size, were clean in F27 on the same layout. In the same make the own checks passed on the 4.0
layout with the figures of F27 (insertion 1.996, 1.258 and 0.854 ns, skew 0.565, 0.336 and 0.236 ns,
electromigration 0.217 of the limit, utilization 63.8%, slice placement and names, scan shift through the eight
chains and the 156 gates, four-state reset, clock slew, spare reach within 280 um), the synthesized and routed
netlists were proved equal to 1.3's RTL, and the views passed their check (1.4 ps at slow, 0.6 ps at fast) and
their comparison with 1.3's (1,006 arcs moved by more than 2%, 289 pin moves listed). Releases 2.0, 2.1 and 3.0
were signed off again in the same run (``SIGNOFF PASS pxc133``, ``SIGNOFF PASS pxc133lp`` and ``SIGNOFF PASS
pxc_x2``, 30 passed each), with their own checks, proofs and views. ``make released-check-bad`` on the same
clone then refused a changed 1.1, 1.3, 2.0, 2.1, 3.0 and 4.0 DEF.

Release 2.1
-----------

Release 2.1 is commit ``431dbd8``, the 133 MHz grade with its power recovered. A clean clone of it ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with an empty home folder (run F26, 58 minutes), with the
released layouts, release 2.1 and the derivative in three makes side by side. ``make released-check`` found the
DEF and GDS of 1.0 to 1.3, 2.0 and 3.0, rebuilt from the sources, equal to those of their release runs, and those
of 2.1 equal to those of its record run F25 (SHA-256 ``db8a144e...`` and ``347dd078...``)::

    build/grade133/final/pxc.gds: OK
    build/grade133lp/final/pxc.def: OK
    build/grade133lp/final/pxc.gds: OK
    build/x2/final/pxc.def: OK

It ran the sign-off command with the release bars on ``signoff/pxc133lp.toml``::

    signoff run signoff/pxc133lp.toml --release --out build/grade133lp/signoff/pxc133lp -j 8
    PASS  slack        42 of 42 items passed, 275 s
    PASS  bench        16 of 16 items passed, 280 s
    PASS  gatesim      24 of 24 items passed, 714 s
    PASS  power        4 of 4 items passed, 746 s
    PASS  lvs          10 of 10 items passed, 1027 s
    PASS  mutants      2 of 2 items passed, 1047 s
    PASS  drc          3 of 3 items passed, 1143 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 53 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pxc133lp: 30 passed; not applicable: lock, frozen, rebuilt, levels

Nothing was open. The record check found every main figure within 2% of F25's (power 113.01 mW against the goal
of 114.0, setup +0.468 ns, hold +0.073 ns). The kit's extra rules, left out at a release of this size, were clean
in F25 on the same layout. In the same make the own checks passed on the 2.1 layout with the figures of F25
(insertion 2.005, 1.268 and 0.850 ns, skew 0.547, 0.334 and 0.222 ns, electromigration 0.203 of the limit,
utilization 54.2%, slice placement and names, scan shift through the eight chains and the 156 new gates,
four-state reset, clock slew, spare reach 129.4 um), the synthesized and routed netlists were proved equal to
2.0's RTL, and the views passed their check and their comparison with 2.0's (989 arcs moved by more than 2%).
Releases 2.0 and 3.0 were signed off again in the same run (``SIGNOFF PASS pxc133`` and ``SIGNOFF PASS
pxc_x2``, 30 passed each, record 19 of 19), with their own checks, proofs and views. ``make
released-check-bad`` on the same clone then refused a changed 1.1, 1.3, 2.0, 2.1 and 3.0 DEF.

Release 3.0
-----------

Release 3.0 is commit ``9a75378``, the two-lane derivative ``pxc_x2``. A clean clone of it ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with an empty home folder (run F23, 65 minutes), the released
layouts and the derivative in two makes side by side. ``make released-check`` found the DEF and GDS of 1.0 to
1.3 and 2.0, rebuilt from the sources, equal to those of their release runs, and those of ``pxc_x2`` equal to
those of its record run F22 (SHA-256 ``06a72248...`` and ``570867da...``, the layout of F21)::

    build/final/pxc.def: OK
    ...
    build/grade133/final/pxc.gds: OK
    build/x2/final/pxc.def: OK
    build/x2/final/pxc.gds: OK

It ran the sign-off command with the release bars on ``signoff/pxc_x2.toml``::

    signoff run signoff/pxc_x2.toml --release --out build/x2/signoff/pxc_x2 -j 8
    PASS  bench        16 of 16 items passed, 115 s
    PASS  slack        42 of 42 items passed, 189 s
    PASS  gatesim      24 of 24 items passed, 960 s
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  lvs          10 of 10 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 1176 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 62 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pxc_x2: 30 passed; not applicable: lock, frozen, rebuilt, levels

Nothing was open. The record check found every main figure equal to F22's, the die area of 3,077,054 um2
included, which the goals check held to at most 3,077,100 um2. The mutant check caught 30 of 30 mutants and 20
of 20 in control logic, the bench's ``enable_pulses`` test included. The kit's extra rules, left out at a
release of this size, were clean in F22 on the same layout. In the same make the own checks passed on the
derivative's layout (clock tree at three corners with insertion 1.711, 1.105 and 0.757 ns and skew 0.423, 0.268
and 0.183 ns, SRAM clock lead 0.378 to 0.401 ns at slow, electromigration 0.175 of the limit, TopMetal2,
floorplan with utilization 54.6%, slice placement and names, scan shift through eight chains of 454 and 455
flops, four-state reset, clock slew), every register lay within 215 um of each spare type (worst 212.0 um for
``xnor2``, 201.8 um for the flop), the generalized RTL at four lanes was proved equal to 1.3's, the generalized
bench passed its 12 runs on 1.3's RTL, and the views were built, their timing models passed against the layout
(581 arcs, at most 1.8 ps at slow and 0.7 ps at fast), and they compared with those of 2.0 as in V5.

Release 2.0 was signed off again in the same run, with the release bars (``SIGNOFF PASS pxc133: 30 passed``,
record 19 of 19 against F17), its own checks (reach worst 129.7 um), both equivalence proofs, its views with
their check and their comparison with those of 1.3. Releases 1.0 to 1.3 were not signed off again: their
layouts equal those that their release runs signed off. After the run ``make released-check-bad`` on the same
clone refused a 1.1, a 1.3, a 2.0 and a 3.0 DEF with one line changed.

Release 2.0
-----------

Release 2.0 is commit ``f717f9a``. A clean clone of it ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
(run F18, 42 minutes). ``make released-check`` found the DEF and GDS of 1.0 to 1.3, rebuilt from the sources
with the flow scripts of the grade and their defaults, equal to those of their release runs::

    build/final/pxc.def: OK
    ...
    build/change3/final/pxc.def: OK
    build/change3/final/pxc.gds: OK

It laid out the grade from its sources with DEF and GDS equal to those of F17 (SHA-256 ``f4cd5a9f...`` and
``47866e49...``) and ran the sign-off command with the release bars on ``signoff/pxc133.toml``::

    signoff run signoff/pxc133.toml --release --out build/grade133/signoff/pxc133 -j 8
    PASS  bench        16 of 16 items passed, 88 s
    PASS  slack        42 of 42 items passed, 276 s
    PASS  gatesim      24 of 24 items passed, 516 s
    PASS  drc          3 of 3 items passed, 799 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 818 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 37 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pxc133: 30 passed; not applicable: lock, frozen, rebuilt, levels

Nothing was open, and the record check found every main figure within 2% of F17's. The lock check has
nothing to compare in a clone outside the project's workspace; it passed in F17 and passes in every landing's
checks. In the same run the own checks passed on the 2.0 layout (clock tree at three corners, electromigration,
TopMetal2, floorplan, slice placement and names, scan shift through the eight chains, four-state reset, spare
reach with a worst of 129.7 um), the routed netlist was proved equal to the grade's RTL and the grade's synthesis
to both RTL trees, the 2.0 views were built and their timing models passed against the layout, and they
compared with those of 1.3 as in V4. Releases 1.0 to 1.3 were not signed off again: their layouts equal those
that their release runs signed off.

Not run at the release: the DRC density rules, and the kit's extra DRC rules, which ran clean on the same GDS
in F17. The SRAMs are black boxes in LVS.

Release 1.3
-----------

Release 1.3 is commit ``c0f1abf``. A first clean clone of commit ``fed1eaf`` ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` (run F15): it rebuilt 1.0, 1.1 and 1.2 with the DEF and GDS of their release runs, and
then stopped at the synthesis of the 1.3 copy. The copy's make rule wrote the design file through ``$@``, and a
clean build reached that rule through one of the copy's RTL files first, so the design file was written over
``pxc_pkg.sv``. Commit ``c0f1abf`` names the design file in full. Change 1's make include has the same rule and
was left as released: ``make signoff`` and ``make change1-lock-bench`` reach it through the design file, but
``make change1-synth`` alone on a clean tree would meet the same fault.

A clean clone of ``c0f1abf`` then ran the same command (run F16, 55 minutes). ``make released-check`` found the
DEF and GDS of 1.0, 1.1 and 1.2 equal to those of their release runs::

    build/final/pxc.def: OK
    build/final/pxc.gds: OK
    build/change1/final/pxc.def: OK
    build/change1/final/pxc.gds: OK
    build/change2/final/pxc.def: OK
    build/change2/final/pxc.gds: OK

It made change 3 on the routed 1.2 database through the same four rounds as attempt 3, with DEF and GDS
equal to those of F14 (SHA-256 ``902d8e39...`` and ``cd091a62...``), and ran the sign-off command with the
release bars on the 1.3 configuration, the one configuration that this run signs off::

    signoff run signoff/pxc_change3.toml --release --out build/change3/signoff/pxc_change3 -j 8
    PASS  bench        16 of 16 items passed, 95 s
    PASS  frozen       8 of 8 items passed, 490 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  rtl          7 of 7 items passed, 852 s
    PASS  lvs          10 of 10 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 1208 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 56 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pxc_change3: 32 passed; not applicable: rebuilt, levels

Nothing was open, and the record check found every main figure of 1.3 within 2% of F14's. In the same run the
own checks passed on the 1.3 layout with the used spares (clock tree at three corners with the new sink,
electromigration, TopMetal2, floorplan with chain 7 at 594 flops, slice placement and names, scan shift
through the eight chains, four-state reset), the spare inventory gave the figures of run record Change 3
(442 registers lost a type within 300 um), the mask list passed with Metal1 to Metal5 and Via1 to Via4 alone
differing, the 1.3 views were built and their timing models passed against the layout (2.0 and 0.7 ps), and
they compared with those of 1.2 as in V3. Releases 1.0 to 1.2 were not signed off again in this run: their
layouts equal those that F7, F9 and F11 signed off.

Not run at the release: the DRC density rules, and the kit's extra DRC rules, which ran clean on the same
1.3 GDS in F14. The SRAMs are black boxes in LVS.
Release 1.2
-----------

Release 1.2 is commit ``d16b598``. A clean clone of it ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
(run F11, 28 minutes). It rebuilt release 1.0 from the sources and made change 1 on its routed database, and
``make released-check`` found their DEF and GDS equal byte for byte to those of the release run F9::

    build/final/pxc.def: OK
    build/final/pxc.gds: OK
    build/change1/final/pxc.def: OK
    build/change1/final/pxc.gds: OK

It then made change 2 on the routed 1.1 database, with DEF and GDS equal to those of F10 (SHA-256
``4652b6e5...`` and ``419894a6...``), and ran the sign-off command with the release bars on the 1.2
configuration, the one configuration that this run signs off::

    signoff run signoff/pxc_change2.toml --release --out build/change2/signoff/pxc_change2 -j 8
    PASS  bench        16 of 16 items passed, 134 s
    PASS  frozen       7 of 7 items passed, 281 s
            note: clock_tree: frozen.except allows 20 changes
    PASS  rtl          7 of 7 items passed, 653 s
            note: not a full proof: 88 of 16642 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 782 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 801 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pxc_change2: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open. The record check found every main figure of 1.2 within 2% of F10's. In the same run the
own checks passed on the 1.2 layout (clock tree at three corners, electromigration, TopMetal2, floorplan with
utilization counted with the spares, slice placement, slice register names, scan shift through the eight
chains, four-state reset, and the reach of every spare type), the 1.2 views were built and their timing models
passed against the layout, and the 1.2 views compared with those of 1.1 as in V2 (same LEF, SDC and slice
files; Liberty moved by at most 15.4 ps). Releases 1.0 and 1.1 were not signed off again in this run: their
layouts equal those that F7 and F9 signed off.

Not run at the release: the DRC density rules, and the kit's extra DRC rules, which ran clean on the same
1.2 GDS in F10. The SRAMs are black boxes in LVS.

Release 1.1
-----------

Release 1.1 is commit ``a4b68d6``. A clean clone of it ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
(run F9, 45 minutes). It rebuilt release 1.0 from the sources, with DEF and GDS equal byte for byte to those of
F6 and F7 (SHA-256 ``85456007...`` and ``54b1286c...``), made change 1 on the routed 1.0 database, with DEF and
GDS equal to those of F8 (``2f4dc98d...`` and ``8706debd...``), and ran the sign-off command with the release
bars on both configurations::

    signoff run signoff/pxc.toml --release --out build/signoff/pxc -j 8
    SIGNOFF PASS pxc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/pxc_change1.toml --release --out build/change1/signoff/pxc_change1 -j 8
    PASS  bench        16 of 16 items passed, 95 s
    PASS  frozen       6 of 6 items passed, 379 s
    PASS  rtl          7 of 7 items passed, 723 s
            note: not a full proof: 88 of 16642 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1060 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 36 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pxc_change1: 32 passed; not applicable: rebuilt, levels

Nothing was open on either. The record check found every main figure of 1.1 within 2% of F8's. In the same
run the own checks passed on both layouts (clock tree at three corners, electromigration, TopMetal2,
floorplan, slice placement, slice register names, scan shift through the eight chains, four-state reset),
the views of both releases were built and their timing models passed against their layouts (largest
difference 1.9 ps at slow and 0.7 ps at fast), the slice script matched all 3,032 registers on each final
database, and the 1.1 views compared with those of 1.0 as in V1 (same LEF, Liberty within 0.05 ps).

Not run at the release: the DRC density rules, and the kit's extra DRC rules, which ran clean on the same
1.1 GDS in F8. The SRAMs are black boxes in LVS.

Release 1.0
-----------

Release 1.0 is commit ``0e0d518``. A clean clone of it ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
(run F7, 27 minutes): synthesis to GDS, the sign-off command with the release bars, the project's own checks,
the hand-off views and the timing-model check. The DEF and GDS equal those of F5 and F6 byte for byte.

The release bars allow nothing open, so ``signoff/pending`` had to be empty and every check pass. At a release
of over 10,000 cells the command leaves the kit's extra DRC rules out, so the main deck ran alone here. The
extra rules ran in F6 on the same GDS and found nothing.

Excerpt of the sign-off run::

    signoff run signoff/pxc.toml --release --out build/signoff/pxc -j 8
    PASS  bench        15 of 15 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  slack        42 of 42 items passed, 199 s
    PASS  gatesim      22 of 22 items passed, 549 s
    PASS  power        4 of 4 items passed, 605 s
    PASS  mutants      2 of 2 items passed, 670 s
    PASS  rtl          7 of 7 items passed, 672 s
    PASS  ir           2 of 2 items passed, 757 s
    PASS  lvs          10 of 10 items passed, 944 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 956 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_lane_cycle=1 bench_latency_max_cycles=11 synth_cells=23614 die_area_um2=3.3502e+06
      core_area_um2=3.269e+06 cell_area_um2=5.7871e+05 wire_length_um=3.2131e+06 power_mw=107.91 period_ns=8.333
      setup_slack_ns=0.49104 hold_slack_ns=0.10319 ...
    SIGNOFF PASS pxc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every main figure within 2% of ``runs/signoff.csv`` from F6. The own checks on the same
layout passed with F6's figures (clock tree at all three corners, electromigration, TopMetal2, floorplan,
slice placement, slice register names on the final netlist and DEF, scan shift and four-state reset), and the
timing-model check passed both corners (largest difference 1.9 ps at slow, 0.7 ps at fast).

Not run at the release: the DRC density rules and the kit's extra DRC rules (see F6 for the latter). The SRAMs
are black boxes in LVS.
