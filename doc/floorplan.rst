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
40 um halo and the other edges 10 um. Each band between the rows is 319.8 um high, 239.8 um (62 rows) inside
its pin halos (``make compact-baseline``, on the layout of run F14), and runs the full core width, so a lane's first stages lie in the west end column and its last in the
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

Spare cells
-----------

Release 1.2 adds clusters of spare cells to the routed layout of release 1.1, so that a later fix can be
made by changing metal and vias alone, without new base masks. The spares carry no function: their inputs
are tied low and their outputs are open until a fix uses them. The edit and its attempts are in the run
record Change 2.

Mix
~~~

A late fix in this design most likely changes a condition in the resolver, the pedestal tracker or the
control (a missing or inverted term, as change 1 was), a bit of the combiner's arithmetic or of a compare,
a select, or the timing of one signal by a cycle. Each cluster therefore offers:

=========================== ======= ===============================================================
Cell                        Count   For
=========================== ======= ===============================================================
``sg13g2_inv_1``            2       an inverted term, or with a NAND or NOR an AND or OR
``sg13g2_buf_2``            2       a long wire to a spare, or a delay
``sg13g2_nand2_1``          2       a gating term
``sg13g2_nor2_1``           2       a gating term (change 1's AND of TRACK and PREV_VALID is one)
``sg13g2_a21oi_1``          1       an AND-OR term, a carry
``sg13g2_o21ai_1``          1       an OR-AND term, a carry
``sg13g2_mux2_1``           1       a changed select or a bypass
``sg13g2_xor2_1``           1       a sum bit or a compare
``sg13g2_xnor2_1``          1       an equality bit or a compare
``sg13g2_sdfrbp_1``         1       a register of a pipeline stage (the design's register cell)
``sg13g2_tielo``            4       ties for the inputs of the cluster, at most 8 inputs each
=========================== ======= ===============================================================

The cells stand in four blocks, each with its tie cell in the middle: the flop with the mux, the
inverters, buffers and NAND gates, the NOR gates with the AOI, and the OAI with the XOR and XNOR. A
cluster is 14 spares and 4 tie cells: enough for several one-gate fixes like those of change 1, or one
fix of a few gates and a register.

Spare flops stay out of the scan chains: SCE and SCD are tied low as well as D, CLK and RESET_B, so
the flop is held in reset with its clock stopped. A fix that uses one breaks the ties and wires CLK to a
nearby leaf net of ``clk_core``, RESET_B to the synchronized reset of that part of the design, SCE to a
``scan_en`` net, and SCD to the Q of a chain flop beside it, whose next flop then takes its SCD from the
spare's Q. That adds one sink to the tree, which the frozen check of the later release lists under its
exceptions, and one flop to a chain, so that full scan holds.

Count and places
~~~~~~~~~~~~~~~~

There are 20 clusters, 280 spares and 80 tie cells: 360 cells, 1.1% of the 32,361 routed cells of
release 1.1. Wherever the block's size is compared with the specification's about 32,000 cells, the
spares are counted apart: the sign-off command's cell count of 1.2 includes them, and the README and
release notes give both figures. The number of clusters is set by the reach below: with 18 clusters
the same search left the worst register 302 um or more from a spare of some type, since the lanes'
capture registers run along the whole 1,600 um of each macro row.

Clusters are placed from the data flow. Each lane has one among the registers of its input capture
and resolver stages (``laneNcapture``), one among those of its pedestal and write-back stages
(``laneNpedestal``) and one among its combiner stages (``laneNcombiner``); band A (lanes 0 and 1) and
band B (lanes 2 and 3) each have one more along the capture rows at the west end (``bandAcapture``,
``bandBcapture``). The west column has two for the input port (``inputsouth``, ``inputnorth``) and one
for the control and the register port (``control``), and the east column three for the output
formatter (``outputsouth``, ``outputmiddle``, ``outputnorth``). The two lanes of a band share its area,
so a cluster serves both. The blocks go on sites clear of other nets' Metal1 and Via1. Each cluster's
place, as the mean of its four blocks' places (um, from the plan of run record Change 2):

============== ============ ============== ============ ============== ============ ============== ============
Cluster        Place        Cluster        Place        Cluster        Place        Cluster        Place
============== ============ ============== ============ ============== ============ ============== ============
lane0capture   592, 268     lane1capture   798, 373     lane2capture   982, 1010    lane3capture   669, 1042
lane0pedestal  990, 424     lane1pedestal  1264, 366    lane2pedestal  1482, 1021   lane3pedestal  1244, 1093
lane0combiner  1488, 342    lane1combiner  1791, 367    lane2combiner  1958, 1152   lane3combiner  1682, 1086
bandAcapture   523, 392     bandBcapture   902, 1119    inputsouth     310, 404     inputnorth     313, 843
control        297, 1174    outputsouth    2032, 342    outputmiddle   2163, 660    outputnorth    2084, 945
============== ============ ============== ============ ============== ============ ============== ============

Reach
~~~~~

A fix wires a spare in among existing cells, so the wire runs from the register's logic to the spare
and back: at most twice the distance from the register to the cluster. The budget for that wire comes
from the block's worst setup slack at the slow corner, +0.820 ns (run F8): one spare gate takes up to
0.36 ns (``sg13g2_xor2_1`` into 23 fF, slow Liberty), and 0.06 ns is kept as margin, which leaves
0.40 ns for the wire. Routed wire has 0.150 fF per um at the slow corner (the slope of net capacitance
over routed length of the 2,302 nets longer than 200 um, in the slow parasitics of run F8, by
``eco/change2/wire_capacitance.py``), and a driver of drive strength 1 adds 4.4 ps per fF there
(``sg13g2_buf_1``, ``sg13g2_inv_1`` and ``sg13g2_nand2_1`` between 23 and 108 fF), so a um of wire costs
0.66 ps. 0.40 ns buys about 600 um of wire, and the reach is therefore 300 um, measured from cell centre
to cell centre in x plus y.

``eco/change2/reach.py`` measures it on the layout: for each of the 4,744 registers and each type of
the mix, the distance to the nearest spare of that type. On the 1.2 layout
(``make change2-reach``) every register lies within reach of every type:

=========== ======= ======================= =============================================
Type        Spares  Worst distance (um)     Register
=========== ======= ======================= =============================================
INV         40      292.9                   ``g_lane[3].u_lane.capture_bank0[18]``
BUF         40      287.0                   ``g_lane[0].u_lane.capture_bank0[62]``
NAND2       40      291.4                   ``g_lane[0].u_lane.capture_bank0[62]``
NOR2        40      281.3                   ``g_lane[2].u_lane.capture_bank0[12]``
AOI21       20      282.1                   ``g_lane[2].u_lane.capture_bank0[12]``
OAI21       20      286.0                   ``g_lane[3].u_lane.capture_bank0[19]``
MUX2        20      297.4                   ``u_output.entry_beat[235]``
XOR2        20      287.0                   ``g_lane[0].u_lane.capture_bank0[62]``
XNOR2       20      287.2                   ``g_lane[3].u_lane.capture_bank0[20]``
flop        20      292.1                   ``g_lane[1].u_lane.capture_bank1[4]``
=========== ======= ======================= =============================================

The capture rows' middle registers and the output formatter's far corner are the farthest. The check
fails if any register lies beyond 300 um of some type; ``make change2-reach-bad`` takes the lane 2
pedestal cluster out of the DEF and sees it fail (27 registers beyond 300 um of an inverter,
and up to 340 um from a NAND2).

Using a spare in metal alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix after the base masks may change Metal1 to Metal5 and Via1 to Via4, the layers that the block's
signals use. Activ, GatPoly, the implants and Cont stay, and so do TopMetal1 and the grid. The later
release's sign-off configuration keeps ``base_layers`` in its frozen check (the same cells in the same
places, fill cells too), besides the ports, pins, outline and clock tree.

Each spare input is joined to its block's tie cell by a short wire. A fix cuts that wire at the input
and routes its own net to the pin; the tie cell stays, driving the inputs that are still tied, or
nothing. Outputs are open, so a fix only routes to them. The spares and the tie nets are marked
dont_touch in the database, and their names (``spare_CLUSTER_KIND_N``, ``spare_CLUSTER_low_N``) say
what they are, so that no repair step or later edit resizes, buffers or removes them; the edit that
uses a spare clears the mark of that cell alone, and a tie net keeps its mark once its wire to the used
pin is cut. Each net that gains a pin must stay within 7 loads, below the library's fanout limit of 8,
since no cell may be added to split it.

Spares used by release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 (change 3, PEDESTAL_HOLD) uses 15 spares in metal alone, from the list that its plan writes
(``make change3-plan``, run record Change 3). The own checks read that list: the clock tree check counts
the used flop as a sink, the floorplan and scan checks expect it in its chain, and the reach leaves the
used spares out.

=========================== ======================= ====================================================
Cluster                     Spares used             Function
=========================== ======================= ====================================================
``control``                 ``flop_0``, ``mux2_0``  PEDESTAL_HOLD register and its load mux, in the scan
                                                    chain between ``u_regs.command_address[1]`` and
                                                    ``u_regs.response_data[30]``
``control``                 ``a21oi_0``, ``inv_1``  read data bit 1 at address 0x01
``control``                 ``buf_0``               inverse of the hold bit, towards the lanes
``lane3pedestal``           ``buf_1``               inverse of the hold bit, to lanes 2 and 3 and on to
                                                    lanes 0 and 1
``lane3pedestal``           2 ``nand2``, 2 ``inv``  hold term at ``stage3_track`` of lanes 2 and 3
``lane1pedestal``           ``buf_1``               inverse of the hold bit, to lanes 0 and 1
``lane1pedestal``           2 ``nand2``, 2 ``inv``  hold term at ``stage3_track`` of lanes 0 and 1
=========================== ======================= ====================================================

265 spares are left. ``make change3-inventory`` measures their reach on the 1.3 layout and lists the
registers that lost a type within 300 um; its table is in the run record Change 3.

The routed nets of change 3 tested the reach derivation above (run record Change 3, section New nets).
Their wire capacitance in the flow's slow extraction came to 0.19 to 0.22 fF per um, against the 0.150 fF
per um of the derivation, with most of the long nets on Metal4 and Metal5; the cause was not traced. At
that slope a driver of strength 1 costs about 0.9 ps per um, and the 0.40 ns budget buys about 440 um of
wire, a reach of about 220 um. A fix that needs a spare between 220 and 300 um away should therefore use
a spare BUF2 on the way, or check its slack before it routes.

Speed grade 133
---------------

Release 2.0 is the function of release 1.3 laid out anew with ``clk_core`` at 7.5 ns, in the same outline,
macro rows, bands and pins. The settings of the grade are in ``grade133/settings.tcl``, read after those
of the flow. Macros, bands, slice sites, clock trunk and power grid are those of 1.x. The items below
differ, each for a path or check named in run record Speed grade 133.

Pins
~~~~

The flow's pin plan places pins from the netlist, and on the grade's netlist it moved 246 of the 296
signal pins. The grade's floorplan therefore places every signal pin from ``grade133/pin_places.txt``,
written from the routed 1.3 layout by ``make grade133-pin-places``, with its layer, centre and size.
``clk_core`` and ``rst_core_n`` stay fixed and the others placed, as in 1.3.

Reset and accept trees
~~~~~~~~~~~~~~~~~~~~~~

The core reset leaves its synchronizer's scan bypass mux for 3,907 pins up to release 1.3 and 3,494 from
release 1.4, where 3,487 asynchronous clears and the synchronous clears of change 4 take it. In 1.x the
placement's repair buffered it in chains up to 41 buffers deep, and at 7.5 ns its recovery had +0.38 ns at
sign-off. The grade builds a tree of four levels in the placement stage (``flow/fanout_tree.tcl``, setting
``fanout_trees``): a buf_16 beside the mux, then buf_8, buf_4 and buf_2, at most eight loads a buffer,
each buffer on the load nearest its group's centroid, 500 to 560 buffers in all. No reset register is
added, so every core register still leaves reset at one edge, and the scan bypass acts on every
asynchronous clear. The synchronizer's output stage also drives, before the bypass, the gates of the stream
outputs and of the lanes' bank requests, about 110 pins, on a net that the repair buffers.

The accept term of ``pix_valid`` (with the ready register) loads 241 enable muxes of the input port. Synthesis
built it as three copies with their own repeaters, in the releases of change 4 at times as copies of the term and
of its complement, and placement's repair grew those to 54 repeaters at up to nine levels. The grade keeps one copy
and hangs the loads from a tree of three levels in the west column: the true loads from a buf_8 beside the gate,
the inverted ones from an inv_8, then buf_4 and buf_2. The trees' nets and buffers are marked dont_touch, so that
later repair does not rebuild them as chains.

SRAM clock lead
~~~~~~~~~~~~~~~

At 7.5 ns the SRAM read to capture paths bind. In 1.x each SRAM clock pin is tapped from the first net
below its memory gate, which reaches the pin only about 0.13 ns ahead of the lane's capture and write
registers (setting ``sram_clock_lead`` of 0.2 ns, not reached). The grade asks for 0.3 ns, and where no
tap gives it, moves the registers on that first net one ``sg13g2_buf_16`` later (setting
``sram_register_delay``). The routed lead is 0.37 to 0.43 ns at slow, and the skew with the SRAM pins in
is 0.49 ns, within the 0.6 ns limit. A buf_4 there gave 0.55 ns of lead and 0.76 ns of skew.

Scan enable
~~~~~~~~~~~

The lane gates move to the middle of their sinks in the clock tree stage, after placement buffered
``scan_en``, and their SCE pins then read up to 3.0 ns of slew at sign-off, above the library's 2.5 ns.
The grade buffers ``scan_en`` again after the move (setting ``tree_case_ports``).

Spare cells
~~~~~~~~~~~

The grade's spares are placed by the flow, not added by a fix later: ``flow/spares.tcl`` runs in the
placement stage after the chains are stitched and the large nets buffered, and detailed placement
legalizes the spares with the rest. Its cluster table is the setting ``spare_clusters``, which is empty
for releases 1.0 to 1.3. Each cluster has the mix of section Spare cells above, 14 spares and 4 tie
cells, with every input tied low and every output open. The four blocks are regrouped so that they are
of similar width, one block a row in four rows centred on the cluster's place, with the flop's block in
a middle row:

===== ============================================================================ ======
Block Cells                                                                        Inputs
===== ============================================================================ ======
0     2 x ``sg13g2_nand2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2``, tie             8
1     ``sg13g2_sdfrbp_1``, ``sg13g2_inv_1``, tie                                   6
2     ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_inv_1``, ``sg13g2_xnor2_1``,   8
      tie
3     2 x ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_buf_2``, tie             8
===== ============================================================================ ======

The combinational spares, their tie cells and the tie nets of blocks 0, 2 and 3 are marked dont_touch.
The spare flop and its block's tie net are left unmarked, because the tree builder stops on a
dont_touch flop. The flop's clock is tied, so no repair step has a reason to change it.

Spare flops stay out of the scan chains, as in release 1.2. They are created after stitching, with D,
SCD, SCE, CLK and RESET_B tied low, so each is held in reset with its clock stopped. A spare flop in a
chain would need a live clock, adding 76 sinks to the tree and 76 shift paths, while testing nothing of
the function as long as it is unused. A fix that uses one stitches it into the nearest ``clk_core``
chain segment in metal, as release 1.3 did, so full scan holds after the fix. The placement check
accepts the spare flops' clock pins as the only unclocked register pins, and fails on any other.

Reach
~~~~~

The reach is derived as for release 1.2, with the grade's own figures:

============================================== =========== =====================================================
Item                                           Value       Source
============================================== =========== =====================================================
setup slack that a fix's path must keep        0.67 ns     sum of the three rows below
one spare gate                                 0.36 ns     ``sg13g2_xor2_1`` into 23 fF, slow Liberty
margin                                         0.06 ns     as for release 1.2
wire to the spare and back                     0.25 ns     budget of the grade, a parameter
wire capacitance at the slow corner            0.21 fF/um  new wires of release 1.3 (0.19 to 0.22 fF/um)
delay of a drive-1 driver                      4.4 ps/fF   as for release 1.2
cost of wire                                   0.92 ps/um  0.21 x 4.4
wire length                                    270 um      0.25 ns / 0.92 ps per um
reach                                          135 um      half the wire, cell centre to cell centre in x plus y
============================================== =========== =====================================================

The 0.25 ns budget is smaller than the 0.40 ns of release 1.2. At 7.5 ns the block's worst setup slack
(+0.472 ns, run F17) is below a gate and its margin, so no block-wide figure exists. A fix is instead
limited to paths that keep 0.67 ns of slack at the slow corner, and a path with less needs its own timing
check before the fix is routed. The capacitance of 0.21 fF/um per um of x plus y distance is what the new wires of release 1.3
measured. Sign-off's slow extraction gives 0.13 to 0.18 fF/um of routed wire by layer (run record Speed
grade 133: parasitics against sign-off), and routes run longer than the distance between their pins, so
0.21 fF/um is kept. When either figure changes, the reach is ``GRADE133_REACH_UM`` in
``grade133/spares.mk`` and the table is made again by ``make grade133-spare-plan``.

