Release notes
=============

Releases 1.4, 2.2, 3.1 and 4.1
------------------------------

Releases 1.4, 2.2, 3.1 and 4.1 are 1.3, 2.1, 3.0 and 4.0 with change 4, each laid out anew in its predecessor's
outline with its pin places, supply stripes, register map, function, latency and throughput. Each replaces its
predecessor. Up to those releases every core register took the synchronized core reset as an asynchronous
clear, which reached the SRAM inputs, the memory gate enables and the stream outputs late in the cycle after the
reset took effect, on paths that no check timed (run record Core reset clear). A ``CAL_CMD`` write that the reset
cancelled could then still be made at the next edge, or made with a mixed word, and the link or the sink could
see ``pix_ready`` or ``res_valid`` high in that cycle. With change 4 the registers behind those pins clear at the
next edge, the synchronizer's output stage cancels the bank requests and holds the stream outputs low in the
cycle between (specification, section Clocks and resets), and the own check reset clear times what is left. The
behaviour at the ports is that of the interface document, unchanged. Their figures are those of the record runs
F38 to F41, and they are signed off.

How they were made
~~~~~~~~~~~~~~~~~~

``eco/change4/rtl.patch`` applies to change 3's copy of the sources, and the two-lane patch is made again on top
of it. 1.4 is the flow on that copy with the grade's settings at 8.333 ns in 1.3's outline and pin places
(``eco/change4/``), 2.2 and 4.1 are the flows of 2.1 and 4.0 on the grade's copy with change 4, and 3.1 that of
3.0 on the generalized copy. Each spare table is made again from the release's own global placement, with
further clusters for the registers that an earlier final layout of the release put beyond the planning radius,
1.4's for a reach of 250 um (floorplan document, section Spare cells of the releases of change 4). In 2.2 the
held command keeps its enable multiplexers, and 2.2 and 4.1 build their scan enable trees again after the clock
tree; the buffer in front of a lane's memory gate keeps the tree builder's size. The routes of each keep more
tracks where the result outputs' gates stand and where the west column is crowded. The Liberty views time every
gate input on its own, as sign-off does. Every mask is new.

Figures
~~~~~~~

============================================ =============== =============== =============== ===============
Figure (sign-off and own checks)             1.4 (F38)       2.2 (F39)       3.1 (F40)       4.1 (F41)
============================================ =============== =============== =============== ===============
setup at slow (ns)                           +0.413          +0.415          +0.953          +0.828
recovery at slow (ns)                        +2.603          +2.806          +0.955          +2.259
hold at slow / fast (ns)                     +0.197 / +0.046 +0.249 / +0.079 +0.306 / +0.088 +0.205 / +0.071
reset clear step, worst at slow (ns)         +1.096          +1.538          +0.980          +0.825
power (mW)                                   109.79          113.84          54.30           101.94
IR drop                                      0.182%          0.195%          0.142%          0.149%
insertion / skew at slow (ns)                1.822 / 0.482   2.006 / 0.562   1.788 / 0.475   2.039 / 0.580
spare reach (um)                             241.9 of 250    132.0 of 135    208.1 of 215    261.1 of 280
timing models, largest difference (ps)       2.3             2.6             2.5             2.2
synthesized / placed cells                   23,497 / 31,872 22,092 / 31,821 17,112 / 24,372 21,296 / 29,276
============================================ =============== =============== =============== ===============

Each run gave SIGNOFF PASS with 30 checks and wrote its record (``--record``) on a clean clone of ``777fde5``, in
the four parts of ``make signoff``, and each rebuilt the layout of ``signoff/released.sha256``. The whole ``make
signoff`` with ``--release`` on a clean clone of ``3e241d2`` (run F42) gave SIGNOFF PASS with 31 checks on each.
Against their predecessors (1.3 F14, 2.1 F25, 3.0 F22, 4.0 F27), setup moved by -0.14, -0.05, +0.01 and -0.52 ns
and power by +2.4, +0.8, +0.8 and +0.1 mW. Both proofs passed on each.

Known limits
~~~~~~~~~~~~

- Skew of 4.1 with the SRAM clock pins is 0.580 ns at slow against the limit of 0.6.
- The worst setup paths of 1.4 and 2.2 (+0.413 and +0.415 ns) keep less slack than their spare reach assumes for a
  fix (0.89 and 0.67 ns), so a fix on them needs its own timing check.
- The views time every gate input on its own; where the branches of one input port meet at a gate, the hold of
  that input can be up to 39 ps higher (integration notes, section Releases 1.4, 2.2, 3.1 and 4.1).
- The step reset clear leaves out the data pins of registers without a reset, and in ``scan_mode`` the registers
  that clear at a clock edge follow the synchronizer and the clock, not the pin.
- Scan patterns, the timing models and every mask are new.

Release 4.0
-----------

Release 4.0 is the function of release 1.3 at 120 MHz laid out anew in a die of 2124.48 x 1330.56 um
(2,826,748 um2, 65% of 1.3's measured content in the core) against 1.3's 2314.08 x 1447.74 um, for chips that
cannot give the block 3.35 mm2 (architecture plan, section Area recovery of the 120 MHz part). Its ports, pin
names and layers, supply nets and SDC are 1.3's, but its outline and pin places are new, so it is not a drop-in
for 1.3 (integration notes, section Release 4.0). It meets every target of 1.3 and the die area goal of at most
2,830,000 um2. Releases 1.0 to 1.3, 2.0, 2.1 and 3.0 stay buildable and released as they were
(``make released-check``). Release 4.0 is commit ``1054a82``, signed off by the release run F28.

The function, registers, latency (11 cycles) and throughput are 1.3's: the RTL is 1.3's in the copy that 2.0
builds from, with that copy's design file at 8.333 ns, and the synthesized and routed netlists are proved equal
to 1.3's RTL.

How it was made
~~~~~~~~~~~~~~~

The release has its own make (``make compact-final``), settings (``compact/settings.tcl``, read after those of
2.0 and 2.1), pin list, spare table and sign-off configuration (``signoff/pxc_compact.toml``). The core is fixed
at 4,384 sites by 346 rows from the first run. The pin halos of the macros are 20 um, so each band keeps 58 rows
and each lane 1.3's slice layout in its 29. Synthesis adds the 156 clock gates of 2.1, the pins are placed anew
with the pixel stream at the south-west corner, setup is repaired at placement, the spares are planned for a
reach of 280 um that 4.0's own slack supports (25 clusters), and global routing leaves Metal2 0.4 of its tracks
(floorplan document, section Area recovery; run record Area recovery of the 120 MHz part). Every new step of
the flow is a setting whose default leaves the other releases as they were.

.. image:: pxc_compact_layout.png
   :alt: release 4.0: the routed block in its smaller outline

The picture is made by ``flow/final_picture.tcl`` (``make compact-final``) from the 4.0 DEF of run F27, which
the release run F28 rebuilt byte for byte.

Figures
~~~~~~~

The whole sign-off run of 4.0 (``--record``, run F27 on commit ``1b29546`` with the layout of run R17, 45 minutes)
gave SIGNOFF PASS with 30 checks: die area 2,826,748 um2 against the goal of 2,830,000, setup +1.347 ns at slow
(``pix_valid`` into the input port; 1.3: +0.555 ns), recovery +3.912 ns, hold +0.162 ns at slow and +0.045 ns at
fast (an SRAM data pin), the clock-gating checks of the gates +1.627 ns setup and +0.370 ns hold, clock slew 110.1
ps at typical, IR drop 0.198%, power 101.87 mW against 1.3's 107.44 mW. The own checks (insertion 1.996 ns and
skew with the SRAM pins 0.565 ns at slow, utilization 63.8%, spare reach 268.9 um of 280), both equivalence
proofs, and the 4.0 views with their check (largest difference 1.4 ps, run V7) and their comparison with 1.3's
(pins, supply nets and SDC equal, outline and 289 pin moves listed) passed on the same layout.

