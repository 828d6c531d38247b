Integration notes
=================

``pxc`` and ``pxc_x2`` are delivered as hard blocks, each with its GDS, LEF abstract, final netlist, Liberty views
at the slow and fast corners, SPEF and SDC. This document gives what the chip needs to place, feed, clock and
time them. The current releases 1.4, 2.2, 3.1 and 4.1 keep the outlines, pins and feed of 1.3, 2.1, 3.0 and 4.0,
and section Releases 1.4, 2.2, 3.1 and 4.1 gives what differs. Section Release 4.0 covers the compact ``pxc``,
which has its own outline and pin places, and section pxc_x2 the two-lane block. The sections from Release 2.1 on
cover ``pxc`` in the outline of releases 1.0 to 2.2, and the sections above them refer to them where the blocks
agree.

Releases 1.4, 2.2, 3.1 and 4.1
------------------------------

Each of these releases takes the place of 1.3, 2.1, 3.0 and 4.0 in a chip. Its LEF abstract has the die, the 296
signal pins with their layers and places, and the supply pins of its predecessor (the DEF pins and die areas of the
record runs F38 to F41 equal those of F14, F25, F22 and F27 pin for pin), its SDC files are those of its
predecessor, and the grid's feed points for the chip's straps are unchanged. Every mask is new, so the chip takes
the new GDS, netlist, SPEF and Liberty views, reruns its timing and its hold fixes at the block's inputs with them,
and generates its scan patterns again: the chains keep their lengths and the lockup latch, in a new order.

The Liberty views time every input of a gate on its own, as sign-off does, and follow the layout within 2.6 ps.
Where two branches of one input port meet at a gate, both inputs switch together and the gate can be faster than
either alone. The layout tool counts that effect, and with it the hold arcs at slow rise by up to 30 ps at
``res_ready`` of 1.4, 39 ps at ``pix_valid`` of 2.2, 15 ps at ``reg_wdata`` of 3.1 and 13 ps at ``reg_wdata`` of
4.1. A chip that wants that margin adds it to the hold of those inputs.

The ports behave as the interface document says, as before. From the edge at which the core reset takes effect
``pix_ready`` and the ``res_*`` outputs are held low by the synchronizer's output stage through a gate, on a
timed path inside the output budget, and a request to an SRAM that was still held at the next edge is
cancelled. In ``scan_mode`` those gates follow the synchronizer and not the pin (Interface, section Resets), so a
test program that resets the core through ``rst_core_n`` in that mode must clock ``clk_core`` twice before it
reads those outputs as low.

The clock arrivals change with each layout. The own checks on the record runs F38 to F41 give (slow, typical,
fast):

======= ============================= ============================= ==========================
Release Insertion of clk_core (ns)    Skew with the SRAM pins (ns)  SRAM clock lead at slow (ns)
======= ============================= ============================= ==========================
1.4     1.822 / 1.163 / 0.778         0.482 / 0.299 / 0.193         0.391 to 0.426
2.2     2.006 / 1.325 / 0.928         0.562 / 0.395 / 0.297         0.418 to 0.444
3.1     1.788 / 1.151 / 0.789         0.475 / 0.297 / 0.208         0.391 to 0.399
4.1     2.039 / 1.283 / 0.842         0.580 / 0.348 / 0.215         0.443 to 0.476
======= ============================= ============================= ==========================

While the lanes stream, 1.4 draws 109.8 mW (1.3: 107.4), 2.2 113.8 mW at 133 MHz (2.1: 113.0), 3.1 54.3 mW
(3.0: 53.5) and 4.1 101.9 mW (4.0: 101.9), at the typical corner, with the SRAMs' share unchanged.

Release 4.0
-----------

Release 4.0 is the function of release 1.3 at 120 MHz in a smaller die, for chips that cannot give the block
3.35 mm2. It is not a drop-in for 1.3: the LEF macro keeps the name ``pxc``, the ports, pin names and layers,
supply nets and SDC files, but the outline and the pin places are new, so a chip takes the views of 1.3 or of
4.0, never both. The figures below are those of the whole sign-off run F27 and of the own checks and views of its
layout (V7).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2124.48 x 1330.56 um (2,826,748 um2), against 2314.08 x 1447.74 um (3,350,186 um2) for 1.3. The 296
signal pins keep 1.3's edges and layers. ``compact/pin_places.txt`` gives every pin's place, and
``build/compact/views-compare/pins.txt`` each pin's move from 1.3 (289 of the 296 moved).

======== ============================================================ ======================== ========
Edge     Pins                                                         Place (um)               Layer
======== ============================================================ ======================== ========
west     ``clk_core``, ``rst_core_n``                                 y 31.5 and 51.2          Metal3
west     ``pix_valid``, ``pix_sol``, ``pix_sof``, ``pix_ready``,      y 107.9 to 191.1         Metal3
         ``pix_data[95:0]``
east     ``res_valid``, ``res_ready``, ``res_sol``, ``res_sof``,      y 475.9 to 844.6         Metal3
         ``res_data[95:0]``
north    ``clk_reg``, ``rst_reg_n`` and the ``reg_*`` port            x 155.0 to 227.0         Metal2
south    ``scan_in[7:0]``                                             x 20.6 to 27.4           Metal2
south    ``scan_mode``, ``scan_out[7:0]``, ``scan_en``                x 176.2 to 227.0         Metal2
======== ============================================================ ======================== ========

The pixel stream stands on the west edge from 107.9 to 191.1 um above the die's south-west corner, two tracks a
pin, just above the clock and reset pins, beside the chip's link receivers (in 1.3 it stood at y 825 to 1,071
um). The register port and the scan ports stand above and below the west end column. The supply pins ``VDD``
and ``VSS`` are the block's vertical TopMetal1 stripes at a 90 um pitch on the new outline (23 ``VDD`` and 27
``VSS`` shapes against 25 and 29 in 1.3). Signals inside the block route on Metal1 to Metal5, and the block has
no shape on TopMetal2.

