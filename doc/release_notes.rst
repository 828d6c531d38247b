Release notes
=============

Release 2.0
-----------

Release 2.0 is the 133 MHz speed grade of the block: the function of release 1.3, laid out anew and signed off
with ``clk_core`` at 7.5 ns, for tiles that stream at 533 Mpixel/s (specification, section Speed grades). It is a
drop-in for 1.3 in the chip, with the same ports, outline, pin positions and supply pins. Releases 1.0 to 1.3
stay buildable and released as they were (``make released-check``). The README names its commit and the
release run that signed it off.

The function, registers, latency (11 cycles, 12 with input gaps) and throughput are those of 1.3, cycle for
cycle: the grade has no RTL change, and its synthesis is proved equal to both its own RTL and 1.3's. The bench,
the gate-level runs of the synthesized and routed netlists, power and IR drop run at 7.5 ns.

How it was made
~~~~~~~~~~~~~~~

The grade has its own copy of 1.3's sources (``make grade133-src``), a design file at 7.5 ns, the sign-off
configuration ``signoff/pxc133.toml`` with its own block settings (scan ports at 3.0 ns in ``func``), and its
own fault patch. The flow runs on it in a make of its own with ``grade133/settings.tcl``. The flow's corner
scaling and wire estimates were first corrected against sign-off on the routed 1.3 layout, and then these
changes closed timing at 7.5 ns: the combiner built for speed in synthesis, planned buffer trees for the core
reset and for ``pix_valid``'s accept term, a wider SRAM clock lead, ``scan_en`` buffered again after the lane
gates move, the pins placed from 1.3's layout, and 76 spare clusters designed in at placement (floorplan
document, section Speed grade 133; run record Speed grade 133).

Release 1.3
-----------

Release 1.3 adds ``CONTROL`` bit 1, PEDESTAL_HOLD, which stops pedestal tracking while a calibration run
injects test charge. It is made in metal alone from the spare cells of release 1.2, the block's first such
fix. The README names its commit and the release run that signed it off.

The change
~~~~~~~~~~

PEDESTAL_HOLD is read and written like ENABLE and is 0 after a core reset; a register port reset alone
keeps it. While it is 1 no pixel is dark: P is written back unchanged, while PREV_COUNT, PREV_RESIDUE and
PREV_VALID are written as always, so a pixel with a valid previous frame tracks again in the first frame
after the bit is cleared. Energies use P as read and do not change. With the bit at 0 the block behaves
exactly as releases 1.1 and 1.2 (specification, section Pedestal tracking; interface document, sections
Register map and Pedestal hold). A write of the bit while beats are in flight applies to each beat from some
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
used by release 1.3). 265 spares are left.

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
- Change 1's copy of the model's own check (``model/pxc_model_check.sv``) was not updated for the rule of
  release 1.1 and fails 7 checks there; the 1.3 copy updates it and passes. That check is not part of the
  sign-off or of CI for 1.1.

Release 1.2
-----------

Release 1.2 adds clusters of spare cells to the layout of release 1.1, so that a later fix can be made in metal
alone. The function, the pins, the outline, the clock tree and every placed cell of 1.1 are unchanged. The
README names its commit and the release run that signed it off.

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

What differs in the hand-off set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS, the netlist (360 cells and 80 nets more), the SPEF and the Liberty views differ from those of 1.1.
The LEF abstract, both SDC files and the slice placement script with its list and sites are the same byte
for byte. The Liberty views have the same pins and arcs; values moved by up to 15.4 ps at slow (``scan_out[6]``) and
7.9 ps on a result bit, and by at most 5.7 ps at fast (run V2; Integration notes, section Release 1.2).

Known limits
~~~~~~~~~~~~

Those of releases 1.1 and 1.0 below hold, and:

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

Release 1.1 changes one rule of the function of release 1.0, on the layout of 1.0. The README names its
commit and the release run that signed it off.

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

The release is signed off by the release run F7 and the whole run F6, and the README's table gives every
target against its result. In brief: setup slack +0.820 ns at slow (+0.491 ns on the worst
recovery path), hold +0.103 ns at fast, clock insertion 1.770 ns and skew 0.332 ns at slow, latency 11 cycles
(12 with input gaps) at one pixel per lane per cycle, 107.9 mW at typical while streaming, IR drop 0.160%,
32,357 cells placed and routed.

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
- Only the four-lane build exists. A two-lane build was not made.
- The formal check of the register handshake runs outside CI and takes about 1.7 hours. Its model has no
  state memory, so that an access already made stands and how a fill is cut are checked by the testbench
  alone. The testbench forecasts handshake outcomes for synchronizers that resolve in two edges, while the
  formal model also allows three.