A clean clone of ``1054a82`` ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (run F28, 60 minutes, run
record Releases). It rebuilt releases 1.0 to 1.3, 2.0, 2.1 and 3.0 with the DEF and GDS of their release runs
and 4.0 with those of F27 (``make released-check``), and the sign-off command gave SIGNOFF PASS (30 checks) with
the release bars and nothing open on ``signoff/pxc_compact.toml``, with every main figure within 2% of F27's.
The own checks, both proofs, the 4.0 views with their check and their comparison with 1.3's passed in the same
run.

Known limits
~~~~~~~~~~~~

The limits of release 1.3 hold, and:

- Skew with the SRAM clock pins is 0.565 ns at slow against the limit of 0.6 (1.3: 0.331).
- Utilization is 63.8% of the core, below the plan's about 65%, since the clock gates take multiplexers out.
- The largest clock slew at a pin of the tree is 0.194 ns at typical, at the input of ``clkbuf_leaf_0_clk_core``,
  a ``buf_16`` next to the root of the trunk; the largest at a register clock pin is 0.113 ns. The constraints
  set no clock-path slew limit.
- Scan patterns, the timing models and every mask are new, and the chip cannot take 4.0 in 1.3's place.
- The kit's extra DRC rules were not run at the release, and ran clean on the same GDS in F27.

Release 2.1
-----------

Release 2.1 is release 2.0 with its power recovered: the same RTL, design file, ports, outline, pin positions,
supply pins and 133 MHz, laid out anew with clock gates on the line buffers and the register file and a clock
tree built for them, for chips that take 2.0 (architecture plan, section Power recovery of the 133 MHz grade).
It meets every target of 2.0 and the power goal of at most 114.0 mW at the typical corner while the four lanes
stream: 113.0 mW against 119.8 mW. Releases 1.0 to 1.3, 2.0 and 3.0 stay buildable and released as they were
(``make released-check``). Release 2.1 is commit ``431dbd8``, signed off by the release run F26.

The function, registers, latency (11 cycles) and throughput are 2.0's, cycle for cycle: the synthesized and
routed netlists are proved equal to 2.0's RTL, and the bench, the gate-level runs of both netlists, power and
IR drop run at 7.5 ns.

How it was made
~~~~~~~~~~~~~~~

