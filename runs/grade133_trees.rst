Speed grade 133: buffer trees for the core reset and pix_valid
==============================================================

The core reset leaves its synchronizer through the scan bypass mux (``scan_mode`` selects the pin) and
reaches 3,907 loads: 3,902 RESET_B pins of core registers and five gate inputs of the lane clock gate
logic. The loads spread over the whole core, from x 191 to 2,173 um and y 181 to 1,224 um, while the
synchronizer stands at the west end (312, 502 um). The placement's ``repair_design`` met this net with no
plan and built 1,527 buffers in chains, so that the loads sat 5 to 41 buffers below the mux. The worst
lane register saw its reset 6.68 ns after the clock edge.

Fix
---

``flow/fanout_tree.tcl`` builds a balanced tree on a named net before the placement's repair. The loads are
cut into groups of at most eight by recursive bisection along the longer side of each group, a buffer
stands on the member nearest each group's centroid, and the buffers are grouped the same way level by
level until eight or fewer remain. A root buffer beside the driver drives the top level. The grade lists
one tree in ``grade133/settings.tcl``: the core reset, named by the reset pin of ``u_input.pix_ready``
because the flat netlist gives the net no name, with sg13g2_buf_2, buf_4 and buf_8 from the leaves up and
an sg13g2_buf_16 root.

================ =========== ========== ============
Level            Cell        Buffers    Loads each
================ =========== ========== ============
root             buf_16      1          8
3                buf_8       8          7 to 8
2                buf_4       62         7 to 8
1 (leaves)       buf_2       489        7 to 8
================ =========== ========== ============

Every load is four buffers below the mux. The tree's nets and buffers carry the database's dont_touch
mark from the moment they are built, and the mark stays for the later stages. In a first build the mark
was taken off after the placement's repair. The setup repair after the clock tree then removed or
downsized most tree buffers and rebuffered the reset into 719 buffers at depths 5 to 15, with recovery
still met at +2.827 ns.

pix_valid has no tree. Its net has two loads, an and2 and a nor3 side by side at (352, 1,043 um), so a
tree has nothing to split. The slack is lost after them: ``accept`` (pix_valid and pix_ready) and the gates
it feeds are minimum-size gates that drive 620 to 750 um of wire between the north and south ends of the
west column, where the 122 port registers and the right-neighbor registers stand (y 185 to 1,137 um). At
placement 31 of the 202 endpoints of that logic miss, the worst being
``u_input.right_count[34]``, not a port register:

::

     6    0.097    0.614    0.589    3.945 ^ _19751_/X (sg13g2_and2_1)
     6    0.083    0.826    0.966    4.911 v _21393_/Y (sg13g2_nand2_1)
     5    0.093    0.704    0.896    5.807 ^ _22366_/Y (sg13g2_inv_1)
   ...
                                    -0.550   slack (VIOLATED)

The setup repair after the clock tree sizes and buffers these gates, and the path then meets with
+0.646 ns without the reset tree and +0.678 ns with it.

Results
-------

Both columns are the grade at 7.5 ns with 5% derates and 250 ps setup uncertainty, on the placement's wire
estimate. "Before" is commit 5b953e8, "after" is commit b200993. At placement the clocks are ideal, and the
clock tree figures come from ``make grade133-cts`` with propagated clocks (the "before" clock tree ran
``flow/cts.tcl`` on a copy of the before placement).

==================================================== ================= =================
Figure                                               Before            After
==================================================== ================= =================
Placement: worst recovery from the synchronizer      +0.315 ns         +4.991 ns
Placement: latest reset arrival at a register        6.676 ns          1.975 ns
Placement: buffers on the reset, depth               1,527, 5 to 41    560, 4
Placement: area of those buffers                     11,912 um2        5,570 um2
Placement: worst removal                             +1.247 ns         +1.528 ns
Placement: pix_valid worst setup                     -0.550 ns         -0.534 ns
Placement: WNS, TNS (output skid buffer paths)       -1.234, -99.0 ns  -1.236, -98.8 ns
Placement: buffers from ``repair_design``            4,156             2,579
Placement: utilization (floorplan check)             53.6%             53.4%
Clock tree: lane register recovery, slow             +0.561 ns         +4.831 ns
Clock tree: removal, slow and fast                   +1.184, +0.472 ns +1.441, +0.547 ns
Clock tree: pix_valid setup slow, hold fast          +0.646, +0.159 ns +0.678, +0.134 ns
Clock tree: WNS slow, hold slow and fast             +0.251, +0.107,   +0.253, +0.206,
                                                     +0.100 ns         +0.100 ns
Clock tree: clk_core insertion and skew, slow        1.544, 0.191 ns   1.414, 0.177 ns
==================================================== ================= =================

After the clock tree the reset tree still holds its 560 buffers in four levels, and no slew, capacitance
or fanout limit is violated. ``make grade133-equivalence`` proves the placed netlist with the tree equal to
the RTL. With the list empty, the 1.0 placed and detailed DEF and the placed netlist were rebuilt equal byte
for byte to those of commit 5b953e8.