Clusters and places
~~~~~~~~~~~~~~~~~~~

The clusters are planned from the data flow by ``grade133/spare_clusters.py`` on the grade's global
placement. Each lane has a string of clusters along the middle of its pipeline rows, from its input
stage to its result stage, which also serves its capture and write registers along the macro's pin
edge about 50 um away. The west end column has a string for the input port, the control and the
register port, and the east end column one for the output formatter. Each register is served by the
nearest string, and each string gets the fewest clusters that keep all its registers within 117 um of
a cluster's place (the reach less 18 um for the spread of a cluster's cells and for legalization). A
place is taken only where the four rows exist outside every placement blockage and clear of the slice
registers. A cluster is named after the registers that it serves most.

With a reach of 135 um this gives 76 clusters on the grade's current global placement (the table of
``grade133/settings.tcl``, made by ``make grade133-spare-plan``):

================ ============================================================== ==========
String           Clusters (x in um)                                             y (um)
================ ============================================================== ==========
lane 0           entry 346, 486, 838; linebuffer 620, 723, 960; resolver 1090,  300
                 1234; combiner 1375, 1510, 1669, 1812, 1947, 2240; output 1992
lane 1           entry 346, 490, 843; linebuffer 639, 723, 970, 1082; resolver  430
                 1235; combiner 1379, 1529, 1681, 1825, 2239; output 1973