The release has its own make (``make grade133lp-final``), settings (``grade133lp/settings.tcl``, read after the
grade's) and sign-off configuration (``signoff/pxc133lp.toml``), on 2.0's copy of the sources and design file.
Synthesis turns the enables of the line buffers and the register file into 156 clock gates over 1,090 registers,
each on ``scan_en`` for shift; the tree stage sizes the leaf buffers of the clock tree to their loads within
0.15 ns at slow; the spares are placed from a table planned on this release's placement for 2.0's reach of 135
um; and global routing leaves Metal2 0.45 of its tracks (floorplan document, section Power recovery; run record
Power recovery of the 133 MHz grade). Every new step of the flow is a setting that is off for the other releases,
whose layouts rebuild with their release checksums. Gating saved 5.19 mW and the tree 1.60 mW in the sign-off
command's figures.

.. image:: pxc133lp_layout.png
   :alt: release 2.1: the routed block with its clock gates

The picture is made by ``flow/final_picture.tcl`` (``make grade133lp-final``) from the 2.1 DEF of run F25, which
the release run F26 rebuilt byte for byte.

Figures and release run
~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of 2.1 (``--record``, run F25 on commit ``88bf863`` with the layout of run R13, 48
minutes) gave SIGNOFF PASS with 30 checks: power 113.01 mW against the goal of 114.0 (119.8 mW for 2.0), setup
+0.468 ns at slow (``pix_valid`` into the input port), recovery +2.760 ns, hold +0.073 ns at fast (an SRAM data
pin), the clock-gating checks of the new gates +0.723 ns setup and +0.250 ns hold, clock slew 105.2 ps at
typical, IR drop 0.150%, with the bench, the gate-level runs of both netlists and power at 7.5 ns. The own checks,
both equivalence proofs, the 2.1 views with their check (largest difference 1.8 ps, run V6) and their
comparison with 2.0's (outline, pins, supply pins and SDC equal) passed on the same layout.

A clean clone of ``431dbd8`` ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (run F26, 58 minutes, run
record Releases). It rebuilt releases 1.0 to 1.3, 2.0 and 3.0 with the DEF and GDS of their release runs and 2.1
with those of F25 (``make released-check``), and the sign-off command gave SIGNOFF PASS (30 checks) with the
release bars and nothing open on ``signoff/pxc133lp.toml``, with every main figure within 2% of F25's. The own
checks, both proofs, the 2.1 views with their check and their comparison with 2.0's passed in the same run.

Known limits
~~~~~~~~~~~~

The limits of release 2.0 hold, and:

- The flow's own power report reads the flops about 4% above the sign-off command, so the flow's figures of a
  gain in the flops read high by about a tenth (baseline in the run record).
- The largest clock slew at a pin of the tree is 0.246 ns at typical, at the input of a trunk buffer at the end of
  a long net; the largest at a register clock pin is 0.108 ns. The constraints set no clock-path slew limit.
- Skew with the SRAM clock pins is 0.547 ns at slow against the limit of 0.6 (2.0: 0.500).
- Power between frames is the project's own figure (7.57 mW), not a sign-off figure.
- The kit's extra DRC rules were not run at the release, and ran clean on the same GDS in F25.

Release 3.0
-----------

Release 3.0 is ``pxc_x2``, the two-lane derivative of the block for tiles read at 240 Mpixel/s: the function of
release 1.3 built with ``LANES`` = 2 and closed at 120 MHz, as a hard macro of its own with its own outline of
2218.08 x 1387.26 um (specification, section Two-lane derivative; interface document, section Two-lane
derivative pxc_x2). Releases 1.0 to 1.3 and 2.0 stay buildable and released as they were
(``make released-check``).

.. image:: pxc_x2_layout.png
   :alt: pxc_x2: the routed two-lane block, each lane with two macro rows around its band

The picture is made by ``flow/final_picture.tcl`` (``make x2-final``) from the DEF of run F21, which the release
run F23 rebuilt byte for byte.

The derivative
~~~~~~~~~~~~~~

Two lanes of the combiner take one pixel a cycle each. Every port of ``pxc`` keeps its name and width, so the
link and result streams stay 96 bits with four pixels a beat and the block has the 296 signal pins of ``pxc``.
The block accepts a beat at most every other cycle and issues it in two halves: half h sends pixels 2h and
2h + 1 to lanes 0 and 1, so lane l takes column 4g + 2h + l, and both halves merge into one result beat. A
64 x 64 frame takes 2,048 cycles (17.07 us), so the block streams 240 Mpixel/s, half the rate of the four-lane
part at the same clock. Latency is 12 cycles in a stream and 13 after a phase wait, against the 14 allowed.
Every result is bit-exact to the model of 1.3.

The state memory keeps eight RM_IHPSG13_1P_512x64_c2_bm_bist macros, two banks per lane and two macros per
bank. Half h uses bank h at the bank address 16y + g, whose top bit selects the lower or the upper macro, and
only the selected macro is enabled, so an access costs the energy of one 512 x 64 macro. Each macro loads its
own capture row with no logic in between. The line buffer holds 32 counts a lane. The phase rule, the
write-back at W = 5 and the bit-masked calibration writes are those of ``pxc``.

The register map is that of release 1.3, and ``ID`` reads 0x50584302, so its bits 7:0 give ``LANES`` = 2. The
calibration access, the fill over 1,024 edges, the resets and their minimum length are those of ``pxc``. The two
halves of a beat always take the same values of ``THRESH``, ``GUARD``, ``DARK_MAX`` and ``CONTROL.PEDESTAL_HOLD``.

How it was made
~~~~~~~~~~~~~~~

The sources are 1.3's copy with the patches of ``x2/`` (``make x2-src``): the RTL, model and bench
generalized over ``LANES`` in {2, 4}, and a section Two-lane derivative in the specification's copy. At four
lanes the generalized RTL keeps every register of 1.3 and is proved equal to 1.3's RTL
(``make x2-general-equivalence``), and the generalized bench and model pass on 1.3's RTL
(``make x2-general-bench``). Both run in CI. The bench of the derivative was written from the specification's
new section and the interface document without reading the RTL, and it passed its 12 runs on the first
two-lane RTL that landed.

The first full pass called for no RTL change, so the RTL froze at ``7f09bde`` with the bench's coverage at 100%
of lines and 99.25% of branches. The outline was then fixed from the first synthesis (run S5, 16,898 cells) at
54% and 1.6 : 1: a core of 4,579 sites by 361 rows (2197.92 x 1364.58 um) and a die of 2218.08 x 1387.26 um
(3,077,054 um2), which the locked limits now hold as a goal of at most 3,077,100 um2.

The flow runs in a make of its own (``make x2-final``, in ``build/x2``) with ``x2/settings.tcl``, starting from
the parasitic settings that release 2.0 correlated with sign-off. Each lane owns two macro rows and the band
between them. The placement stage repairs setup before placed timing is judged, each bank's two macros share
one clock tap, the input's half-select stays in the west end column, and 29 spare clusters (406 spares and 116
tie cells) are placed for a reach of 215 um. These settings (``sram_rows``, ``trial_cell_area``,
``place_repair_setup``, ``sram_clock_pairs``, ``west_issue_gates``) are off for releases 1.0 to 2.0. The pins
take the sides of ``pxc`` and are fixed where the first layout on the frozen outline put them
(``x2/pin_places.txt``). The floorplan is in the floorplan document, section Derivative x2, and the runs are in
the run record Derivative x2.

Figures
~~~~~~~

The figures are those of the release run F23, which equal those of the record run F22 and of F21 on the same
layout, rebuilt byte for byte. The own checks, the spare reach and the views ran in the release run.