Clocks and timing models
~~~~~~~~~~~~~~~~~~~~~~~~

The clock pins, ``clk_core`` at 120 MHz and ``clk_reg`` at 30 MHz, and the port budgets are those of 1.3. The
arrivals below replace those of section Clocks (own checks on the layout of F27, arrivals midway between early
and late):

========== ======== ========================= ========================= ==============
Corner     Clock    Registers (ns)            SRAM clock pins (ns)      Insertion (ns)
                    earliest / mean / latest  earliest / mean / latest
========== ======== ========================= ========================= ==============
slow       clk_core 1.468 / 1.589 / 1.884     1.319 / 1.343 / 1.381     1.996
typical    clk_core 0.936 / 1.029 / 1.183     0.848 / 0.860 / 0.873     1.258
fast       clk_core 0.627 / 0.701 / 0.801     0.565 / 0.579 / 0.591     0.854
slow       clk_reg  0.383 / 0.456 / 0.465     --                        --
typical    clk_reg  0.239 / 0.287 / 0.293     --                        --
fast       clk_reg  0.154 / 0.187 / 0.193     --                        --
========== ======== ========================= ========================= ==============

Skew over all ``clk_core`` sinks, the SRAM clock pins included, is 0.565, 0.336 and 0.236 ns. The Liberty views
have the same pins and arcs as 1.3's, and 1,006 of the 1,180 arcs of the two corners move by more than 2%
(``build/compact/views-compare/moved_arcs.txt`` lists each). At slow the minimum period of ``clk_core`` is 7.25
ns (1.3: 7.99), its latest clock tree path 1.87 ns (1.63); setup of ``pix_data`` rises by up to 1.09 ns and its
hold by up to 0.85 ns, setup of ``pix_valid`` and ``res_ready`` falls by 0.63 and 0.66 ns, and the clock to
output of ``res_data`` moves by -0.16 to +0.53 ns. The chip times the block with the 4.0 views and makes its hold
fixes at the block's inputs with them.

Power and feed
~~~~~~~~~~~~~~

While the four lanes stream at 120 MHz the block draws 101.9 mW at the typical corner, against 107.4 mW for
1.3, 60.0 mW of it in the SRAMs as before (run F27; ``runs/compact_power.rst`` by group and unit). The clock gates
of release 2.1 take 3.7 mW out of the flops and 1.9 mW out of the clock tree. The chip's TopMetal2 straps, at
200 um a net as in section Power, cross the block's TopMetal1 stripes at 161 ``VDD`` and 148 ``VSS`` points
(``signoff/pxc_compact.power.toml``), and with that feed the static drop is 0.198% at worst, against 3%.

Scan and hand-off
~~~~~~~~~~~~~~~~~

Scan holds 593 or 594 flops in each of the eight chains, in a new order, with the 25 spare flops out of the
chains. Each of the 156 clock gates of the line buffers and the register file takes ``scan_en`` on its test
enable, as in 2.1, and the scan shift check passes all eight chains at 20 MHz (own checks on F27). Patterns
must be generated for 4.0. ``make compact-views`` writes the hand-off set into ``build/compact/views`` with the
file names of 1.3's set, and ``slice/`` holds the slice placement script with 1.3's register list and 4.0's
sites.

pxc_x2
------

``pxc_x2`` is the function of release 1.3 with two lanes at 120 MHz, for tiles read at 240 Mpixel/s
(specification, section Two-lane derivative; interface document, section Two-lane derivative pxc_x2). It is a
hard macro of its own, with the LEF macro name ``pxc_x2`` and its own outline, and is not a drop-in for ``pxc``.
Its ports, their names and widths, the register map, the result format and the constraints are those of
``pxc``. The figures below are those of the whole sign-off run F22 and of the own checks on its layout, which
is that of run F21 byte for byte.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2218.08 x 1387.26 um (3,077,054 um2), against 2314.08 x 1447.74 um for ``pxc``. The 296 signal pins
keep the edges of ``pxc`` and stand where the first layout on the frozen outline put them. ``x2/pin_places.txt``
gives every pin's place and layer.

======== ============================================================ ======================== ========
Edge     Pins                                                         Place (um)               Layer
======== ============================================================ ======================== ========
west     ``clk_core``, ``rst_core_n``                                 y 31.5 and 51.2          Metal3
west     ``pix_valid``, ``pix_ready``, ``pix_sof``, ``pix_sol``,      y 921.9 to 1,021.9       Metal3
         ``pix_data[95:0]``
east     ``res_valid``, ``res_ready``, ``res_sof``, ``res_sol``,      y 543.9 to 929.5         Metal3
         ``res_data[95:0]``
north    ``clk_reg``, ``rst_reg_n`` and the ``reg_*`` port            x 202.1 to 274.1         Metal2
south    ``scan_in[7:0]``                                             x 20.6 to 27.4           Metal2
south    ``scan_mode``, ``scan_out[7:0]``, ``scan_en``                x 224.2 to 274.1         Metal2
======== ============================================================ ======================== ========

