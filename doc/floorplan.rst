Floorplan and clocking
======================

The block is a landscape rectangle with four rows of two SRAMs. Pixels enter at the west edge, each lane's
pipeline runs east along its own macro row, and results leave at the east edge. The outline, macro places, pins,
grid and slice sites are set by the scripts in ``flow/`` from queries on the netlist, with the sizes below.

Outline
-------

The outline follows from the cell area of synthesis at 54% utilization, counted as cells and macros over the
core, with a width of 1.6 times the height.

======================================== ================ ==============================================
Item                                     Area (um2)       Source
======================================== ================ ==============================================
standard cells after synthesis           406,669          ``make synth`` on the RTL of ``d5ce66a``
growth from scan flops                   94,683           each flop swapped for sg13g2_sdfrbp_1
allowance for the clock tree, hold       61,000           15% of the synthesized cell area
cells and repair
eight SRAMs                              1,200,819        8 x 784.48 x 191.34 um
total                                    1,763,171
core at 54%                              3,265,132
======================================== ================ ==============================================

The core is then 2293.92 x 1425.06 um and the die 2314.08 x 1447.74 um (aspect 1.598, within a row and a site
of 1.6). Utilization after detailed placement was 53.6%, measured by ``checks/floorplan_check.py`` on the placed
DEF.

Macro rows and bands
--------------------

Each SRAM is 784.48 um wide and 191.34 um high, with its pins on one long edge. The four rows stack 765.4 um of
macros in 1425 um of core height:

======= ================= ======================= ========================================================
Row     Lane              Position                Pins face
======= ================= ======================= ========================================================
0       lane 0            on the south edge       north, into band A
1       lane 1            middle, south of row 2  south, into band A
2       lane 2            middle, north of row 1  north, into band B
3       lane 3            on the north edge       south, into band B
======= ================= ======================= ========================================================

Bank 0 of each lane is the west macro and bank 1 the east one. The two banks of a row stand 60 um apart, a
seam that is blocked to cells because the only routes between the bands pass through it. Pin edges keep a
40 um halo and the other edges 10 um. The two bands between the rows are each about 290 um high after their
halos and run the full core width, so a lane's first stages lie in the west end column and its last in the
east one. The end columns beside the macro span are about 333 um wide. The west column holds ``pxc_input``,
``pxc_control``, the register logic under the north pins and the gates that merge the two bands, and the east
column holds ``pxc_output``.

Each lane's pipeline registers stand in bit-ordered columns, one group of columns a stage, in its band along
its own macro row. The capture registers stand in rows along each macro's pin edge, in pin order.
``flow/slice/registers.txt`` lists the 3,032 registers that are placed so. It is made by
``flow/slice/generate_list.tcl`` from the synthesized netlist, and ``checks/slice_check.py`` fails if any
listed register lies more than 5 um from its site.

Pins
----

The pixel stream is on the west edge with ``clk_core`` and ``rst_core_n`` at its south end, beside the chip's
clock pad and link receivers. The result stream is on the east edge, the register port with ``clk_reg`` and
``rst_reg_n`` on the north edge, and the scan ports on the south edge.

Power grid
----------

Metal1 rails are tied to vertical TopMetal1 stripes of 2.2 um at a 90 um pitch, which carry the block's
``VDD`` and ``VSS`` pins. Horizontal Metal5 stripes of 2 um at a 20 um pitch cross the SRAMs' upright Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 stripes. The TopMetal1 stripes are narrow
because the via stack under each one blocks Metal2 to Metal4 across its width. Nothing is drawn on TopMetal2.
The chip feeds the grid where its TopMetal2 straps cross the TopMetal1 stripes. The IR-drop check assumes
straps of each net every 200 um, offset by 100 um between ``VDD`` and ``VSS``
(``signoff/power_sources.py`` writes these feed points).

Clock tree
----------

The plan drew a buffered trunk from the ``clk_core`` pin at the southwest corner up the west end column, with a
branch along the middle of each band and one to the east column. The tree builder, bounded to a skew of
0.25 ns and the cells' fanout of 8, instead runs the root from the southwest pin to a buffer near the die centre,
which branches to the middle of each band, the west column and the east column. It meets both targets, so no
trunk of its own was drawn. The lane gates are moved to the middle of their own sinks before the tree is built,
since placement had left them at the west end.

Each SRAM's clock pin is taken out of the tree while it is built, and then gets its own buffer fed from the
first level below its lane's memory gate. That tap leads the lane's capture and write registers by about 0.2 ns
at the slow corner, the most that one level gives. The lead helps the macro's read path and its input hold
time, which is 0.8 to 1.1 ns at the slow corner against about 0.35 ns from a register beside the pins. Hold
repair adds delay cells for the rest, 542 hold cells in all (353 of them delay cells), fewer than the plan's
estimate of about 1,100.

========== ============== ========== ======================= ======================= ===============
Corner     Insertion (ns) Skew (ns)  Registers (ns)          SRAM clock pins (ns)    SRAM lead (ns)
========== ============== ========== ======================= ======================= ===============
slow       1.770          0.332      1.434 / 1.494 / 1.669   1.337 / 1.381 / 1.416   0.195 to 0.239
typical    1.138          0.205      0.931 / 0.970 / 1.069   0.864 / 0.892 / 0.916   0.118 to 0.146
fast       0.769          0.135      0.635 / 0.663 / 0.720   0.585 / 0.602 / 0.619   0.075 to 0.094
========== ============== ========== ======================= ======================= ===============

These figures are the clock-tree check of ``make own-checks`` (``checks/clock_tree.tcl``) on the parasitics of
the whole sign-off run F6, over the 4,668 sinks of ``clk_core``. Insertion is the latest late arrival,
with derates. Skew and the register and SRAM columns (earliest, mean and latest) use arrivals midway between
early and late, so that the derates' spread is not counted as skew. The lead is the mean arrival at a bank's
64 capture registers and its lane's 52 write registers less the arrival at the macro's clock pin, over the
eight macros. ``clk_reg`` reaches its 85 registers at 0.379 to 0.400 ns at the slow corner.