============================================ ================================================================
Figure                                       Value (run)
============================================ ================================================================
worst setup at slow                          +0.948 ns, ``res_ready`` into the skid buffer (F23)
worst recovery at slow                       +0.778 ns, core reset at ``u_regs.guard[1]`` (F23)
worst hold                                   +0.298 ns at slow, +0.073 ns at fast (F23)
clock insertion, slow / typical / fast       1.711 / 1.105 / 0.757 ns (own checks, F23)
clock skew, slow / typical / fast            0.423 / 0.268 / 0.183 ns, SRAM clock pins included (own checks)
SRAM clock lead at slow                      0.378 to 0.401 ns (own checks)
latency and throughput                       12 cycles, 1.0 pixel per lane per cycle (bench, F23)
utilization                                  54.6% with the spares (own checks)
power while streaming (typical)              53.5 mW, 18.6 mW of it in the SRAMs (F23)
static IR drop                               0.120% on ``VDD``, 0.125% on ``VSS`` (F23)
electromigration                             0.175 of the limit, Metal1 (own checks)
cells                                        16,898 synthesized, 23,911 placed and routed (F23)
slice registers                              1,874, none beyond 5 um, all matched by name (own checks)
coverage and mutants                         100% of lines, 99.25% of branches; 30 of 30 and 20 of 20 (F23)
timing models against the layout             581 arcs, at most 1.8 ps at slow and 0.7 ps at fast (F23)
die area                                     3,077,054 um2, goal at most 3,077,100 um2 (F23)
DRC and LVS                                  0 markers, LVS clean (F23; the kit's extra rules clean in F22)
spare reach                                  every register within 215 um, worst 212.0 um (``make x2-reach``, F23)
============================================ ================================================================

Known limits
~~~~~~~~~~~~

- No ATPG was run. The eight scan chains (454 or 455 flops each) were only shifted in simulation.
- The DRC density rules were not run, and the SRAMs are black boxes in LVS.
- Power leaves out glitches, since its activity comes from a simulation without cell delays.
- The sign-off command's RTL check rests 26 of 13,319 compare points (products of the combiner) on random
  cycles and says so in a note (F23). The equivalence check of the routed netlist is a full proof.
- A memory gate on the inverted clock moves its lane's SRAM clock, capture and write registers half a cycle
  earlier. No test within the functional rules shows it in a simulation without delays. The bench's
  ``enable_pulses`` test, which caught the sign-off draw's mutant of lane 0's memory gate, pulses ``scan_en``
  between clock edges on purpose, outside the interface document's rule that holds it at 0 in functional
  operation (design review X3).
- The core reset's recovery (+0.778 ns) is the worst slack. The derivative has no planned reset tree.
- The bench misses two branches, ``pxc_regs.sv`` line 112 and the scan branch of ``pxc_reset_sync``, as in
  release 1.3.
- The pixel pins stand at y 922 to 1,022 um of the west edge, beside the input registers, about 900 um north
  of ``clk_core`` and of the link receivers at the southwest corner (Integration notes, section pxc_x2).
- The formal check of the register handshake was not rerun. The derivative's patches leave ``pxc_reg_port``
  and ``pxc_regs`` as they are in 1.3.

Sign-off
~~~~~~~~

The whole sign-off run F21 (``make x2-signoff-run SIGNOFF_FLAGS=--record`` on ``1f78d2d``, 46 minutes) gave
SIGNOFF PASS with 30 checks on the frozen outline, and the own checks passed on its layout.

The record run of the derivative is F22, ``make x2-signoff-run SIGNOFF_FLAGS=--record THREADS=8`` on
``f9ed3a5``, whose locked limits take the die area of the frozen outline as a goal. It rebuilt the layout of F21
byte for byte and gave SIGNOFF PASS with 30 checks (not applicable: frozen, rebuilt, levels, record), the goals
check included (die area 3,077,054 um2 against at most 3,077,100 um2, latency 12 cycles, one pixel per lane
per cycle), in 52 minutes with the layout's rebuild.

Release 3.0 is commit ``9a75378``. Its release run F23, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
clean clone with an empty home folder (65 minutes), rebuilt the layouts of 1.0 to 2.0 with the checksums of
their release runs and that of ``pxc_x2`` with those of F22, and gave SIGNOFF PASS for ``pxc_x2`` with the
release bars and nothing open, every main figure within 2% of F22's. The own checks, the spare reach, the proof
and bench that tie the derivative to 1.3, and the views with their check and their comparison with those of 2.0
passed in the same run, and release 2.0 was signed off again with its checks (run record Releases).

Release 2.0
-----------

Release 2.0 is the 133 MHz speed grade of the block: the function of release 1.3, laid out anew and signed off
with ``clk_core`` at 7.5 ns, for tiles that stream at 533 Mpixel/s (specification, section Speed grades). It is a
drop-in for 1.3 in the chip, with the same ports, outline, pin positions and supply pins. Releases 1.0 to 1.3
stay buildable and released as they were (``make released-check``). Release 2.0 is commit ``f717f9a``, signed
off by the release run F18.

The function, registers, latency (11 cycles, 12 with input gaps) and throughput are those of 1.3, cycle for
cycle: the grade has no RTL change, and its synthesis is proved equal to both its own RTL and 1.3's. The bench,
the gate-level runs of the synthesized and routed netlists, power and IR drop run at 7.5 ns.

How it was made
~~~~~~~~~~~~~~~

The grade has its own copy of 1.3's sources (``make grade133-src``), a design file at 7.5 ns, the sign-off
configuration ``signoff/pxc133.toml`` with its own block settings (scan ports at 3.0 ns in ``func``), and its
own fault patch. Its RTL is 1.3's, proved equal. The flow runs on it in a make of its own
(``make grade133-final``) with ``grade133/settings.tcl``, and each new step is a setting that is off for 1.0 to
1.3, whose layouts rebuild with their release checksums. The flow's corner scaling and wire estimates were first
corrected against sign-off on the routed 1.3 layout beside the baseline run (``make grade133-correlation``
compares the flow's parasitics and late slacks with sign-off's there, with the 1.x and the grade's settings), and
every routed run that judged a fix used the correction. Then these changes closed timing at 7.5 ns: the combiner
built for speed in synthesis, planned buffer trees for the core reset and for ``pix_valid``'s accept term, a
wider SRAM clock lead, ``scan_en`` buffered again after the lane gates move, the pins placed from 1.3's layout
(``make grade133-pin-places``), and 76 spare clusters designed in at placement for a reach of 135 um
(``make grade133-spare-plan``; floorplan document, section Speed grade 133; run record Speed grade 133).

.. image:: pxc133_layout.png
   :alt: release 2.0: the 133 MHz grade's routed block

The picture is made by ``flow/final_picture.tcl`` (``make grade133-final``) from the 2.0 DEF.

Figures and release run
~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of 2.0 (``--record``, run F17 on commit ``d977299`` with the layout of run R7, 47 minutes)
gave SIGNOFF PASS with 30 checks: setup +0.472 ns at slow (SRAM read to capture), recovery +2.797 ns, hold
+0.039 ns at fast, 119.8 mW at 133 MHz, IR drop 0.210%, with the bench, the gate-level runs of both netlists and
power at 7.5 ns. The own checks, both equivalence proofs, the 2.0 views with their check (581 arcs, largest
difference 2.0 ps, run V4) and their comparison with 1.3's (outline, pins and supply pins equal, the SDC changed
only by the period) passed on the same layout.

A clean clone of ``f717f9a`` ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (run F18, 42 minutes, run
record Releases). It rebuilt releases 1.0 to 1.3 with the DEF and GDS of their release runs
(``make released-check``), laid out the grade with the DEF and GDS of F17, and the sign-off command gave
SIGNOFF PASS (30 checks) with the release bars and nothing open on ``signoff/pxc133.toml``, with every main
figure within 2% of F17's. The own checks, both equivalence proofs, the 2.0 views with their check and their
comparison with 1.3's passed in the same run.

The figures of 2.0 against the specification's targets, from its release run F18 (commit ``f717f9a``) and, for
the own checks, the same run:

============================================ ==================================================================
Target (specification)                       2.0: release run F18 (``f717f9a``)
============================================ ==================================================================
setup at slow, 1.08 V, 125 C, 5% OCV, 250 ps +0.472 ns setup (SRAM read to capture), +2.797 ns recovery
uncertainty
hold at slow and fast, 50 ps uncertainty     +0.200 ns slow, +0.039 ns fast (an SRAM data pin)
port budgets: pixel input 3.3 ns, result     the same absolute budgets at 7.5 ns, scan ports at 3.0 ns in
output 4.2 ns, register port 15 ns           ``func``, met
clock insertion at most 2.7 ns from the pin  1.879 ns slow, 1.212 typical, 0.817 fast, 4,669 sinks (own checks)
clock skew at most 0.6 ns, SRAM clock pins   0.500 ns slow, 0.321 typical, 0.215 fast; SRAM clock lead 0.383 to
included                                     0.427 ns at slow
latency at most 14 cycles without            11 cycles at 7.5 ns
back-pressure
one pixel per lane per cycle                 1.0 at 7.5 ns (533 Mpixel/s)
outline 1.6 : 1 at 54% utilization, fixed at the outline and pins of 1.3, 54.7% with the spares
RTL freeze
signals on Metal1 to Metal5, grid on Metal5  met, 0 shapes on TopMetal2; every mask new
and TopMetal1, nothing on TopMetal2
static IR drop at most 3% a rail             0.210% (VDD) at 133 MHz while streaming
DC electromigration within the technology    worst 0.227 of the limit (Metal1)
LEF's limits
slice registers within 5 um of their sites,  3,032 registers, none beyond 5 um, 3,032 of 3,032 matched
names stable across synthesis runs
cell count (about 32,000 with four lanes;    24,011 synthesized; 32,604 placed and routed, of which 1,368 spare
locked ceiling 36,000 for ``pxc_x2``)        and tie cells
DRC and LVS with no waiver                   0 markers (density rules not run; the kit's extra rules not run at
                                             the release, clean in F17), LVS clean with the SRAMs as black
                                             boxes
coverage and mutants                         100% of lines, 99.1% of branches; mutants 30 of 30 and 20 of 20;
                                             the grade's fault caught
power (typical, workload, over the stream    119.8 mW at 133 MHz, 66.6 mW of it in the SRAMs
window that the bench prints)
timing models against the layout, 2% or 10   581 arcs, largest difference 2.0 ps (V4, ``d977299``)
ps
every register within reach of each spare    135 um, worst 129.7 um, 76 clusters (``make grade133-reach``)
type (floorplan document, section Spare
cells)
============================================ ==================================================================

Known limits
~~~~~~~~~~~~

The limits of release 1.0 on DRC density, the SRAMs in LVS, glitch power, ATPG, the timing models and the formal
check of the register handshake hold, and:

- The spare reach of 135 um holds for a fix on a path with at least 0.67 ns of slack at slow (floorplan
  document, section Speed grade 133). The block's worst setup slack, +0.472 ns, is below that.
- The sign-off command's RTL check rests 79 of 16,645 compare points (multiplier product bits of the
  combiner) on random cycles (F17). The equivalence checks of the routed netlist are full proofs.