The pixel pins stand beside the input registers in the west end column, where the flow's pin plan put
them. The chip's link receivers sit at the southwest corner beside the clock pad and ``clk_core``, so the
pixel stream runs about 920 to 1,020 um north of the corner along the west edge (in ``pxc`` the pixel pins
stand at y 825 to 1,071 um). That wire counts against the 3.3 ns of the pixel inputs and the 4.2 ns of ``pix_ready`` (section
Port budgets). The register port and the scan ports stand above and below the west end column.

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 stripes at a 90 um pitch, as in ``pxc``,
on the new outline. Signals inside the block route on Metal1 to Metal5, and the block has no shape on
TopMetal2 (own checks on F21's layout).

Clocks
~~~~~~

The clock tree and the port budgets are those of section Clocks, and the arrivals below replace its table.
They are the clock-tree check of ``make x2-own-checks`` on the parasitics of run F21, as arrivals midway between
early and late, with insertion as the latest late arrival, over 3,553 register clock pins and 8 macro clock pins
of ``clk_core`` and the 85 registers of ``clk_reg``:

========== ======== ========================= ========================= ==============
Corner     Clock    Registers (ns)            SRAM clock pins (ns)      Insertion (ns)
                    earliest / mean / latest  earliest / mean / latest
========== ======== ========================= ========================= ==============
slow       clk_core 1.389 / 1.460 / 1.608     1.185 / 1.191 / 1.197     1.711
typical    clk_core 0.901 / 0.941 / 1.034     0.766 / 0.771 / 0.777     1.105
fast       clk_core 0.610 / 0.639 / 0.706     0.523 / 0.526 / 0.532     0.757
slow       clk_reg  0.401 / 0.414 / 0.421     --                        --
typical    clk_reg  0.249 / 0.259 / 0.265     --                        --
fast       clk_reg  0.160 / 0.169 / 0.178     --                        --
========== ======== ========================= ========================= ==============

Skew over all ``clk_core`` sinks, SRAM clock pins included, is 0.423, 0.268 and 0.183 ns at the three corners.
The SRAM clock pins lead their lanes' capture and write registers on purpose, by 0.378 to 0.401 ns at slow,
0.236 to 0.253 ns at typical and 0.154 to 0.168 ns at fast (floorplan document, section Derivative x2). The
chip's tree must deliver each clock to the block's pin earlier than to the neighbors' registers by the mean
register arrival of this table.

Frame timing
~~~~~~~~~~~~

A beat carries four pixels as in ``pxc``, and a frame is still 1,024 beats, but the block takes a beat at most
every other cycle. ``pix_ready`` is low in the cycle after every processed beat, and for one cycle more after a
phase wait, so the link must hold each beat until ``pix_ready`` takes it. A frame then takes 2,048 cycles of
``clk_core`` (17.07 us at 120 MHz), and a tile streams 240 Mpixel/s, half the frame rate of ``pxc``. In a
continuous stream a result beat leaves every other cycle, 12 cycles after its beat was accepted and 13 after a
phase wait, within the 14 that the module's frame assembler allows. After back-pressure the beats held in the
skid buffer leave one a cycle. The last column of a beat takes its right neighbor from the next beat if that
beat is accepted within the first three cycles with ``pix_ready`` high, which lets the link leave up to two
cycles of gap after the continuous rate. A later beat leaves that neighbor missing, as the model expects.

Power
~~~~~

The chip feeds the stripes as in section Power: horizontal TopMetal2 straps, one of each net every 200 um, the
``VSS`` straps offset by 100 um from the ``VDD`` straps, with vias where a strap crosses a stripe of its own
net. On the outline of ``pxc_x2`` that gives 172 feed points for ``VDD`` and 175 for ``VSS``, which the IR-drop
check of sign-off assumes (``signoff/pxc_x2.power.toml``, made from the final layout by
``make x2-power-sources``). With that feed the static drop is 0.120% on ``VDD`` and 0.125% on ``VSS`` (run F22),
well inside the 0.5% that section Power takes for the block. No other strap pitch was run for ``pxc_x2``.

Power at the typical corner (1.20 V, 25 C) is 53.5 mW (run F22) while both lanes stream at one pixel a cycle,
averaged over the four back-to-back frames of the bench's workload run (``test=workload``, seed 1, 31.9 to
100.2 us of the run). The activity comes from the RTL simulation without cell delays, so glitch power is left
out. Of this, 18.6 mW is in the SRAMs, of which only the selected macro of a bank is enabled for an access, and
7.8 mW in the clock network. Leakage is 0.01 mW.

The block draws nothing on TopMetal2, so the chip's straps may cross it anywhere. They must keep the kit's
TM2.bR rule among themselves (section Power): 5 um between TopMetal2 lines where one is wider than 5 um and
they run side by side for more than 50 um.

Resets
~~~~~~

The resets, their synchronizers and their minimum length are those of section Resets and power-up. The chip
must hold ``rst_core_n`` and ``rst_reg_n`` low together, with both clocks running, for that length, and must
ignore the block's outputs until then.
A core reset that takes effect while the port register holds a beat loses the beat, whichever half is next, and
no result of it leaves. A half whose write-back was presented to a bank completes it at the first edge of the
reset, so within one beat the words of half 0 can hold their new values and those of half 1 their old ones,
each word whole. A register port reset alone never touches the core.

Scan
~~~~