lane 2           entry 346, 488, 723, 839; linebuffer 622, 967, 1100; resolver  1020
                 1242; combiner 1377, 1512, 1671, 1814, 1949; output 2119
lane 3           entry 357, 483; linebuffer 618, 735, 852, 987, 1090; resolver  1145
                 1231, 1365; combiner 1499, 1648, 1779, 1825, 1959; output 2115
west column      register 265, 388, 542, 1112, 1218, 1351; input 670, 793, 910,  x 265
                 1031 (y in um)
east column      output 419, 551, 642, 699, 754, 874, 1010, 1140 (y in um)      x 2085
================ ============================================================== ==========

That is 1,064 spares and 304 tie cells, 16,823 um2 of cell area (14,617 um2 of spares and 2,206 um2 of
ties), about 37% of the 46,000 um2 left for all the grade's additions. The table depends on where global
placement puts the registers, so it is made again whenever the grade's netlist or placement settings
change. A table made on an earlier placement left registers of the output formatter and the register
port up to 157 um from a spare on the routed layout.

``make grade133-reach`` measures the reach with ``eco/change2/reach.py`` on the grade's routed DEF. On
the layout of release 2.0 every register lies within 135 um of every type; the worst is 129.6 um, from
``g_lane[3].u_lane.u_line_buffer.entry[177]`` to an XNOR2 of the lane 2 line buffer cluster.
``make grade133-reach-bad`` takes the cluster ``lane1combiner1`` out of the DEF and must see the check
fail.