- The kit's extra DRC rules were not run at the release, and ran clean on the same GDS in F17.

Release 1.3
-----------

Release 1.3 adds ``CONTROL`` bit 1, PEDESTAL_HOLD, which stops pedestal tracking while a calibration run
injects test charge. It is made in metal alone from the spare cells of release 1.2, the block's first such
fix. Release 1.3 is commit ``c0f1abf``, signed off by the release run F16.

The change
~~~~~~~~~~

PEDESTAL_HOLD is read and written like ENABLE and is 0 after a core reset; a register port reset alone
keeps it. While it is 1 no pixel is dark: P is written back unchanged, while PREV_COUNT, PREV_RESIDUE and
PREV_VALID are written as always, so a pixel with a valid previous frame tracks again in the first frame
after the bit is cleared. Energies use P as read and do not change. With the bit at 0 the block behaves
exactly as releases 1.1 and 1.2 (specification, section Pedestal tracking, in the 1.3 copy that
``make change3-src`` patches; interface document, sections Register map and Pedestal hold). A write of the bit while beats are in flight applies to each beat from some
point between the request and its acknowledge, as for THRESH, GUARD and DARK_MAX.

How it was made
~~~~~~~~~~~~~~~

The sources of releases 1.0 to 1.2 are as they were, and ``make`` rebuilds their layouts with the DEF and GDS
of their release runs (``make released-check``). Change 3 stands in ``eco/change3``: patches of the
specification, interface document, model, RTL, bench and design file on change 1's copy; a plan script that
maps the resynthesized 1.3 logic onto the spares of the routed 1.2 netlist and writes the list of used
spares; an edit script that connects them on the routed 1.2 database, checks fanout, capacitance and slew of
every touched net, and routes the new and changed nets with the other nets held; and its sign-off
configuration, ``signoff/pxc_change3.toml``, whose frozen table keeps ports, pins, pin order, outline,
placement, base layers and clock tree of 1.2 (the used spare flop excepted as the tree's one new sink), with
goals of no cell added, removed, resized or moved and at most 40 nets rerouted. The edited netlist was
proved equal to the 1.3 RTL before any wire was routed. The edit took three attempts (run record Change 3):
the first two stopped with router violations at the pins of two adjacent spares, and the third released the
held nets next to those violations.

15 spares carry the logic: the register (the ``control`` cluster's spare flop, stitched into a scan chain,
which now has 594 flops), its load mux and the read-back at ``control``, and buffers, NAND2 gates and
inverters at the pedestal clusters beside the lanes' tracking registers (floorplan document, section Spares
used by release 1.3). 265 spares are left. Every cell of 1.2, fill included, stays where it was.

.. image:: change3_hold.png
   :alt: release 1.3: cells and SRAMs without wires, the new nets of change 3 highlighted

The picture is made by ``eco/change3/picture.tcl`` (``make change3-final``) from the 1.3 DEF.

The targets of change 3 are these:

=============================================================== ===================================================
Command                                                         Result
=============================================================== ===================================================
``make change3-plan``, ``make change3-plan-equivalence``        the mapping onto the 1.2 spares, the list of used
                                                                spares and the edited netlist with its fanout,
                                                                capacitance and slew, then its proof against the
                                                                1.3 RTL
``make change3-final``, ``make change3-nets``                   the edit of the routed 1.2 database
                                                                (``change3``), GDS, netlist and picture; the new
                                                                nets' lengths and delays
``make change3-bench-bad``, ``make change3-model-check``        the hold cases of the 1.3 bench on the 1.1 RTL,
                                                                where each must fail; the 1.3 copy's model check
                                                                and its ``-bad`` variant