Full scan uses eight chains, ``scan_in[i]`` to ``scan_out[i]``, of 3,637 flops in all. Chains 0, 2 and 5 hold 454
flops and chains 1, 3, 4, 6 and 7 hold 455. As in ``pxc``, chain 7 begins with the ``clk_reg`` flops and passes
to its ``clk_core`` flops through the lockup latch ``scan_lockup``, and the 29 spare flops are out of the chains
with their clocks tied. Shift mode and the scan ports' budgets are those of section Scan. A shift simulation of
the final netlist (``make x2-own-checks`` on F21's layout) passes 926 cycles at 50 ns through every chain and
checks 472 or 473 bits at each chain's output, none wrong. No ATPG pattern set is delivered, and patterns must
be generated for these chains.

In place of pxc
~~~~~~~~~~~~~~~

A chip that takes ``pxc_x2`` in place of ``pxc`` redoes the following:

- The floorplan, for the smaller outline and the LEF macro ``pxc_x2``.
- Pin access and the routes of the link, result, register and scan wires to the new pin places.
- The power straps over the block at the same pitch, and its own share of the IR drop with the new feed points.
- The merge, DRC and LVS with the new GDS, LVS and simulation with the new netlist.
- Its timing with the new SPEF and Liberty, the clock balance with the arrivals of section Clocks above, and
  its hold fixes at the block's inputs. The SDC files keep the constraints of ``pxc``.
- The scan patterns, for chains of new length and order.
- Firmware that reads ``ID`` sees 0x50584302, whose bits 7:0 give ``LANES`` = 2, and the frame rate halves at
  the same clock. The register map, the calibration access by pixel index and the fill are as in ``pxc``.

Hand-off views
~~~~~~~~~~~~~~

``make x2-views`` builds the hand-off set of ``pxc_x2`` from its final layout into ``build/x2/views``, as
``make views`` does for ``pxc`` (section Hand-off views), with every file named after the block:

========================================== =============================================================
File                                       Contents
========================================== =============================================================
``pxc_x2.gds``                             layout, merged with the kit's cell and SRAM layouts
``pxc_x2.lef``                             abstract of macro ``pxc_x2`` with its pin antenna areas
``pxc_x2.v``                               final netlist of module ``pxc_x2``, without fill cells
``pxc_x2_slow.lib``, ``pxc_x2_fast.lib``   timing models of cell ``pxc_x2`` at the slow and fast corners
``pxc_x2_slow.spef``, ``pxc_x2_fast.spef`` parasitics of the final layout at the slow and fast corners
``pxc_x2_func.sdc``, ``pxc_x2_shift.sdc``  constraints of the functional and scan shift modes
``slice/``                                 slice placement script, its 1,874 registers and their sites
========================================== =============================================================

``make x2-views-check`` holds each timing model to the layout within 2% or 10 ps. In run V5 the 581 arcs at
each corner differ by at most 1.8 ps at slow and 0.7 ps at fast. ``make x2-views-compare`` compares the set with
that of release 2.0. Pin names, directions, bus widths, layers, pin shape sizes and the supply pins are equal.
It lists what the derivative changes:

- the outline, 2218.08 x 1387.26 um against 2314.08 x 1447.74 um;
- the places of 289 of the 296 signal pins, none on another edge (``build/x2/views-compare/pins.txt``);
- the TopMetal1 stripes of the supply pins, 27 of ``VDD`` and 25 of ``VSS`` against 25 and 29;
- the values of the functional SDC that follow the period: ``clk_core`` at 8.333 ns against 7.5 ns, the scan
  port budgets of 3.3332 ns against 3.0 ns, and the bounds between the clocks and from ``rst_core_n`` of
  8.333 ns against 7.5 ns. These equal the values of ``pxc`` at 120 MHz (releases 1.0 to 1.3).

The shift constraints are equal. Every Liberty arc of the 2.0 set has its counterpart, with its change listed.

Release 2.1
-----------

Release 2.1 is release 2.0 with its power recovered: the same RTL, closed again at 133 MHz with clock gates on
the line buffers and the register file and a clock tree built for them. It drops in for 2.0. Its LEF abstract
has the same outline, the same 296 signal pins on the same layers and places and the same ``VDD`` and ``VSS``
stripes, and its functional and shift SDC files equal 2.0's (``make grade133lp-views-compare``, run V6). The
pins' antenna areas are the new layout's, and ``clk_reg`` gives its gate area at Metal4 and at Metal5, where
its two root buffers join. Every mask is new, so the chip takes the new GDS, netlist, SPEF and Liberty.

While the four lanes stream at 133 MHz the block draws 113.0 mW at the typical corner, against 119.8 mW for
2.0, 66.6 mW of it in the SRAMs as before (run F25). Between frames, 20 to 70 cycles after the last beat of the
stream while the bench reads ``STATUS``, the project's own power report gives 7.57 mW against 9.07 mW for
2.0 (``make power-idle``, figures of the flow's report, not of the sign-off command).

The Liberty views have the same pins and arcs as 2.0's, and 989 of the 1,180 arcs of the two corners move by
more than 2% (``build/grade133lp/views-compare/moved_arcs.txt`` lists each). At slow the minimum period of
``clk_core`` is 7.13 ns (2.0: 7.12), its latest clock tree path 1.80 ns (1.73); setup and hold of
``pix_data`` move by -0.58 to +0.53 ns, the clock to output of ``res_data`` by -0.47 to +0.30 ns, and that of
``res_valid`` by +0.26 ns. The chip reruns its timing and its hold fixes at the block's inputs with the new
views.

Scan holds 593 or 594 flops in each of the eight chains, in a new order, with the 73 spare flops out of the
chains. Each of the 156 new clock gates takes ``scan_en`` on its test enable, so shift opens every gate and
clocks every flop, as the lane gates do; capture keeps the functional enables. The scan shift check passes all
eight chains at 20 MHz through the new gates (own checks on run F25). Patterns must be generated for 2.1.

The clock arrivals of 2.1 replace those of section Release 2.0 (own checks on the layout of run F25, arrivals
midway between early and late):

========== ======== ========================= ========================= ==============
Corner     Clock    Registers (ns)            SRAM clock pins (ns)      Insertion (ns)
                    earliest / mean / latest  earliest / mean / latest
========== ======== ========================= ========================= ==============
slow       clk_core 1.456 / 1.590 / 1.892     1.345 / 1.383 / 1.411     2.005
typical    clk_core 0.932 / 1.023 / 1.193     0.859 / 0.882 / 0.899     1.268
fast       clk_core 0.627 / 0.691 / 0.797     0.575 / 0.591 / 0.601     0.850
slow       clk_reg  0.381 / 0.443 / 0.452     --                        --
typical    clk_reg  0.237 / 0.278 / 0.286     --                        --
fast       clk_reg  0.153 / 0.181 / 0.187     --                        --
========== ======== ========================= ========================= ==============

The SRAM clock pins lead their lanes' registers by 0.418 to 0.464 ns at slow, and skew over all ``clk_core``
sinks is 0.547, 0.334 and 0.222 ns. The static drop on the chip's feed of section Power is 0.150% (``VSS``) (run F25).

Release 2.0
-----------

Release 2.0 is the 133 MHz speed grade: the function of release 1.3, laid out anew and closed with ``clk_core``
at 7.5 ns. It drops in for 1.3. Its LEF abstract has the same outline (2314.08 x 1447.74 um), the same 296 signal
pins on the same layers and places and the same ``VDD`` and ``VSS`` stripes (``make grade133-views-compare``,
run V4), so the chip's floorplan, pin access and power feed stand. The pins' antenna areas are the new
layout's and differ on 108 pins. Every mask is new, so the chip takes the new GDS for its merge, DRC and LVS,
and the new netlist for LVS and simulation.

The constraints are those of 1.3 with ``clk_core`` at 7.5 ns: its period, the scan ports' budget in ``func``
(40% of the period, 3.0 ns) and the three bounds of one core period (the core reset pin and the two
register-handshake crossings). The pixel input (3.3 ns) and result output (4.2 ns) budgets are absolute times
and stay, so they take a larger share of the shorter cycle. The chip's ``clk_core`` at the block must run at
133 MHz or slower. The Liberty views have the same pins and arcs as 1.3's but new values: the minimum period
of ``clk_core`` is 7.12 ns at slow (7.99 ns in 1.3), setup of ``pix_valid`` and ``res_ready`` fell by 0.51
and 0.78 ns, while the clock to output of ``res_data`` moved by -0.25 to +0.37 ns and hold of ``pix_data``
rose by up to 0.49 ns. Every arc and its change is listed by ``make grade133-views-compare``. The chip reruns
its timing with the new SPEF and Liberty, and its hold fixes at the block's inputs with them. Scan patterns
must be generated for 2.0, whose chains hold 593 or 594 flops as before but in a new order, with the 76 spare
flops out of the chains.

The clock arrivals of 2.0 replace those of the section Clocks below (own checks on the layout of run F17, arrivals
midway between early and late):

========== ======== ========================= ========================= ==============
Corner     Clock    Registers (ns)            SRAM clock pins (ns)      Insertion (ns)
                    earliest / mean / latest  earliest / mean / latest
========== ======== ========================= ========================= ==============
slow       clk_core 1.439 / 1.515 / 1.768     1.268 / 1.303 / 1.320     1.879
typical    clk_core 0.926 / 0.977 / 1.136     0.815 / 0.842 / 0.860     1.212
fast       clk_core 0.621 / 0.664 / 0.764     0.549 / 0.571 / 0.587     0.817
slow       clk_reg  0.468 / 0.483 / 0.492     --                        --
typical    clk_reg  0.291 / 0.303 / 0.310     --                        --
fast       clk_reg  0.194 / 0.203 / 0.208     --                        --
========== ======== ========================= ========================= ==============

The SRAM clock pins lead their lanes' registers by 0.383 to 0.427 ns at slow, and skew over all ``clk_core``
sinks is 0.500, 0.321 and 0.215 ns. The block draws 119.8 mW at 133 MHz (typical corner, over the bench's
stream window) with a static drop of 0.21% on the chip's feed of section Power (run F17).

Release 1.3
-----------

Release 1.3 adds ``CONTROL`` bit 1, PEDESTAL_HOLD, which stops pedestal tracking during calibration runs
(specification, section Pedestal tracking; interface document, section Register map). It is made in metal
alone from the spare cells of release 1.2: every cell of 1.2 stays where it is, and only Metal1 to Metal5
and Via1 to Via4 change (``make change3-masks``). Firmware that calibrates with injected charge writes 3 to
``CONTROL`` before the first frame and 1 after the last; firmware that never sets the bit sees the block of
releases 1.1 and 1.2, and a read of ``CONTROL`` returns bit 1 as written.

Its views replace those of 1.2. The LEF abstract, both SDC files and the slice placement files are the same
as those of 1.2 byte for byte, so the chip's floorplan, pin access, power feed and constraints stand. The
Liberty views have the same pins and arcs; the largest moves are 14.2 ps at slow on ``reg_wdata[31]``, then
11.0, 9.7 and 8.1 ps on ``reg_wdata[0]``, ``reg_addr[0]`` and ``pix_data[16]``, and at most 4.9 ps at fast
(``make change3-views-compare``, run V3). No net or cell in the input cones of those pins was touched or
released by the edit (checked on the 1.3 netlist), and what moved them was not traced further. The chip
reorders the metal and via masks only and must take the new GDS for its merge, DRC and LVS, the new
netlist for LVS and simulation (15 spares now carry logic, and one scan chain is one flop longer), and the
new SPEF and Liberty for its timing, and rerun those checks. Scan patterns must be regenerated for the
longer chain.

Release 1.2
-----------

Release 1.2 adds 20 clusters of spare cells to the routed layout of release 1.1 (floorplan, section Spare
cells); the function is that of 1.1. Its views replace those of 1.1. The LEF abstract, both SDC files and
the slice placement files are the same as those of 1.1 byte for byte, so the chip's floorplan, pin access,
power feed and constraints stand. The Liberty views have the same pins and arcs; the largest moves are 15.4 ps at
slow on ``scan_out[6]``, then 7.9, 6.1 and 4.5 ps on ``res_data[30]``, ``res_data[38]`` and ``res_data[42]``,
and at fast 5.7 ps on ``scan_out[6]`` and at most 2.5 ps elsewhere (``make change2-views-compare``, run V2).
The edit rerouted 17 of the block's nets and added the tie nets' wires beside others; which of these moved
each arc was not traced. The chip must take the new GDS for its merge, DRC and LVS (360 cells more),
the new netlist for LVS and simulation (the spares stand in it, unconnected at their outputs), and the new
SPEF and Liberty for its timing, and rerun those checks. A later metal-only fix of the block will change the
GDS, netlist, SPEF and Liberty again, but no base layer, pin or outline.

Release 1.1
-----------

Release 1.1 changes one rule of the function (a dark pixel needs a valid previous frame) by an edit of the
routed layout of release 1.0 that adds one gate in each lane. Its views replace those of 1.0. The LEF
abstract of 1.1 equals that of 1.0 byte for byte, pins, antenna areas, size and obstructions included, and
the two SDC files are the same. The Liberty views have the same pins and arcs, and no value moved by more than
0.05 ps at slow or 0.03 ps at fast (``make change1-views-compare``, run V1). Nothing at the pins changes, so
the chip's placement and routing around the block stand. The chip must take the new GDS for its merge, DRC
and LVS, the new netlist for LVS and simulation, and the new SPEF and Liberty for its timing, and rerun those
checks. The clock arrivals, feed, resets and scan below hold for both releases.

Pins
----

======== ==================================================================================
Edge     Pins
======== ==================================================================================
west     ``clk_core`` and ``rst_core_n`` at the south end, then ``pix_valid``, ``pix_ready``,
         ``pix_sof``, ``pix_sol`` and ``pix_data[95:0]``
east     ``res_valid``, ``res_ready``, ``res_sof``, ``res_sol`` and ``res_data[95:0]``
north    ``clk_reg``, ``rst_reg_n`` and the ``reg_*`` port
south    ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``
======== ==================================================================================

Signal pins are on Metal3 on the west and east edges and on Metal2 on the north and south edges. Signals inside the block route on Metal1 to Metal5.
The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 stripes. The block draws nothing on
TopMetal2, which is left to the chip.

Clocks
------

``clk_core`` enters at the southwest corner and ``clk_reg`` on the north edge. Inside the block the
insertion from the ``clk_core`` pin to any sink is at most 2.7 ns and the skew at most 0.6 ns, SRAM clock
pins included. ``clk_reg`` is asynchronous to ``clk_core`` and needs no balance against it.

The port budgets count from the mean arrival of the clock at the block's registers. For them to hold, the
chip's tree must deliver each clock to the block's pin earlier than to the registers of the neighbors that
exchange data with the block, by the mean register arrival below at each corner. The figures are the
clock-tree check of ``make own-checks`` on the parasitics of run F6, as arrivals midway between early
and late (the derates' spread is not counted), with insertion as the latest late arrival.

========== ======== ========================= ========================= ==============
Corner     Clock    Registers (ns)            SRAM clock pins (ns)      Insertion (ns)
                    earliest / mean / latest  earliest / mean / latest
========== ======== ========================= ========================= ==============
slow       clk_core 1.434 / 1.494 / 1.669     1.337 / 1.381 / 1.416     1.770
typical    clk_core 0.931 / 0.970 / 1.069     0.864 / 0.892 / 0.916     1.138
fast       clk_core 0.635 / 0.663 / 0.720     0.585 / 0.602 / 0.619     0.769
slow       clk_reg  0.379 / 0.391 / 0.400     --                        --
typical    clk_reg  0.237 / 0.247 / 0.254     --                        --
fast       clk_reg  0.154 / 0.164 / 0.170     --                        --
========== ======== ========================= ========================= ==============

The SRAM clock pins lead their lanes' capture and write registers on purpose, by 0.195 to 0.239 ns at the
slow corner, 0.118 to 0.146 ns at typical and 0.075 to 0.094 ns at fast (Floorplan and clocking, section Clock tree).
Skew over all 4,668 ``clk_core`` sinks is 0.332 ns, 0.205 ns and 0.135 ns at the three corners.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, so the chip times its side from its own
clock pin without the block's insertion.

================================ =========== ===============================
Ports                            Clock       Budget outside the block
================================ =========== ===============================
``pix_*`` inputs                 clk_core    arrives 3.3 ns after the edge
``res_*`` outputs                clk_core    4.2 ns before the next edge
``reg_*``                        clk_reg     15 ns each way
``scan_*`` (shift mode)          both, 50 ns 20 ns each way
================================ =========== ===============================

Every input is taken as driven by an sg13g2_buf_4 and every output as loaded with 10 fF. ``rst_core_n`` and
``rst_reg_n`` are asynchronous.

Power
-----

The block's supply pins are its vertical TopMetal1 stripes of ``VDD`` and ``VSS`` (Floorplan and clocking,
section Power grid). The chip feeds them from horizontal TopMetal2 straps, one of each net every 200 um,
with the ``VSS`` straps offset by 100 um from the ``VDD`` straps, through vias where a strap crosses a stripe
of its own net. The IR-drop check of sign-off assumes exactly this feed: ``signoff/power_sources.py`` puts
a feed point at each such crossing of the final layout.

Power at the typical corner (1.20 V, 25 C) is 107.9 mW (run F6) while the four lanes stream at one pixel a
cycle, averaged over the four back-to-back frames of the bench's workload run (``test=workload``, seed 1,
32.0 to 66.0 us of the run, activity from the RTL simulation without cell delays, so glitch power is left
out). Of this, 60.2 mW is in the eight SRAMs and 9.4 mW in the clock network. Leakage
is 0.01 mW.

The static drop at that power is the sign-off command's, with the feed points of each strap pitch:

==================== ======================== ========================= ========
Strap pitch a net    Feed points (VDD / VSS)  Worst drop (VDD / VSS)    Run
==================== ======================== ========================= ========
200 um (the plan)    175 / 186                0.160% / 0.153%           F6
400 um               100 / 79                 0.178% / 0.184%           I1
800 um               50 / 54                  0.320% / 0.438%           I2
==================== ======================== ========================= ========

Halving the feed density adds little, since most of the drop lies in the block's own grid (the worst point
at the planned pitch and at 400 um is the same cell near the die's centre), while at 800 um the drop more
than doubles. Of the 3% that the specification allows each rail, the block takes 0.5%, which covers
its drop with straps as sparse as 800 um. The chip's grid from its supply pads to the straps over the block
may use the remaining 2.5%.

The block draws nothing on TopMetal2, so the chip's straps may cross it anywhere. They must keep the kit's
TM2.bR rule among themselves: 5 um between TopMetal2 lines where one is wider than 5 um and they run side
by side for more than 50 um, which applies to power straps and rings too.

Resets and power-up
-------------------

From power-up until a reset has acted, every output of the block holds an arbitrary value, and
``res_valid``, ``pix_ready`` and ``reg_ack`` may be high. The chip must hold ``rst_core_n`` and ``rst_reg_n``
low together, with both clocks running, for at least 8 cycles of ``clk_reg`` and 32 cycles of ``clk_core``,
whichever is longer (267 ns at the rated clocks), and must ignore the block's outputs until then. Each reset
acts at the second rising edge of its clock after its pin falls and ends at the second rising edge after the
pin rises. The ports' state in and after each reset, and what a reset of one domain alone does, are specified
in the interface document (Interface, section Resets).

Scan
----

Full scan uses eight chains, ``scan_in[i]`` to ``scan_out[i]``, of 593 flops each (4,744 in all) up to release 1.2.
From release 1.3 chain 7 has 594, with the PEDESTAL_HOLD register after ``u_regs.command_address[1]`` (4,745 in
all). Chain 7 begins with the 85 ``clk_reg`` flops and passes to its ``clk_core`` flops through one lockup latch
(``scan_lockup``, an sg13g2_dllrq_1 that is open while ``clk_reg`` is low). No chain ends on the first stage of a
synchronizer. In shift mode (``scan_mode`` and ``scan_en`` high) both clocks run at 20 MHz from one source, with
their rising edges together, the reset pins act directly, and every clock gate is held open. The scan ports then
have 20 ns each way, 40% of the 50 ns period, against the clock that serves each chain. In functional operation
``scan_mode`` and ``scan_en`` must be held low, and ``scan_in`` is ignored.

A shift simulation of the final netlist (``make own-checks``) passes 1,202 cycles at 50 ns through every
chain and checks 610 bits at each chain's output, none wrong; on 1.3 (``make change3-own-checks``) 1,204
cycles and 611 bits on chain 7. No ATPG pattern set is delivered.

Hand-off views
--------------

``make views`` writes the hand-off set from the final layout. Every timing view is written in a session that
holds only its own corner, so that no corner's delays enter another's view.

====================================== ==========================================================================
File                                   Contents
====================================== ==========================================================================
``pxc.gds``                            layout, merged with the kit's cell and SRAM layouts
``pxc.lef``                            LEF 5.8 abstract with the pin antenna areas given below
``pxc.v``                              final netlist, without fill cells
``pxc_slow.lib``, ``pxc_fast.lib``     timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners
``pxc_slow.spef``, ``pxc_fast.spef``   parasitics of the final layout, the kit's extraction with its capacitance
                                       12 % up and down
``pxc_func.sdc``, ``pxc_shift.sdc``    constraints of the functional and scan shift modes, with the port budgets
                                       tied to a register clock pin at the mean clock arrival
``slice/slice_placement.tcl``          slice placement script
``slice/registers.txt``                the 3,032 slice registers by lane and group
``slice/sites.txt``                    each slice register's site in microns
====================================== ==========================================================================

``make views`` writes the set of release 2.0 into ``build/grade133/views``, and ``make views-1.3`` to
``make views-1.0`` those of releases 1.3 to 1.0 into ``build/change3/views``, ``build/change2/views``,
``build/change1/views`` and ``build/views``. Logs, the constraints that the models are written from and the abstract as
first written stay in ``work/`` of each and are not part of the set.

The slice placement runs on its own in any session of an OpenROAD-compatible tool that holds the
block, such as the database of a later ECO read from its DEF. Set ``slice_action`` to ``place`` and
source ``slice/slice_placement.tcl``, which reads ``registers.txt`` and ``sites.txt`` from its own
folder. It matches each listed register to a flop of the netlist by name, leaving out the suffix that
synthesis appends, and stops if a listed register is missing or a lane pipeline flop is not listed.
It then sets every register on its site and locks it, before the remaining cells are legalized
around them. Sourced again with the default ``slice_action`` of ``check``, it measures every register
against its site and fails beyond 5 um. ``make views`` runs the check on the final database. In run F6
it matched all 3,032 listed registers with none unmatched and found each on its site.

Pin antenna values
------------------

Each signal pin of the abstract carries the gate area behind it (inputs) or its driver's diffusion
area (outputs), so that the chip's router can protect the nets that enter or leave the block. The
areas are summed from the kit's cell LEF over the cells on each port's net, and are given at the
highest routing layer that the net reaches inside the block, because the gate joins the pin only once
that layer is made. ``make views`` fails if a port gets no value or if the abstract writer's own value
differs from the sum. The partial metal areas and cumulative ratios that the writer adds are kept.

=================================== ========= ===================================== ================
Pins                                Kind      Area (um2)                            Layer
=================================== ========= ===================================== ================
``pix_data[95:0]``                  gate      0.1807, and 0.1092 on bits 33, 34,    Metal3
                                              59, 61 and 64
``pix_valid``, ``pix_sof``          gate      0.2132                                Metal3
``pix_sol``                         gate      0.3146                                Metal3
``res_ready``, ``rst_reg_n``        gate      0.7254                                Metal3
``rst_core_n``, ``reg_we``          gate      0.1807                                Metal3
``reg_req``                         gate      0.1807                                Metal2
``reg_addr[5:0]``                   gate      0.1807                                Metal2 to Metal4
``reg_wdata[31:0]``                 gate      0.1807                                Metal2 to Metal4
``clk_core``                        gate      1.4508                                Metal3
``clk_reg``                         gate      2.9016                                Metal5
``scan_en``                         gate      0.1807                                Metal5
``scan_mode``                       gate      0.4953                                Metal4
``scan_in[7:0]``                    gate      0.1807 on bits 1 to 6, 0.1092 on      Metal2, Metal3
                                              bit 0, 1.4508 on bit 7
every output                        diffusion 0.7086                                Metal2 to Metal4
=================================== ========= ===================================== ================

The outputs are ``pix_ready``, ``res_*`` (Metal3), ``reg_ack``, ``reg_err`` and ``reg_rdata[31:0]``
(Metal2 to Metal4) and ``scan_out[7:0]`` (Metal2 and Metal3), each driven by an sg13g2_buf_1. The
layer of each pin is in the abstract. The values are those of ``make views`` in run F6, the same as at commit
``46f01d1``.
``make pin-antenna-bad`` gives the step a cell LEF whose sg13g2_buf_1 has no gate area, and the step
stops with 140 of the 296 ports without a good value.

Timing models
-------------

``pxc_slow.lib`` and ``pxc_fast.lib`` give every port arc against the ideal clock at the block's
clock pin, with the block's insertion delay inside: setup and hold of each input against the clock
that captures it, and the clock to output delay of each output at its latest and earliest. They are
written from ``pxc_func.sdc`` without its driving cells, and the figures below take every input with
an ideal edge and every output at 10 fF. Scan ports are modeled in functional operation, where they
are timed like the other ports. No model is written for scan shift, whose constraints are in
``pxc_shift.sdc``. ``scan_en`` and ``scan_mode`` are held by case
analysis in both modes and have no arc.

The setup and hold values already contain the block's 5 % OCV, and the clock to output tables do
not. The chip must therefore time the block's instance with the block's cell derates
(``set_timing_derate -late 1.05 -cell_delay`` and ``-early 0.95``). Without them, the latest clock to
output reads 5 % short and the earliest 5 % long.

``make views-check`` times each model in a bare top and then the block on its final layout, with the
kit's Liberty, the SPEF of the same corner and propagated clocks, each corner and each side in a
session of its own and both under the same constraints and derates. It compares all 581 arcs and
fails on a difference beyond 2 % or 10 ps, whichever is larger, on a missing arc, on a port without
an arc and on a value that it cannot read. In run F6 both corners passed for release 1.0, as at commit
``46f01d1``, and in run V1 for release 1.1 (``make views-check-1.0`` and ``make views-check``). The largest
difference was 1.9 ps at the slow corner and 0.7 ps at the fast corner in both, each on the latest clock to
output of a scan output. ``make views-check-bad`` checks the slow model against the fast layout,
which the check refuses with 575 of the 581 arcs outside the limit.

The tables give the worst port of each group, in ns, as the chip sees the model with the block's
derates applied. The layout's values differ from these by at most 2 ps. A positive setup value is
the time by which the data must arrive before the clock edge at the block's pin, and a positive hold
value the time for which it must stay after that edge.

=================== ========== ========== ========= ========== =========
Inputs              Clock      Setup slow Hold slow Setup fast Hold fast
=================== ========== ========== ========= ========== =========
``pix_data[95:0]``  clk_core   1.091      0.730     0.240      0.398
``pix_valid``       clk_core   2.492      0.552     0.819      0.324
``pix_sof``         clk_core   2.468      0.422     0.927      0.302
``pix_sol``         clk_core   2.159      0.502     0.796      0.335
``res_ready``       clk_core   2.397      0.794     0.827      0.420
``reg_req``         clk_reg    3.373      -0.552    1.268      -0.179
``reg_we``          clk_reg    0.941      -0.618    0.315      -0.197
``reg_addr[5:0]``   clk_reg    1.115      -0.450    0.378      -0.141
``reg_wdata[31:0]`` clk_reg    1.090      -0.491    0.367      -0.152
``rst_core_n``      clk_core   -0.161     none      -0.126     none
``rst_reg_n``       clk_reg    0.318      none      0.116      none
``scan_in[6:0]``    clk_core   0.009      0.793     -0.132     0.422
``scan_in[7]``      clk_reg    0.301      none      0.122      none
=================== ========== ========== ========= ========== =========

=================== ========== ========= ========= ========= =========
Outputs             Clock      Max slow  Min slow  Max fast  Min fast
=================== ========== ========= ========= ========= =========
``pix_ready``       clk_core   2.562     2.166     1.075     0.904
``res_valid``       clk_core   2.579     2.192     1.097     0.929
``res_sof``         clk_core   2.548     2.186     1.087     0.927
``res_sol``         clk_core   2.578     2.209     1.097     0.934
``res_data[95:0]``  clk_core   2.694     1.903     1.136     0.826
``reg_ack``         clk_reg    0.934     0.782     0.382     0.320
``reg_err``         clk_reg    1.011     0.841     0.406     0.338
``reg_rdata[31:0]`` clk_reg    1.079     0.718     0.426     0.301
``scan_out[7:0]``   clk_core   3.792     2.316     1.498     0.967
=================== ========== ========= ========= ========= =========

The block's own constraints bound ``rst_core_n``, ``rst_reg_n`` and the path from ``scan_in[7]`` into
``clk_reg`` by a maximum delay that leaves out clock latency, and have no hold check on them. A
Liberty check is always taken against the clock pin, so the models give these arcs with the
capturing clock's latency inside, like the others, and the check compares them so. A chip constraint
that also leaves out clock latency on these pins reads them optimistic by that latency, which
``make views-check`` prints: 1.402 ns (slow) and 0.642 ns (fast) on ``rst_core_n``, 0.229 ns and
0.107 ns on ``rst_reg_n``, and 0.227 ns and 0.105 ns on ``scan_in[7]``. The path from ``rst_core_n``
into the scan reset bypass, which ``scan_mode`` holds off in functional operation, has no arc.

Not checked
-----------

- The DRC density rules were not run.
- The SRAMs are black boxes in LVS, so their insides were not checked. Their timing is the kit's Liberty
  at each corner.
- Power leaves out glitches, since the activity comes from a simulation without cell delays.
- No ATPG was run, so fault coverage is not known.
