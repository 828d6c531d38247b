Release notes
=============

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
- The hand-off set that ``make views`` builds: GDS, LEF abstract with pin antenna areas, final netlist,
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