``make change3-masks``, ``make change3-inventory``              the layers that differ between the 1.2 and 1.3
                                                                GDS, failing on any outside Metal1 to Metal5 and
                                                                Via1 to Via4 (``change3-masks-bad`` must refuse a
                                                                moved Activ shape); the unused spares' reach and
                                                                the registers that lost a type
``make change3-equivalence``                                    the 1.3 netlist against the 1.3 RTL; the ``-bad``
                                                                target must refuse it against the 1.1 RTL
=============================================================== ===================================================

Figures and release run
~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of 1.3 (``--record``, run F14 on commit ``f9734a4``, with the layout of attempt 3, which
``make change3-final`` rebuilt byte for byte after the edit script's report lines changed) gave SIGNOFF PASS
with 31 checks, the frozen check of the base layers and its goals included: no cell added, removed, resized or
moved, 38 nets rerouted (goal 40). The new read-back path is now the block's worst setup path, +0.555 ns at the
slow corner (+0.820 ns in 1.2). The bench of 1.3 passes at 8.333 and 7.5 ns (runs B4 and B5), and its hold
cases fail on the 1.1 RTL.

A first release run (F15, on ``fed1eaf``) stopped at the synthesis of the 1.3 copy, whose make rule wrote the
design file over an RTL file on a clean tree, and ``c0f1abf`` fixed the rule. A clean clone of ``c0f1abf`` then
ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (run F16, 55 minutes, run record Releases). It rebuilt
releases 1.0, 1.1 and 1.2 with the DEF and GDS of their release runs (``make released-check``), made change 3
on the routed 1.2 database with the DEF and GDS of F14, and the sign-off command gave SIGNOFF PASS (32 checks)
with the release bars and nothing open on ``signoff/pxc_change3.toml``, the one configuration that the run
signs off. The own checks with the used spares, the spare inventory, the mask list, the 1.3 views with their
timing-model check and their comparison with those of 1.2 passed in the same run.

What differs in the hand-off set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only Metal1 to Metal5 and Via1 to Via4 differ from the GDS of 1.2 (``make change3-masks``); these nine masks
are the ones that the chip reorders. The netlist (15 spares connected, 16 nets more), the SPEF and the
Liberty views differ. The LEF abstract, both SDC files and the slice placement files are the same byte for
byte. The Liberty views have the same pins and arcs; values moved by up to 14.2 ps at slow
(``reg_wdata[31]``) and 4.9 ps at fast (run V3; Integration notes, section Release 1.3).

Known limits
~~~~~~~~~~~~

Those of releases 1.2, 1.1 and 1.0 below hold, except that a spare flop that a fix uses now joins a scan
chain, and:

- The reach of the spares is shorter than the 300 um of the spare plan: the new nets of change 3 had 0.19 to
  0.22 fF per um against the derivation's 0.150, which makes the reach about 220 um at its budget
  (floorplan document, section Spares used by release 1.3). The control cluster has no flop, MUX2 or AOI21
  left and the two pedestal clusters no inverter or NAND2, so 442 registers lost a spare type within 300 um
  (``make change3-inventory``).
- The bench accepts either value of the bit for a beat in flight between a write's request and its
  acknowledge, including beats that wrote back before the request, for which the interface document gives
  the old value (run record Change 3 bench). No mutant of the sign-off draws fell in the hold logic; four
  made by hand were caught.
- The largest Liberty moves are on register port and pixel inputs whose input cones the edit did not touch;
  their cause was not traced.
- The sign-off command's RTL check rests 95 of 16,645 compare points on random cycles (F14).
- Change 1's copy of the model's own check (``model/pxc_model_check.sv``) was not updated for the rule of
  release 1.1 and fails 7 checks there; the 1.3 copy updates it and passes. That check is not part of the
  sign-off or of CI for 1.1.

Release 1.2
-----------

Release 1.2 adds clusters of spare cells to the layout of release 1.1, so that a later fix can be made in metal
alone. The function, the pins, the outline, the clock tree and every placed cell of 1.1 are unchanged. Release
1.2 is commit ``d16b598``. Its DEF and GDS are rebuilt byte for byte from later commits
(``make released-check``, ``signoff/released.sha256``).

The change
~~~~~~~~~~

Twenty clusters of 14 spare cells and 4 tie cells stand among the registers of each lane's capture,
pedestal and combiner stages, at the west end of each band, at the input port, the control and register
port, and the output formatter (floorplan, section Spare cells). Each cluster has two inverters, two
buffers, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2, an XOR2, an XNOR2 and one scan flop of the
design's register cell. Every register lies within 300 um of a spare of each type, the reach that a fix
on the block's worst path can afford at the slow corner. The spares' inputs are tied low, their outputs
are open, the spare flops stay out of the scan chains with their clocks tied, and all are marked so that
no repair or later edit resizes or removes them.

The spares carry no function. They are counted apart wherever the block's size is compared with the
specification's: 360 cells added to the 32,361 of release 1.1 (280 spares and 80 tie cells).

.. image:: change2_spares.png
   :alt: release 1.2: the routed layout with the spare clusters marked

The picture is made by ``eco/change2/picture.tcl`` (``make change2-final``) from the 1.2 DEF.

How it was made
~~~~~~~~~~~~~~~

The RTL, constraints and flow scripts of releases 1.0 and 1.1 are as they were, and ``make`` still rebuilds
both layouts with the DEF and GDS of their release runs (``make released-check``). The change stands in
``eco/change2``: a script on the routed 1.1 database that places the spare blocks on fill sites clear of
other nets' Metal1 and Via1, ties them and routes the tie nets with the other nets held in place, a reach
check and its search of cluster centres, and its own sign-off configuration, ``signoff/pxc_change2.toml``:
the same locked limits, the 1.1 synthesis as the reference of equivalence, a frozen table that keeps ports,
pins, pin order, outline, clock tree and placement of the routed 1.1 layout (the spare flops excepted, since
the check counts any added register as a change of the tree), and goals on the edit's size: 360 cells
added, none removed or moved, at most 100 nets rerouted. The edit took three attempts (run record Change 2):
the router moved 27 neighbours in the first, left three violations in the second, and moved 17 in the third.

``make change2-plan`` gives each cluster's places, cells and tie nets with the reach on them before any wire
changes, ``make change2-final`` makes the edit of the routed 1.1 database (``change2``) with the GDS, netlist
and picture, and ``make change2-clusters`` repeats the search that gave the cluster centres on the 1.1 layout.
``make change2-reach`` checks every register within 300 um of each spare type (``change2-reach-bad`` must refuse
the layout without one cluster). ``make change1-equivalence`` and ``make change2-equivalence`` prove the 1.1 and
1.2 netlists against the patched RTL, and their ``-bad`` targets must refuse them against the 1.0 RTL.

Figures of releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of 1.2 (F10 on ``8082e3f``, with the layout of attempt 3 of change 2) and its release run
(F11, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of ``d16b598``, 28 minutes) gave
SIGNOFF PASS with 31 checks on ``signoff/pxc_change2.toml``. Runs F8 and F6 are the whole runs of 1.1 and 1.0,
and W2 and W3 (``7705359``) renewed the power and IR figures of 1.0 and 1.1 over the stream window that the
bench prints, since power had been judged over a fixed window until then.

=============================== =============================== ================================ ========================
Target (specification)          Release 1.2                     1.1, and 1.0 where it differs    Runs (1.2; 1.1 and 1.0)
=============================== =============================== ================================ ========================
setup at slow, 5% OCV, 250 ps   +0.820 ns setup, +0.491 ns      the same                         F10; F8 (``79572a6``),
                                recovery                                                         F6 (``be055ae``)
hold at slow and fast           +0.269 ns slow, +0.103 ns fast  +0.268 ns slow, +0.103 ns fast   F10; F8, F6
port budgets                    constrained as specified, met   the same                         F10; F8, F6
clock insertion                 1.770, 1.138, 0.769 ns          the same                         F10; F8, F6
clock skew, SRAM pins included  0.331 ns slow, 0.205 typical,   0.332 ns slow, otherwise the     F10; F8, F6
                                0.135 fast; SRAM clock lead     same
                                0.195 to 0.239 ns at slow
latency                         11 cycles (12 with input gaps)  the same                         F10; F8, F6
one pixel per lane per cycle    1.0                             1.0                              F10; F8, F6
outline 1.6 : 1 at 54%          2314.08 x 1447.74 um, 54.6%     the same outline, 54.4%          F10; F8, F6
                                with the spares
layers, nothing on TopMetal2    met                             met                              F10; F8, F6
static IR drop                  0.158%                          0.158% (1.0: 0.160%)             F10; W3, W2
electromigration                0.188 of the limit (Metal1)     the same                         F10; F8, F6
slice registers within 5 um     3,032, none beyond 5 um         the same                         F10; F8, F6
register names stable           matched on 1.2                  matched                          F10; F8, P7 to P9
cells                           23,599 synthesized, 32,721 in   23,599 and 32,361 (1.0: 23,614   F10; F8, F6
                                all                             and 32,357)
DRC and LVS                     0 markers (extra rules run,     the same                         F10; F8, F6
                                density rules not), LVS clean
                                with the SRAMs as black boxes
coverage and mutants            100% of lines, 99.1% of         the same, and the 1.1 fault      F10; F8, F6
                                branches, mutants 30 of 30 and  caught
                                20 of 20
power (typical, stream window)  107.4 mW                        107.4 mW (1.0: 107.8 mW)         F10; W3, W2
timing models against layout    1.9 ps                          the same                         V2 (``fce914a``); V1, F6
the edit keeps pins, outline,   0 changes; 360 cells added, 97  1.1: 4 cells added, 13 nets      F10; F8
clock tree and placement        nets rerouted                   rerouted
spare reach                     300 um, worst 297.4 um          --                               ``make change2-reach``
=============================== =============================== ================================ ========================

What differs in the hand-off set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS, the netlist (360 cells and 80 nets more), the SPEF and the Liberty views differ from those of 1.1.
The LEF abstract, both SDC files and the slice placement script with its list and sites are the same byte
for byte. The Liberty views have the same pins and arcs; values moved by up to 15.4 ps at slow (``scan_out[6]``) and
7.9 ps on a result bit, and by at most 5.7 ps at fast (run V2; Integration notes, section Release 1.2).

Known limits
~~~~~~~~~~~~

Those of releases 1.1 and 1.0 below hold, and:

- The sign-off command's RTL check rests 88 of 16,642 compare points on random cycles (F10).
- The reset distribution is the first thing that a faster core clock would have to fix. The worst
  recovery path, +0.491 ns at the slow corner, is a chain of 37 slew buffers from the core reset
  synchronizer to lane 3, 6.8 ns from clock to pin (run record Full sign-off of the routed block, section
  What limits the block). Release 1.2 leaves it as it is, since changing it would move placed cells.
- No spare is used, so no fix in metal alone has been made or signed off on this layout. The frozen
  check of the base layers, the clock tree check with a spare flop added, and the timing of a fix through
  a spare are left to the release that makes one.
- The reach is judged from cell centre to cell centre in x plus y; a route that must detour around the
  SRAMs is longer.
- The spare flops have no scan access, so a fix that uses one adds a register that the scan chains do
  not test.

Release 1.1
-----------

Release 1.1 changes one rule of the function of release 1.0, on the layout of 1.0, with one gate a lane. It is
commit ``a4b68d6``, signed off by the whole run F8 and the release run F9.

The change
~~~~~~~~~~

A pixel is dark, and tracks its pedestal, only when PREV_VALID of its state word as read is 1
(specification, section Pedestal tracking). The first frame after a calibration write that leaves PREV_VALID
at 0 therefore leaves P as it is. Every processed pixel still writes PREV_VALID = 1, so its next frame tracks
as before. The result stream's format, order, latency and throughput are unchanged. A calibration read of
such a pixel after that frame returns the P that was written (interface, section Calibration access).

How it was made
~~~~~~~~~~~~~~~

The RTL, constraints and flow scripts of release 1.0 are as they were, and ``make`` still rebuilds its
database. The change stands in ``eco/change1``:

- Patches of the RTL (``stage3_track`` takes TRACK and PREV_VALID of the word as read), the model and the
  testbench (the run ``test=dark_previous``), and of the design file, which ``make change1-src`` applies to a
  copy under ``build/change1/src``. The bench, coverage, mutants, synthesis and equivalence of 1.1 read that
  copy.
- ``change1.tcl``, a script on the routed 1.0 database. In each lane it puts one ``sg13g2_nor2b_1`` between
  the inverter that selects TRACK and ``stage3_track``, fed by the inverted PREV_VALID select that the
  resolver already has. Each gate stands on the nearest free site, 25 to 36 um from its register, where no
  other net has Metal1 or Via1. The fill cells under it were removed and the rest of their span filled again.
  The touched nets were rerouted incrementally. Timing needed no repair. No register was added, so the scan
  chains and the slice register list are those of 1.0.
- Its own sign-off configuration, ``signoff/pxc_change1.toml``, with the same locked limits, the synthesis of
  the patched RTL as the reference of equivalence, a frozen table that keeps ports, pins, pin order,
  outline, clock tree and placement of the routed 1.0 layout, goals on the edit's size (4 cells added, none
  removed or moved, 13 nets rerouted) and a fault that removes the new term and must fail the bench.

