Change 3 own checks: used spares, spare inventory and mask list
===============================================================

Release 1.3 makes PEDESTAL_HOLD from spare cells of the routed 1.2 layout, in metal and vias alone. The
spare flop ``spare_control_flop_0`` becomes a register on a ``clk_core`` leaf and joins a scan chain, and
gates of the ``control``, ``inputnorth`` and pedestal clusters carry the rest of the logic. The plan step of
the change lists the spares that it uses in ``build/change3/plan/used_spares.txt``: comment lines starting
with ``#``, then one line per spare with its instance, cell, cluster and function, for example
``spare_control_flop_0 sg13g2_sdfrbp_1 control PEDESTAL_HOLD register``. Before this change the own checks
told spares from the rest by name alone (floorplan document, section Spare cells), so a used spare flop
would have failed the clock tree and chain checks and the reach would have counted used spares as free.

What each check reads
---------------------

``USED_SPARES`` names the list. It is empty for releases 1.0 to 1.2, and a list that cannot be read, holds a
line that does not parse, names a spare twice, names a spare of another cluster or another cell than the
layout's, or lists nothing makes every check below fail.

======================== ================================== ============================================================
Check                    Reads, besides the used list       With used spares
======================== ================================== ============================================================
clock tree               DEF, sign-off SPEF of each corner  a used spare flop is a sink and must be on ``clk_core``, and
                                                            an unused spare flop with a clock fails by name
floorplan check          DEF, stitching log                 a used flop must be in a chain and unused spare flops in
                                                            none, and each chain must have its stitched length plus the
                                                            used flops found in it
scan shift               netlist, stitching log             the chains are traced in the netlist from ``scan_in`` to
                                                            ``scan_out`` and held to the same lengths, and the
                                                            simulation shifts through all eight
reach, spare inventory   DEF, cell LEF                      used spares leave the supply and the used flop counts as a
                                                            register
======================== ================================== ============================================================

The scripts are ``checks/clock_tree.tcl``, ``checks/floorplan_check.py``, ``checks/scan_chains.py`` with
``tests/scan/scan_shift_tb.sv``, and ``eco/change2/reach.py``. The mask list (``eco/change3/masks.py``) does
not read the used list.

The chain lengths are never typed in. Stitching prints them in ``build/place/place.log`` (eight chains of
593), and a chain of 1.3 must have that length plus the used flops that the trace finds in it, so the chain
holding ``spare_control_flop_0`` must have 594 and the other seven 593. The tracer and the floorplan check
share ``checks/scan_chains.py``, which reads a DEF or a Verilog netlist. The scan shift simulation used to
take its lengths from the stitching log alone.

The spare inventory (``make change3-inventory``) is a figure of the release, not a check. It measures, for
every register and every type of the mix, the nearest unused spare, and prints and writes to
``build/change3/inventory.txt`` three tables: the reach of the unused spares by type, the unused spares of
each cluster by type, and the registers that lost a type within 300 um against the supply of 1.2 (the same
measurement without the used list), grouped by register name. The file then lists each register and type.
It fails only when it cannot run.

The mask list (``make change3-masks``) compares ``build/change2/final/pxc.gds`` with
``build/change3/final/pxc.gds`` on every layer and datatype that either holds and writes the layers that
differ, with the polygons and area of their XOR and the texts that differ, to ``build/change3/masks.txt``.
Metal1 to Metal5 and Via1 to Via4 with their drawn, pin and label datatypes, as numbered in the layer map
that the flow's GDS merge reads, may differ; any other layer fails it. The comparison is exact on the
flattened layout, but it is worked out in the hierarchy: each cell has a SHA-256 digest of its own shapes
and of the placements and digests of the cells below it, layer by layer. Where the top cells' digests are
equal the layer is equal. Otherwise the shapes and placements that the two top cells do not share are
flattened and XORed, and whatever the shared part covers is taken off.

Runs
----