Power recovery (release 2.1)
----------------------------

Release 2.1 is release 2.0 with clock gates in the line buffers and the register file and a clock tree built
for them, in the same outline, macro rows, bands, pins, slice sites, planned trees and SRAM clock lead. Its
settings are in ``grade133lp/settings.tcl``, read after the grade's. The items below differ, each for a run
named in run record Power recovery of the 133 MHz grade.

Clock gates
~~~~~~~~~~~

Synthesis turns every enable of 8 or more registers in ``g_lane*.u_lane.u_line_buffer`` and ``u_regs``
into an ``sg13g2_slgcp_1`` with at most 8 registers behind it (make variables ``SYNTH_GATED_INSTANCES`` and
``SYNTH_GATE_BITS``), 156 gates for 1,090 registers: two gates of 7 for each 14-bit line buffer entry, 128
in all, and 28 in the register file for 194 of its 212 registers. Every other register keeps its enable
multiplexer, since the input port registers, the right-neighbour registers, the row and group counters,
``u_control`` and the output queue load in every streaming cycle. ``runs/grade133lp_gates.rst`` lists each
gate with the registers behind it.

A line buffer gate takes its clock from its lane's pipeline gate, so it hangs below it. Synthesis ties each
new gate's test enable low, and the scan step connects it to ``scan_en`` (``flow/scan_swap.tcl``), so that
shift clocks every register. The tree stage moves every gate to the middle of its registers before the tree
is built, as it moves the lane gates, so that each gate stands beside its registers as a branch point on the
branch of its band.

