Full sign-off of the routed block
=================================

F1 and F2 ran the whole sign-off command (``signoff run signoff/pxc.toml -j 8``) on the final files of R2. The
DRC deck with its extra rules takes about 45 minutes of the hour that a run takes.

F1 failed to read the final netlist. The flow had named each SRAM clock buffer and its output net alike
(``sram_clock_0_0``), which Verilog does not allow::

    ERROR rtl   error run: yosys exited with 1: .../layout/final.v:138992: ERROR: Cannot add cell
                `\sram_clock_0_0' because a signal with the same name was already created

so rtl, structure, equiv, crossings, power and ir could not run, and the parasitics check found four of those
eight nets without parasitics. The layout checks that read the DEF and the GDS passed: placement, routing,
antenna, grid, macros, DRC and LVS. The buffers are now named ``sram_clock_L_B_buffer``, and F2 is the same
layout with that name alone changed (every stage's figures repeat exactly).

F2 passed 28 checks and failed two::

    PASS  drc          3 of 3 items passed, 2742 s
    PASS  lvs          10 of 10 items passed, 911 s
    PASS  ir           2 of 2 items passed: drop/VDD 0.119 % (at most 3), drop/VSS 0.117 %
    FAIL  gatesim      0 of 20 items passed
            fail synth/test=workload,seed=1: fails from ones: ... result beat 1 differs from the model
            fail final/test=workload,seed=1: fails from seed3, ones: ... result beat 1 differs from the model
    ERROR record       runs/signoff.csv has no row for pxc: run once with --record, and commit it

==================== ============ ==================================================================
Check                Result       Figures
==================== ============ ==================================================================
slack                pass         setup +0.820 ns (slow), recovery +0.491 ns, hold +0.103 ns (fast)
clocks               pass         mean arrival 1.494 ns (slow), skew 0.235 ns, pin slew 75 ps
electrical           pass         worst SRAM input slew 0.506 ns against 0.595 ns
placement, routing   pass         0 router violations, 0 opens, 0 shorts, nothing above Metal5
antenna, grid        pass         --
power, ir            pass         41.4 mW (typical, workload), drop 0.12 % on each rail
drc, lvs             pass         density not checked, the SRAMs as black boxes
equiv, rtl           pass         88 of 16,642 points rest on random cycles (multiplier bits)
gatesim              fail         every test, from the all-ones start state, on both netlists
record               error        no row in runs/signoff.csv
==================== ============ ==================================================================

The gate simulation fails on the synthesized netlist as on the final one, from the all-ones start state, and
on the final netlist also from the third random start state. The first result beat comes out saturated::

    expected sof 1 sol 1 | wrap 0 sat 0 energy 1097450 | wrap 0 sat 0 energy 1097870 | ...
    got      sof 1 sol 1 | wrap 1 sat 1 energy 4194303 | wrap 1 sat 1 energy 4194303 | ...

The netlists are proved equal to the RTL from matching start states (equiv, rtl), so the layout was not the
cause. The RTL bench from the all-ones start (``+verilator+rand+reset+1``) failed the same way, and a four-state
run with the block alone started at ones showed why: until the reset synchronizer acts, the block shows its
power-up state, ``res_valid`` high with all-ones data, and the bench's sink raised ``res_ready`` at 8.3 ns and
took that beat at the edge of 12.5 ns as the first result. The lane computed the real first result correctly
(1,097,450). The bench now holds ``res_ready`` low and judges nothing until the first reset has acted (commit
``104a8df``). With that, ``signoff run --only design,bench,gatesim,mutants,coverage`` passed gatesim 22 of 22
and left no surviving mutant::

    PASS  bench        15 of 15 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 30 s
    PASS  gatesim      22 of 22 items passed, 101 s
    PASS  mutants      2 of 2 items passed, 138 s

Density rules were not run, and the SRAMs' insides were not checked.

F3 was the whole run with ``--record`` on commit ``7564b34`` (``signoff run signoff/pxc.toml --record --out
build/signoff/pxc -j 8``, 46 minutes), with the bench that takes no result before the reset has acted::

    PASS  gatesim      22 of 22 items passed, 542 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS pxc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its setup slack is +0.491 ns (a recovery path at slow; the worst setup path has +0.820 ns), hold +0.268 ns at slow
and +0.103 ns at fast, clock skew 0.235 ns by the command's measure, IR drop 0.121%, power 43.8 mW on the
workload. The project's own checks passed on the same layout and parasitics (``make own-checks``): insertion
1.770 ns and skew 0.332 ns at slow over all 4,668 sinks with the eight SRAM clock pins, electromigration at 0.167
of the worst limit, no shape on TopMetal2, utilization 54.4%, every slice register within 5 um, eight scan chains
of 593 flops, and no unknown control output after reset. A clean clone of ``7564b34`` ran ``make signoff`` from
synthesis to GDS in 53 minutes and gave the same figures; its record check had no ``runs/signoff.csv`` to compare
against, since that file comes from F3.

F4 reran lock, design, bench, coverage, mutants and gatesim with ``--record`` after the bench's core-reset case
was changed to land behind a stopped sink (commit ``c5c4374``). All passed: coverage 100% of lines and 99.1% of
branches, mutants 30 of 30 and 20 of 20, gatesim 22 of 22.

F5 was the whole run on commit ``00aa03b`` (``signoff run signoff/pxc.toml --out build/signoff-g1 -j 7``,
43 minutes), after the locked limits gained the outline goal and the planned-cells row left the pending list.
The layout is that of F3, rebuilt from the same files with equal DEF and GDS checksums::

    PASS  goals        3 of 3 items passed: die_area_um2 3.3502e+06 (at most 3.3502e+06),
                       bench_pixels_per_lane_cycle 1 (at least 1), bench_latency_max_cycles 11 (at most 14)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pxc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal F3's. The worst paths of this layout are in ``runs/worst_paths.rst``.

F5 judged power over the whole workload run, 43.8 mW at typical, of which less than half is streaming: the
bench first loads all 4,096 state words and calibrates through the register port, and the four frames stream
from 31.93 to 66.06 us of the 66.74 us run. A power and IR run over 32.0 to 66.0 us alone (W1, ``--only
power,ir`` with that window) gave 107.9 mW, 60.2 mW of it in the SRAMs, and a drop of 0.160%. Sign-off now
judges power and IR over that window (``[power]`` in ``signoff/pxc.toml``), so that the drop is taken at the
current that the chip will draw while frames run. The workload run fails if its frames stop covering that
window (commit ``1f58546``, seen failing with a window that starts at 31 us; with the committed window
``signoff run --only lock,design,bench,coverage,mutants`` passed with the figures of F6). With the chip's straps every 400 um (I1) and 800 um (I2)
in place of 200 um, the same power dropped 0.184% and 0.438% on the worse rail::

    W1  PASS  ir  drop/VDD 0.15992 %, drop/VSS 0.15325 %  (175 and 186 feed points)
    I1  PASS  ir  drop/VDD 0.17783 %, drop/VSS 0.18417 %  (100 and 79)
    I2  PASS  ir  drop/VDD 0.31967 %, drop/VSS 0.43775 %  (50 and 54)

What limits the block
---------------------

The worst setup path at slow in ``func`` (+0.820 ns) is the gain multiply of lane 2, from ``stage7_gain`` to
``stage8_product_high``: 29 cells of the multiplier's partial products and carry chain, 6.85 ns from clock
to data. It would move with a deeper split of the product over the two multiply stages, or with synthesis
mapping for delay, which gave +0.957 ns against +0.273 ns after placement (runs P8 and P7). The next paths
start at ``pix_valid``, which arrives 3.3 ns into the cycle and enables the input port's count registers
(+0.862 ns). Registering the accept one stage earlier would move them, at a cycle of latency.

The worst recovery path (+0.491 ns) carries the synchronized core reset from ``u_core_reset_sync.second`` to
the line buffer of lane 3, through the scan-mode bypass multiplexer and a chain of 37 buffers that design
repair added for slew, 6.8 ns from clock to pin. A reset tree built like the clock tree, or a second
synchronizer stage in each band, would shorten it.

Hold at fast is worst at the SRAM data inputs of lanes 2 and 3 (+0.103 ns in both modes, since the macros are
clocked in shift too). The macro's input hold at fast is met by the clock lead of 0.075 to 0.094 ns and delay
cells, and a larger hold margin in repair would add cells there. Scan inputs have at least +0.122 ns.

The SRAM read paths have +1.12 to +1.15 ns in every row. The macro's own clock to output of 6.4 to 6.7 ns at
slow takes most of the period, and the 0.2 ns lead of the macro clock is what gives these paths their
margin.

F6 closed the block under the final locked limits. A clean clone of commit ``be055ae`` ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in 48 minutes: synthesis to GDS, the whole sign-off run with ``--record``,
the project's own checks, the hand-off views and their timing-model check. The DEF and GDS equal F5's byte for
byte, so every timing and layout figure repeats, and power and IR now come from the streaming frames::

    PASS  slack        42 of 42 items passed: setup +0.820 ns, recovery +0.491 ns, hold +0.268 ns (slow),
                       +0.103 ns (fast)
    PASS  drc          3 of 3 items passed, 2381 s
    PASS  power        107.9 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    PASS  ir           drop/VDD 0.15992 %, drop/VSS 0.15325 % (at most 3)
    PASS  goals        3 of 3 items passed: die_area_um2 3.3502e+06 (at most 3.3502e+06)
    SIGNOFF PASS pxc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a ``--record`` run, which writes ``runs/signoff.csv`` (only the power
figure changed, from 43.8 to 107.9 mW). The own checks passed on the same layout and parasitics: insertion
1.770 ns and skew 0.332 ns at slow, SRAM clock lead 0.195 to 0.239 ns, electromigration at 0.188 of the worst
limit (up from 0.167 with the streaming current), nothing on TopMetal2, utilization 54.4%, every slice register
on its site and every listed name matched on the synthesized and final netlists, eight scan chains flushed and
no unknown control output after reset. The timing-model check passed all 581 arcs at both corners (largest
difference 1.9 ps at slow and 0.7 ps at fast). ``runs/worst_paths.rst`` is F6's excerpt.

Release 1.1
-----------

The whole sign-off of release 1.1 (F8, on the configuration of change 1) and the release run of both
releases (F9) are in the run records Change 1 and Releases. F8 gave the same slack as F6 at every corner and
mode, to the picosecond, since the four new paths have over 4 ns of setup slack at slow and about 0.35 ns of
hold slack at fast.

Release 1.2
-----------

The whole sign-off of release 1.2 (F10, on the configuration of change 2) is in the run record Change 2, and
its release run in the record Releases. F10 gave the same worst setup and hold as F8 to the picosecond, and a
recovery slack 0.3 ps lower (+0.4908 against +0.4910 ns). The power and IR figures of 1.0 and 1.1 were renewed
over the workload's printed stream window in runs W2 and W3 (run record Testbench at any core period).

With that bench, whole runs of both earlier configurations passed again on their unchanged layouts, each
with the kit's extra DRC rules and the record check against the renewed figures (commit ``d0cbb4a``, about
39 minutes each, side by side at ``-j 6``)::

    signoff run signoff/pxc.toml --out build/signoff/pxc-f12 -j 6
    SIGNOFF PASS pxc: 30 passed; not applicable: frozen, rebuilt, levels, faults        (F12)
    signoff run signoff/pxc_change1.toml --out build/change1/signoff/pxc_change1-f13 -j 6
    SIGNOFF PASS pxc_change1: 32 passed; not applicable: rebuilt, levels                (F13)