No 1.3 layout exists yet. The checks were run on the 1.2 layout and on a stand-in for 1.3 made by
``make change3-sample`` (``tests/spares/stitch_sample.py``). It copies the 1.2 DEF, netlist and sign-off
SPEF of each corner and joins ``spare_control_flop_0`` in connectivity alone, with no wires, as the plan
describes: CLK to the nearest ``clk_core`` leaf (``clknet_leaf_48_clk_core``, with a 20 ohm, 0.2 fF stub added to
its SPEF net), RESET_B to the nearest register file reset buffer net, SCE to the nearest scan enable net with 7
or fewer loads, SCD from the Q of ``u_regs.command_address[1]`` and that flop's next neighbour's SCD from the
spare's Q. ``tests/cases/used_spares/sample.txt`` is a made-up list of 14 spares in the plan's format,
not the plan. The stand-in is selected with ``CHANGE3=build/change3-sample`` on the make command line, with
``eco/change3/checks3.mk`` read after the Makefile. All figures below are from commit ``61c420b`` or the
commit named.

On the stand-in with the sample list (``make clock-tree utilization scan-shift slice`` with the variables of
``CHANGE3_OWN_CHECKS``)::

    clock tree: 19 spare flops with their clocks tied, left out
    clock tree: used spare flops counted as sinks: spare_control_flop_0
    clock tree: slow_1p08V_125C clk_core sinks 4669 (8 macro clock pins) insertion 1.770 ns skew 0.331 ns
    floorplan check: scan chains of [593, 593, 593, 593, 593, 593, 593, 594] flops, 4745 scan flops in all, 1 of them used spares, and 19 spare flops out of the chains
    floorplan check: chain lengths as stitched (593, 593, 593, 593, 593, 593, 593, 593), with the used spare flops added
    scan chains: used spare flop spare_control_flop_0 in chain 7 at place 470
    scan shift: chain 7 length 594, 611 bits checked, 0 wrong, 0 known before filling
    scan shift: pass, 8 chains over 1204 cycles of 50.0 ns

All three clock corners passed with 4,669 sinks, one more than 1.2. The electromigration, TopMetal2,
slice-name and four-state reset checks do not read the list and were not run on the stand-in, which has no
GDS, grid currents, 1.3 synthesis or patched RTL.

How each was seen failing
-------------------------

=============================== ========================================== ==================================================================
Target                          Bad input                                  Message
=============================== ========================================== ==================================================================
``change3-chains-bad``          1.2 layout, sample list (flop unstitched)  ``floorplan check: FAIL used spare flop spare_control_flop_0 is in
                                                                           no chain``
\                               stand-in netlist, list without the flop    ``scan chains: FAIL spare flop spare_control_flop_0 in chain 7 is
                                                                           not in the used list`` and ``chain 7 has 594 flops, stitched 593``
\                               stand-in DEF, list without the flop        ``floorplan check: FAIL spare flops in a chain:
                                                                           ['spare_control_flop_0']``
\                               stand-in netlist, the flop's SCE tied low  ``scan shift: chain 7 length 594, 611 bits checked, 292 wrong``
``change3-clock-bad``           1.2 layout, sample list                    ``clock tree: FAIL used spare flop spare_control_flop_0 is not
                                                                           clocked by clk_core``
\                               stand-in, list without the flop            ``clock tree: FAIL spare flop spare_control_flop_0 has a clock and
                                                                           is not in the used list``
``change3-masks-bad``           1.2 GDS against itself                     passes, ``masks: 0 of 33 layers differ``
\                               1.2 GDS with one Activ shape moved 0.5 um  ``masks: FAIL base layers differ: 1/0 Activ drawing`` (2 polygons,
                                                                           0.843 um2)
``own-checks-bad``              a place netlist flop with SCE tied low     ``scan shift: FAIL 1 of 8 chains``
=============================== ========================================== ==================================================================

Each target also checks that the refusal names its reason. The bad inputs of the 1.3 layout are made from
``build/change3/final`` and ``build/change3/plan/used_spares.txt``, so those rows first ran on the stand-in,
and again on the 1.3 layout (below).
``change3-masks-bad`` copies the 1.3 GDS once it exists and the 1.2 GDS until then. In ``own-checks-bad`` the
chain one flop short in the stitching log is now refused by the traced lengths (``scan chains: FAIL chain 3
has 593 flops, stitched 592``) before the simulation starts, so the flop with its scan enable tied low was
added to keep the simulation's own refusal in view.

