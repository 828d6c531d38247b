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