Clock tree
~~~~~~~~~~

The tree builder runs as for 2.0, bounded to a skew of 0.25 ns and clusters of 8, the kit's fanout. On the
gated netlist its own slew aim gave leaf buffers far stronger than their loads need. The tree stage therefore
sizes each leaf buffer, one that drives register and gate clock pins alone, down to the smallest of buf_2,
buf_4 and buf_8 that keeps its output and every pin that it drives within 0.15 ns at the slow corner, about
0.10 ns at typical (``flow/clock_sizing.tcl``, settings ``clock_leaf_cells`` and ``clock_leaf_slew``). A gate
counts as a leaf's load only when it drives register clock pins alone: the buffer in front of a lane's memory
gate, which heads a buffered branch, keeps the builder's size, since sizing it down delays the whole branch.
The trunk and band buffers keep the builder's sizes. The tree report (``make tree-report``) at the tree stage:

======================== ============================= ===================================
Cells (tree stage)       2.0                           2.1
======================== ============================= ===================================
sg13g2_buf_16            37, 0.099 pF mean load        23, 0.117 pF
sg13g2_buf_8             219, 0.036 pF                 107, 0.040 pF
sg13g2_buf_4             216, 0.026 pF                 68, 0.036 pF
sg13g2_buf_2             334, 0.021 pF                 570, 0.025 pF
clock gates              8                             164
worst slew at a pin      0.168 ns slow, 0.153 typical  0.148 ns slow, 0.124 typical
======================== ============================= ===================================

Routed, the skew with the SRAM clock pins in is 0.547 ns at slow against the limit of 0.6 (2.0: 0.500), and
the largest slew at a register clock pin 0.108 ns at typical, 0.170 at slow and 0.069 at fast (own checks on
run F25). A tree aimed at 0.16 ns as a whole (``-max_slew``) saved as much power, but left one buf_16 driving a
net of about 2,900 um across the die, whose far pins read 0.83 ns of slew once routed, and 0.63 ns of skew.

Spare cells and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare clusters are placed as in 2.0, for a reach of 135 um, from a table that the grade's planner made
anew on this release's global placement (``make grade133lp-spare-plan``), 73 clusters: on 2.0's table some
registers of the register file, the register port and the output queue lay up to 149.4 um from a spare of
their type. Global routing leaves Metal2 an adjustment of 0.45 in place of 0.55, since the routes between the
bands pass the south-west corners of the row 1 macros, where one gcell edge needed one track more than 0.55
and 0.5 gave.

Derivative x2
-------------

``pxc_x2`` is laid out by the flow of ``pxc`` with ``x2/settings.tcl`` read after the flow's settings
(``make x2-synth`` to ``make x2-final``, in ``build/x2``). Rows, halos, the seam, the grid, the slice rule and
the scan rules are those of ``pxc``. The items below differ.

Outline
~~~~~~~

The outline was fixed at the derivative's RTL freeze from its first synthesis at 54% utilization, counted as
cells and macros over the core, with a width of 1.6 times the height, as for ``pxc``:

======================================== ================ ==============================================
Item                                     Area (um2)       Source
======================================== ================ ==============================================
standard cells after synthesis           299,485          16,898 cells, ``make x2-synth`` on the RTL of
                                                          ``7f09bde``
growth from scan flops                   72,589           3,637 flops swapped for sg13g2_sdfrbp_1
allowance for the clock tree, hold       44,923           15% of the synthesized cell area
cells and repair
eight SRAMs                              1,200,819        8 x 784.48 x 191.34 um
total                                    1,617,816
core at 54%                              2,995,956
======================================== ================ ==============================================

The core is then 4,579 sites by 361 rows, 2197.92 x 1364.58 um (2,999,238 um2), and the die 2218.08 x 1387.26
um (3,077,054 um2, aspect 1.599). ``x2/settings.tcl`` holds it as ``frozen_core``. The plan had estimated about
13,500 synthesized cells and 0.35 mm2 of cells after scan and repair (a core near 2,140 x 1,340 um). The first
synthesis gave 25% more cells, because each macro has its own capture row (256 capture registers a lane in
place of 128) and the line buffer holds 32 counts a lane with its read multiplexers. The corrected estimate is
16,900 synthesized cells and 0.42 mm2 after scan and repair, about 23,700 cells placed and routed with the
clock tree, repair and spares, well inside the ceiling of 36,000.