Two other runs of the mask list, at commit ``7b9bcad``: a Metal2 shape moved 0.5 um passed, listing
``10/0 Metal2 drawing`` (2 polygons), and release 1.1 against 1.2, where change 2 placed the spares, failed
on Activ, GatPoly, Cont, pSD and NWell and listed Metal1 to Metal5, Via1 to Via4 and the Metal1 labels
besides.

Mask list time
~~~~~~~~~~~~~~

The script runs in one thread. Times at commit ``7b9bcad`` on this machine, while other jobs kept its load
average between 4 and 11:

================================== ========== ==============
Comparison                         Time       Peak memory
================================== ========== ==============
1.2 against itself                 39 s       0.75 GB
1.2 against one Activ shape moved  58 s       0.81 GB
1.1 against 1.2 (16 layers differ) 99 s       0.98 GB
================================== ========== ==============

Spare inventory on the stand-in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the sample list of 14 spares the inventory left 444 registers without some type within 300 um. The
control cluster's flop, MUX2, A21OI and both BUF2 are gone, so the register port and register file lose
those types, and the pedestal clusters of lanes 1 and 3 lose their inverters and NAND2. These figures show
that the measurement runs. They are not those of 1.3, whose list the plan step will write.

Release 1.2 unchanged
---------------------

``make change2-own-checks``, ``change2-reach``, ``change2-reach-bad``, ``change2-chains-bad``,
``change2-clock-bad`` and ``own-checks-bad`` were run on copies of the 1.2 layouts at the start commit
``585891f`` and again at ``f0a3bb4``. Every figure and verdict is the same. The later run has three more
lines (the floorplan check's ``chain lengths as stitched (593, ...)`` and the tracer's lengths and pass),
and ``own-checks-bad`` refuses the short chain with the tracer's message and refuses the new bad input as well.

On the 1.3 layout
-----------------

On the layout of change 3 (attempt 3, DEF ``902d8e39...``) with the list that its plan wrote, at commit
``4edc55d``, ``make change3-own-checks`` passed every check, reading the sign-off parasitics and grid
currents of run F14::

    clock tree: used spare flops counted as sinks: spare_control_flop_0
    clock tree: slow_1p08V_125C clk_core sinks 4669 (8 macro clock pins) insertion 1.771 ns skew 0.331 ns
    clock tree: typ_1p20V_25C clk_core sinks 4669 (8 macro clock pins) insertion 1.138 ns skew 0.205 ns
    clock tree: fast_1p32V_m40C clk_core sinks 4669 (8 macro clock pins) insertion 0.769 ns skew 0.135 ns
    electromigration: 421011 segments, 0 unmatched, worst ratio 0.188
    floorplan check: utilization 54.6% of a 3268974 um2 core
    floorplan check: scan chains of [593, 593, 593, 593, 593, 593, 593, 594] flops, 4745 scan flops in all, 1 of them used spares, and 19 spare flops out of the chains
    scan shift: chain 7 length 594, 611 bits checked, 0 wrong, 0 known before filling
    scan shift: pass, 8 chains over 1204 cycles of 50.0 ns
    reset x: 3333 samples over 400 core cycles, 0 unknown, 0 not zero while idle

TopMetal2, slice placement and slice names (3,032 of 3,032 registers matched in the 1.3 synthesis, netlist
and DEF) passed as well. ``make change3-chains-bad`` refused all four bad inputs on the 1.3 files, among them
the shift with the flop's scan enable tied low (``chain 7 length 594, 611 bits checked, 368 wrong``), and
``make change3-clock-bad`` both of its. ``make change3-masks-bad`` ran on the 1.3 GDS: against itself 0 of 33
layers differed (36 s), and with one Activ shape moved it failed on ``1/0 Activ drawing``.

The mask list of 1.2 against 1.3 (``make change3-masks``, 73 s) passed with nine layers differing, all of
them allowed: Metal1 to Metal5 and Via1 to Via4, drawn datatype, no text. The spare inventory is in the run
record Change 3.