Not checked
-----------

Global routing, detailed routing and the routed repair were not run, so the tree's wires are known only from
the placement's estimate, which the flow's correlation with sign-off has yet to correct. The dont_touch marks
also bar antenna diodes and routed repair from the tree's nets, and whether the routed layout needs either
is open. ``make released-check`` was not run for 1.1 to 1.3. The scan shift simulation, the four-state reset
simulation and sign-off's recovery and removal checks were not run on the grade.

The accept tree of pix_valid
----------------------------

On the routed grade of commit cbc52d9 (sign-off timing run T2) the worst setup path at sign-off ran from ``pix_valid`` into
``u_input.port_count[25]`` with +0.572 ns. The accept term (``pix_valid`` and ``pix_ready``) reached the
enable mux of that register through six levels of repair buffers, and the mux, an a22oi_1, drove 87 fF
with 1.15 ns of slew::

     5   29.8462    0.1041    0.2069    5.3591 v remap49770/X (sg13g2_and2_2)
   ...
     7   30.8853    0.1673    0.2562    6.5339 v _24150_/X (sg13g2_buf_1)
     1   86.8925    1.1457    0.9646    7.4986 ^ _24213_/Y (sg13g2_a22oi_1)
                                        0.5720   slack (MET)

The term has no single net in the synthesized netlist. Synthesis builds it as three copies of one
nand2 on ``pix_valid`` and ``pix_ready``, each with its own tree of inverters and buffers below it, 37
repeaters over 241 loads (120 of one polarity, 121 of the other). The placement's repair then grew these
into 54 repeaters, with loads from 0 to 9 levels below the nand2 copies.

Fix
---

A ``fanout_trees`` entry can now name its net by structure. With the options ``through``, ``loads`` and
``inverter``, ``flow/fanout_tree.tcl`` walks at most ``through`` cells from the source and takes the first
gates whose loads, counted through buffers and inverters, pass the ``loads`` bound. Copies whose truth
tables over the same input nets agree are one function. The script stops with an error if it finds no
function or more than one, and both cases were seen to fail on a floorplan of the grade (a bound of 1,000
loads found none, a bound of 1 found two). The copy with the most loads is kept in place, the other copies
and every repeater below them are removed, and the loads are split by polarity. The true loads get a tree
from the kept gate with a root buffer beside it, and the inverted loads get a tree from an inverter
beside the gate. Both trees are clustered and marked as the reset tree is. The reset tree comes out with
the same 560 buffers, names and connections as before.

The grade's entry is ``{accept pix_valid {sg13g2_buf_2 sg13g2_buf_4} {through 3 loads 16 root
sg13g2_buf_8 inverter sg13g2_inv_8}}``. Every load is three levels below the nand2, through a buf_8 root or
an inv_8, then a buf_4 and a buf_2. The loads all stand in the west column, so the buffers, which stand on
the load nearest each cluster's centroid, do too. A first build without the root buffer left the nand2_1
driving 83 fF with 0.75 ns of delay, and missed at placement by 0.191 ns on four endpoints.

Results
-------

Both columns are the grade at 7.5 ns with 5% derates and 250 ps setup uncertainty, on the corrected wire
estimate. "Before" is commit bf782ae, "after" adds the accept tree. The
pix_valid figures count every endpoint of a path from ``pix_valid`` (202 at placement, 404 over the two
corners after the clock tree). The placement figures use ideal clocks, and the clock tree figures come
from ``make grade133-cts`` with propagated clocks and the port budgets counted from the built tree.

==================================================== ================= =================
Figure                                               Before            After
==================================================== ================= =================
Placement: pix_valid worst setup                     -0.260 ns         +0.164 ns
Placement: pix_valid failing endpoints               2                 0
Placement: accept gates, repeaters below them        3, 54             1, 37
Placement: levels from the accept gate to a load     0 to 9            3
Placement: repeater area of the accept term          463 um2           381 um2
Placement: WNS (output skid buffer paths)            -2.463 ns         -2.463 ns
Clock tree: pix_valid worst setup, slow              +0.485 ns         +0.589 ns
Clock tree: WNS slow, fast                           +0.380, +2.317 ns +0.396, +2.316 ns
Clock tree: hold slow, fast                          +0.130, +0.100 ns +0.171, +0.100 ns
Clock tree: clk_core insertion and skew, slow        1.562, 0.354 ns   1.540, 0.325 ns
==================================================== ================= =================

Before the tree, the worst pix_valid path after the clock tree ended at ``u_input.port_left[6]`` through
a nand2 driving 123 fF of wire. After it, the worst ends at ``u_input.pix_ready`` through the ready logic,
and the port register enables are no longer the worst. ``make grade133-equivalence`` proves the placed
netlist with both trees equal to the RTL.

Not checked
-----------

Global and detailed routing, the routed repair and sign-off were not run with the accept tree, so the
+0.572 ns at sign-off has no after figure. The 1.x layouts were not rebuilt, although their empty tree
list leaves the script unread. The scan shift simulation was not run.