Until the freeze the floorplan used a trial outline from the plan's 0.35 mm2 (setting ``trial_cell_area``), a
core of 2151.84 x 1338.12 um. The first full pass in it stood at 56.8% after routing, outside the floorplan
check's two points, and the frozen outline brings it back (run record Derivative x2).

Macro rows and bands
~~~~~~~~~~~~~~~~~~~~

Each lane owns two macro rows and the band between them. The setting ``sram_rows`` places the macros:

======= ===================================== ======================= ===============================
Row     Macros                                Position                Pins face
======= ===================================== ======================= ===============================
0       lane 0 lower (rows 0 to 31 of pixels) on the south edge       north, into band A
1       lane 0 upper (rows 32 to 63)          middle, south of row 2  south, into band A
2       lane 1 lower                          middle, north of row 1  north, into band B
3       lane 1 upper                          on the north edge       south, into band B
======= ===================================== ======================= ===============================

In each row ``u_bank0`` (or ``u_bank0_upper``) stands in the west and ``u_bank1`` (or ``u_bank1_upper``) in
the east. The four rows take 765.36 um of the 1338.12 um core height, and rows 1 and 2 stand 20 um apart, so
each band is 276.4 um between its macro rows and 196.4 um inside the two pin halos. The macro pair with its
seam is 1628.96 um wide, which leaves end columns of 261.4 um, 251 um beyond the side halo.

Each lane has a pair of capture rows at the pin edge of each of its four macros: those of the lower macros
along the south side of its band and those of the upper macros along the north side. The write registers
stand in a row beyond the lower capture rows, and the stage columns of edges 1 to 10 above them.
``x2/slice/registers.txt`` lists the 1,874 registers that are placed so, generated by
``flow/slice/generate_list.tcl`` from the derivative's netlist (``make x2-slice-list``).

Pins
~~~~

The pins take the sides of ``pxc``: the pixel stream on the west edge, ``clk_core`` and ``rst_core_n`` at its
south end, the result stream on the east edge, the register port with ``clk_reg`` and ``rst_reg_n`` on the
north edge above the west end column, and the scan ports on the south edge below it. The flow's own pin plan
placed them on the first layout of the frozen outline, and ``x2/pin_places.txt`` (``make x2-pin-places``)
holds them there from then on, as release 2.0 did with the pins of release 1.3. ``clk_core`` and ``rst_core_n``
stand at y 31.5 and 51.2 um. The pin plan put the pixel stream at y 922 to 1,022 um, beside the input registers
in the west column, much as in ``pxc``, where it stands at y 825 to 1,070 um. The floorplan check holds every
pin to its side and the register port above the west end column.

Clock tree
~~~~~~~~~~

A lane's memory gate clocks four macros. The first net below the gate has room for two more loads within the
fanout limit of 8, so when each macro had a buffer of its own the upper macros were tapped two levels deeper
and led their registers by 0.08 to 0.10 ns at the slow corner. The setting ``sram_clock_pairs`` therefore gives
the lower and upper macro of a bank one buffer, midway across the band between their clock pins, tapped from
the first net below the gate for the mean of both capture rows and the lane's write registers. The lead of
release 2.0 is kept (``sram_clock_lead`` of 0.3 ns, the registers on a tap that is too late one
``sg13g2_buf_16`` later). With pairs, the first pair of a lane that finds even the first net below the gate
late moves that net's registers behind the buffer at once, which leaves room on the net for the second pair.
Without that, on the frozen outline the east pairs were tapped three levels deeper and led by only 0.07 to 0.08
ns (run F20). On the layout of run F21, with sign-off's slow parasitics, every macro leads its registers by
0.378 to 0.401 ns, and the insertion is 1.711 ns with 0.423 ns of skew over the 3,561 sinks of ``clk_core``,
macro clock pins included.

Global route
~~~~~~~~~~~~

The end columns are narrower than in ``pxc``, and every route between the west column and band B enters the
band at its west mouth, between the west ends of macro rows 2 and 3. The derivative's layer adjustments are 0.4,
0.1, 0.05 and 0.05 on Metal2 to Metal5. On the frozen outline the placer put the input's half-select (the
multiplexers that pick the pixels of half 0 or half 1 for each lane, about 530 gates) in that mouth, where they
took the tracks of lane 1's own inputs, and the routes after repair overflowed by one track on three to five
gcell edges at x 288 to 302 um. The setting ``west_issue_gates`` keeps the gates that only the input's
registers drive in the west end region with them, so one wire a bit enters each band. The routes after repair
then have no overflow.

Spare cells
~~~~~~~~~~~

The spares are placed by the flow as in release 2.0, from the cluster table of ``x2/settings.tcl``. The reach
is derived with the corrected wire capacitance of release 2.0 and the wire budget of release 1.2, whose period
the derivative shares:

============================================== =========== =====================================================
Item                                           Value       Source
============================================== =========== =====================================================
setup slack that a fix's path must keep        0.82 ns     sum of the three rows below
one spare gate                                 0.36 ns     ``sg13g2_xor2_1`` into 23 fF, slow Liberty
margin                                         0.06 ns     as for release 1.2
wire to the spare and back                     0.40 ns     as for release 1.2
cost of wire                                   0.92 ps/um  0.21 fF/um x 4.4 ps/fF, as for release 2.0
wire length                                    435 um      0.40 ns / 0.92 ps per um
reach                                          215 um      half the wire, rounded down
============================================== =========== =====================================================

``make x2-spare-plan`` runs ``grade133/spare_clusters.py`` with ``--lane-span`` on the derivative's global
placement, since the stage columns of a lane fill its band at their mean height and each string must stand
between the lane's lower and upper capture rows. On the frozen outline, with the input's half-select in the west
column, it gives 29 clusters: nine a lane, seven in the west column and four in the east one, 406 spares and 116
tie cells. ``make x2-reach`` measures the reach on the layout. On the layout of run F21 every register lies
within 215 um of each type, the worst 212.0 um from an output register to the ``xnor2`` of the cluster
``output0``, and 201.8 um from a line buffer register of lane 1 to the flop of the cluster ``lane1linebuffer1``. An earlier table, made before the half-select moved, left ten input registers up to 253
um from a spare flop (run F20). ``make x2-reach-bad`` takes the cluster ``lane0combiner1`` out and must see the
check fail.

Area recovery (release 4.0)
---------------------------

Release 4.0 is the function of release 1.3 at 8.333 ns in an outline of 65% utilization. The macro rows, the
seam, the bank order and the data flow from west to east are those of 1.3, and the settings of 2.0 and 2.1
(reset and ``pix_valid`` trees, SRAM clock lead, clock gates and leaf sizing) are read before the release's own
in ``compact/settings.tcl``. The items below differ, each for a run named in run record Area recovery of the
120 MHz part.

Outline
~~~~~~~

The core is fixed from the measured content of 1.3 (``runs/compact_baseline.rst``, from the layout of run
F14), not from 4.0's synthesis:

==================== ======================== ==============================================
Item                 Value                    Source
==================== ======================== ==============================================
content of 1.3       1,783,993 um2            macros and every placed cell but fill
core at 65%          2,744,605 um2
core                 2104.32 x 1307.88 um     4,384 sites by 346 rows, aspect 1.609
die                  2124.48 x 1330.56 um     1.3's margins of 10.08 and 11.34 um
die area             2,826,748 um2            under the goal of 2,830,000 um2
==================== ======================== ==============================================

The routed layout of 4.0 fills 63.8% of its core (floorplan check on the layout of run F27), below 65% mainly
because the clock gates take the enable multiplexers of the line buffers and the register file out (391,188 um2
of cells after synthesis against 407,711 um2 without them).

Bands
~~~~~

The rows keep their height, so the outline's loss falls on the bands and the end columns. With 1.3's 40 um pin
halos a band would hold 47 rows, and a lane's half of it 23, one short of its slice layout of 24 rows (two
capture rows, the write row, a spacer row and register columns of 20 rows). The pin halo is therefore 20 um,
which the macros' pin stubs allow. Each lane keeps that layout in its 29 rows, with sites made anew by the
slice script from the macros' places, and the register list of 1.3. ``compact/slice_sites.txt`` holds the
3,032 sites (``make compact-slice-sites``), and ``make compact-slice-sites-check`` holds the placement to them.

======================================================= =============== ================================
Region                                                  1.3 (run F14)   4.0 (run R17, global placement)
======================================================= =============== ================================
band between its macro rows                             319.8 um        261.4 / 261.0 um
band inside its pin halos                               239.8 um, 62    221.4 / 221.0 um, 58 rows
                                                        rows
band area across the macro span                         381,726 um2     357,098 um2
band density before repair (A / B)                      54.2% / 54.7%   56.6% / 55.4%
band density at global placement (A / B)                55.9% / 56.5%   58.5% / 57.4%
end columns (west / east)                               332.6 / 332.5   237.6 / 237.9 um
                                                        um
crossing width between the bands                        725.0 um        535.4 um
======================================================= =============== ================================

``make compact-bands STAGE=detail`` writes the 4.0 figures from a stage's DEF and fails when a band's density
at global placement exceeds the placer's target of 0.62. Band B's two heights differ from band A's by a track,
since rows 1 and 2 snap to the track pitch.

Pins
~~~~

The pins keep 1.3's sides and layers and are placed anew by the floorplan's own plan, with the pixel stream
between 60 and 180 um above the core's south edge (``compact/pin_plan.tcl``), just above the clock and reset
pins, since the chip's link receivers stand at the south-west corner. The placer packs the 100 pins of the
stream at two tracks a pin from 107.9 to 191.1 um above the die's south edge. ``make compact-pin-places`` writes
the list ``compact/pin_places.txt`` from that floorplan, and the release's floorplan places every pin from the
list. The results stay on the east edge between 15% and 85% of the core height, the register port on the
north edge and the scan ports on the south edge, each over the west end column.

Power grid
~~~~~~~~~~

The grid is 1.3's on the new outline: TopMetal1 stripes at 90 um, Metal5 stripes at 20 um over the macros,
nothing on TopMetal2. The feed points of ``signoff/pxc_compact.power.toml`` stand where the chip's TopMetal2
straps at 200 um a net cross the release's own stripes (``make compact-power-sources``): 161 for ``VDD`` on 23
stripes and 148 for ``VSS`` on 27.

Placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is repaired at global placement (``place_repair_setup``), so that the placed timing judges the floorplan:
without it the resolver's threshold compare and the input's right-neighbour counts stood at up to -1.98 ns on
unbuffered nets of 0.2 pF (run P17). As in 2.1, routes from the west end into band A pass the south-west corner
of the row 1 macro of bank 0, and one gcell edge there needed 22 Metal2 tracks with 21 given at 0.45 (run G16),
so Metal2 keeps 0.4 of its tracks.

Spare cells
~~~~~~~~~~~

The spares keep 1.2's mix per cluster, and the reach is derived by the method of release 2.0 from 4.0's own
worst setup slack, +0.998 ns at sign-off on the first layout with spares (run T7):

============================================== =========== =====================================================
Item                                           Value       Source
============================================== =========== =====================================================
setup slack that a fix's path must keep        0.94 ns     sum of the three rows below
one spare gate                                 0.36 ns     ``sg13g2_xor2_1`` into 23 fF, slow Liberty
margin                                         0.06 ns     as for release 1.2
wire to the spare and back                     0.52 ns     the worst slack less the two rows above, rounded down
cost of wire                                   0.92 ps/um  0.21 fF/um x 4.4 ps/fF, as for release 2.0
wire length                                    565 um      0.52 ns / 0.92 ps per um
reach                                          280 um      half the wire, rounded down
============================================== =========== =====================================================

A first table for a reach of 400 um, made from the slack of the layout without spares (+1.254 ns, run T6), left
the block at +0.998 ns, which supports no more than 314 um. ``make compact-spare-plan`` runs
``grade133/spare_clusters.py`` on the release's global placement with a spread of 30 um, since with 2.0's 18 um
an input register stood 281.2 um from an ``a21oi`` on the routed layout (run R16). It gives 25 clusters: five a
lane, three in the west column and two in the east one, 350 spares and 100 tie cells. ``make compact-reach``
measures the reach on the routed layout, and ``make compact-reach-bad`` takes the cluster ``lane1combiner0`` out
and must see the check fail.

Spare cells of the releases of change 4
---------------------------------------

Releases 1.4, 2.2, 3.1 and 4.1 keep the outlines, grids and pin places of 1.3, 2.1, 3.0 and 4.0, and 1.2's mix
of spares in each cluster. Their cluster tables are made again from each release's own global placement, since
the registers that clear at a clock edge from change 4 on, the result queue and the register file above all,
stand elsewhere: on the first layouts of 1.4 and 3.1 with the tables of 2.0 and 3.0, registers of the result
queue stood 152 um from a spare against 135, and registers of ``u_regs`` 354 um against 215 (runs F29 and F31).
Registers still move after the global placement, in detailed placement, the clock tree and repair, by up to 40,
54, 64 and 45 um in 1.4, 2.2, 3.1 and 4.1, and the spare planner allows only for the spread of a cluster's
cells. Each table is therefore planned with ``--final`` on an earlier final layout of the release as well: the
table planned on the global placement keeps its centres and gets further ones on the same tracks for every
register that the earlier layout put beyond the reach less the spread from every centre (2, 10, 6 and 2
registers, served by 2, 8, 4 and 1 added clusters). The global placement comes before the spares, so it does not
change with the table.
2.2 keeps 2.0's reach of 135 um with 2.0's spread of 18 um, 3.1 3.0's 215 um and 4.1 4.0's 280 um, for fixes
on paths that keep 0.94 ns of slack. 1.4, which takes the grade's settings at 8.333 ns, gets its reach by the method of release 2.0
from its own worst setup slack, +0.894 ns at sign-off on its first layout (run T12):

============================================== =========== =====================================================
Item                                           Value       Source
============================================== =========== =====================================================
setup slack that a fix's path must keep        0.89 ns     sum of the three rows below
one spare gate                                 0.36 ns     ``sg13g2_xor2_1`` into 23 fF, slow Liberty
margin                                         0.06 ns     as for release 1.2
wire to the spare and back                     0.47 ns     the worst slack less the two rows above, rounded down
cost of wire                                   0.92 ps/um  0.21 fF/um x 4.4 ps/fF, as for release 2.0
wire length                                    510 um      0.47 ns / 0.92 ps per um
reach                                          250 um      half the wire, rounded down
============================================== =========== =====================================================

``make change4-spare-plan`` runs ``grade133/spare_clusters.py`` with 4.0's spread of 30 um and gives 33 clusters,
whose table stands in ``eco/change4/settings.tcl``; ``make change4-reach`` measures the reach on the routed
layout, and ``make change4-reach-bad`` takes the cluster ``lane1combiner0`` out and must see the check fail.
``make grade133lp-spare-plan``, ``make x2-spare-plan`` and ``make compact-spare-plan`` make the tables of 2.2, 3.1
and 4.1 (88, 31 and 26 clusters). The earlier final layouts are those of runs F33, F34, F37 and F36, named to
the plan targets by ``CHANGE4_SPARE_FINAL``, ``GRADE133LP_SPARE_FINAL``, ``X2_SPARE_FINAL`` and
``COMPACT_SPARE_FINAL``.