The plan, the two attempts and the before-and-after figures are in the run record Change 1.
``make change1-plan`` writes the plan, and ``make change1-final`` makes the patched copy (``change1-src``), its
synthesis, the edit of the routed 1.0 database (``change1``), GDS, netlist and pictures of release 1.1.

.. image:: change1_lane0.png
   :alt: release 1.1: a close view of lane 0's new gate

The picture is drawn by ``make change1-final`` from the 1.1 DEF.

The RTL, constraints and layout scripts of 1.0 and the edit script of 1.1 are unchanged in later commits in what
they build (change 1's script only had a comment corrected, and 1.1 rebuilt byte for byte after it), so
``make final`` and ``make change1-final`` rebuild both databases, ``make views-1.0`` and ``make views-1.1``
their views, and ``make signoff-run`` and ``make change1-signoff-run`` their sign-off.

What differs in the hand-off set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS, the netlist (4 cells and 4 nets more), the SPEF and the Liberty views differ from those of 1.0. The
LEF abstract and both SDC files are the same byte for byte. The Liberty views have the same pins and arcs, and
no value moved by more than 0.05 ps (run V1). The slice placement script, its register list and its sites
are unchanged.

Not rerun for 1.1
~~~~~~~~~~~~~~~~~

- The flow before routing, by design. The clock tree and placement are those of 1.0, checked unchanged by
  the frozen check.
- The formal check of the register handshake. The change lies in the lane pipeline and leaves the register
  port and the crossings as they were.
- The testbench targets of ``tb/tb.mk`` (``make tb-run``), which built the 1.0 sources at release 1.1. The 1.1
  bench runs through the sign-off command on the patched copy, in CI and in every whole run. From release
  1.2 the targets take ``RELEASE`` (1.0, 1.1 or 1.2) and ``PERIOD_NS``.

Known limits
~~~~~~~~~~~~

Those of release 1.0 below hold, and:

- The sign-off command's RTL check rests some compare points of 1.1 (multiplier product bits of the combiner)
  on random cycles and says so in a note: 375 of 16,642 in run F8 and 88 in the release run F9, since how
  many it settles by proof varies from run to run. The equivalence checks of the 1.1 netlist against the
  patched synthesis and against the patched RTL are full proofs.
- The mutants that the sign-off command draws did not land on the new term. The fault that removes it is run
  in every whole sign-off run and fails the bench, and the new run fails with 2,453 errors on the 1.0 RTL.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``pxc`` to chip integration: the four-lane pixel combiner as one flat
IHP SG13G2 hard block of 2314.08 x 1447.74 um, signed off at 120 MHz. It is commit ``0e0d518``, whose
release run (F7) gave SIGNOFF PASS with nothing open.

.. image:: pxc_layout.png
   :alt: routed block, 2314 x 1448 um, four rows of two SRAMs with the lane bands between them

The picture is made by ``flow/final_picture.tcl`` (``make final``) from the 1.0 DEF.

The RTL of release 1.0 was frozen at commit ``c5c4374``. The outline that 54% utilization gives at the measured
area is 2314.08 x 1447.74 um (3,350,186 um2), with a core of 2293.92 x 1425.06 um (4,779 sites by 377 rows),
which the floorplan keeps for any netlist. The utilization measured by ``checks/floorplan_check.py`` on the
routed block is 54.4% for 1.0 and 1.1, 54.6% for 1.2 and 1.3 and 54.7% for 2.0 with the spares.

Contents
~~~~~~~~

- RTL of the block (``rtl/``, 16 modules, ``LANES`` = 4), the reference model (``model/``) and the
  self-checking testbench (``tb/``, 11 runs).
- Constraints for functional operation and scan shift (``constraints/``).
- The flow from synthesis to GDS with scan insertion, slice placement, clock tree, routing and the routed
  repair stage (``flow/``, ``tools/``), rebuilt in full by ``make signoff``.
- The hand-off set that ``make views-1.0`` builds: GDS, LEF abstract with pin antenna areas, final netlist,
  Liberty and SPEF at the slow and fast corners, an SDC for each mode, and the slice placement script with its
  register list and sites.
- The project's own checks (``checks/``): clock insertion, skew and SRAM clock lead, electromigration,
  TopMetal2, utilization and floorplan, slice placement and register names, scan shift, four-state reset, and
  the timing models against the layout.
- The sign-off configuration (``signoff/``), with nothing pending.
- The specification, interface, floorplan, integration notes and design review (``doc/``), and the run
  records (``runs/``).

Figures
~~~~~~~

The release is signed off by the release run F7 and the whole run F6, and the table of section Release 1.2
gives every target against its result. In brief: setup slack +0.820 ns at slow (+0.491 ns on the worst
recovery path), hold +0.103 ns at fast, clock insertion 1.770 ns and skew 0.332 ns at slow, latency 11 cycles
(12 with input gaps) at one pixel per lane per cycle, 107.9 mW at typical while streaming (107.8 mW over the
bench's stream window in W2), IR drop 0.160%, 32,357 cells placed and routed.

Known limits
~~~~~~~~~~~~

- The DRC density rules were not run, and the SRAMs are black boxes in LVS.
- The sign-off command's RTL check rests 88 of 16,642 compare points (multiplier product bits of the
  combiner) on random cycles and says so in a note. The equivalence check of the placed netlist against the
  RTL is a full proof.
- Power leaves out glitches, since its activity comes from a simulation without cell delays.
- No ATPG was run. The scan chains were only flushed in simulation.
- The Liberty models hold the block's 5% OCV in setup and hold but not in clock to output, so the chip must
  apply the block's cell derates to the instance (Integration notes, section Timing models). No model is
  written for scan shift.
- The SRAMs are timed with the kit's Liberty views, and their clock lead is 0.2 ns at slow, half the
  plan's allowance.
- Only the four-lane build was made. The two-lane build came with release 3.0.
- The formal check of the register handshake runs outside CI and takes about 1.7 hours. Its model has no
  state memory, so that an access already made stands and how a fill is cut are checked by the testbench
  alone. The testbench forecasts handshake outcomes for synchronizers that resolve in two edges, while the
  formal model also allows three.
