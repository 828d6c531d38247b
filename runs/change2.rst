Change 2: spare-cell clusters for fixes in metal alone
======================================================

Release 1.2 adds clusters of spare cells to the routed 1.1 database (``build/change1/final/pxc.odb``), so
that a later fix can be made by changing metal and vias only. The function, the pins, outline, clock tree
and every placed cell of 1.1 stay as they are. The spare plan, its mix, places and reach are in the
floorplan document, section Spare cells.

Plan
----

``eco/change2/change2.tcl`` adds one cluster at each of 20 centres. A cluster is four blocks of abutted
cells, each with its own ``sg13g2_tielo`` in its middle that ties every input of the block (at most 8, the
cells' fanout limit); outputs stay open:

===== =========================================================== ====== ========
Block Cells                                                       Inputs Width
===== =========================================================== ====== ========
0     sg13g2_sdfrbp_1, tie, sg13g2_mux2_1                         8      24.96 um
1     2 x sg13g2_inv_1, 2 x sg13g2_buf_2, tie, 2 x sg13g2_nand2_1 8      13.44 um
2     2 x sg13g2_nor2_1, tie, sg13g2_a21oi_1                      7      8.16 um
3     sg13g2_o21ai_1, tie, sg13g2_xor2_1, sg13g2_xnor2_1          7      12.00 um
===== =========================================================== ====== ========

Each block goes where a run of fill cells holds it whole, clear of other nets' Metal1 and Via1 (the
stretches that ``eco/change1/clear_sites.py`` lists from the routed 1.1 DEF) and of the blocks placed
before it, as near its cluster's centre as the rows allow. The fill cells under it are removed and the
parts of them that it leaves are filled again. The centres come from ``make change2-clusters``
(``eco/change2/place_clusters.py``), a search that places the blocks the same way and moves one centre at
a time while the worst reach does not grow.

The plan step (``make change2-plan``, before any wire changes) gave, as the mean place of each cluster's
four blocks and the spread, the largest distance in x plus y from that place to a block:

============== ==================== ========= ============== ==================== =========
Cluster        Place (um)           Spread    Cluster        Place (um)           Spread
============== ==================== ========= ============== ==================== =========
lane0capture   592, 268             19 um     lane2capture   982, 1010            64 um
lane0pedestal  990, 424             35 um     lane2pedestal  1482, 1021           18 um
lane0combiner  1488, 342            9 um      lane2combiner  1958, 1152           20 um
lane1capture   798, 373             102 um    lane3capture   669, 1042            57 um
lane1pedestal  1264, 366            151 um    lane3pedestal  1244, 1093           40 um
lane1combiner  1791, 367            30 um     lane3combiner  1682, 1086           79 um
bandAcapture   523, 392             14 um     bandBcapture   902, 1119            17 um
inputsouth     310, 404             31 um     outputsouth    2032, 342            39 um
inputnorth     313, 843             17 um     outputmiddle   2163, 660            9 um
control        297, 1174            19 um     outputnorth    2084, 945            18 um
============== ==================== ========= ============== ==================== =========

The reach check on the plan's DEF (``eco/change2/reach.py``, 300 um) passed: the worst register lies
297.4 um from the nearest MUX2 (``u_output.entry_beat[235]``), and every other type of the mix is within
293 um of every register.

The edit adds 360 cells (280 spares and 80 tie cells), removes and moves none of the cells of 1.1 (396
fill cells are removed and 174 put back around the blocks; the frozen check counts no fill), and creates
80 tie nets, one for each block, with 600 inputs on them. No existing net is touched. These are the goals
of ``signoff/pxc_change2.toml``: cells_added 360, cells_removed 0, cells_moved 0, and nets_rerouted 100,
that is the 80 tie nets and an allowance of 20 for neighbours that the router may move beside the new
routes. The allowance is a quarter of the blocks, the rate of change 1, which moved one neighbour for its
four gates on sites chosen the same way. The tie nets are routed incrementally; the edit fails on any
slack miss and repairs nothing, since the spares carry no function.

Attempt 1 (commit ``e9677ed``)
------------------------------

The edit placed the 80 blocks as planned and the router's incremental pass ended with no violation and no
antenna violation, in under half a minute. Timing at the flow's extraction was that of 1.1 (slow setup
+0.560, hold +0.210 slow and +0.084 fast). The sign-off command's frozen and goals checks
(``--only frozen,goals``) then failed on two counts:

- clock_tree: 20 changes, each spare flop counted as added. The spare flops' clock pins are tied low and
  join no clock net; the check counts every added register as a change to the tree. The configuration now
  lists ``spare_*_flop_*`` under the frozen check's exceptions with that reason; the tree's buffers, their
  places and the sinks of both clocks are otherwise compared as before.
- nets_rerouted: 107 against the goal of 100. Besides the 80 tie nets, the router moved 27 neighbours to
  make way, among them ``clknet_leaf_14_clk_core``. Twenty of them lay over the clusters of the west
  column (``inputnorth``, ``inputsouth``, ``control``) and ``bandBcapture``, where the wires from the west
  pins run densely on Metal2 to Metal4; in each case a wire of the neighbour passed over a block's pins on
  Metal2. A site clear of other nets' Metal2 as well (``clear_sites.py --metal2``) left some clusters with
  no place within 120 um, so the sites were not changed.

Plan of attempt 2
-----------------

The edit holds every other net as a special net while the tie nets are routed, so that the router cannot
move it, and reads the router's report: a net named in a violation together with a tie net is released
and the violation area routed again. A trial of the held route on the database of attempt 1 ended with 20
violations, between tie nets and 13 other nets, all at the blocks named above. The places, cells and tie
nets are those of the plan, so the goals stand: at most 20 of the neighbours may move.

Attempt 2 (commit ``bd91b26``)
------------------------------

With 33,027 nets held, the first pass ended with 20 violations, between tie nets and 15 other nets
(``_02300_``, ``net41892``, ``net35517``, ``u_regs.u_port_ready_sync.second``, ``u_input.port_count[14]``,
``net39788``, ``u_input.port_residue[36]``, ``net40149``, ``net41298``, ``net41275``, ``net41259``,
``net40972``, ``g_lane[3].u_lane.u_line_buffer.entry[44]``, ``g_lane[0].u_lane.stage4_residue[3]`` and
``g_lane[2].u_lane.u_combiner.stage5_product_high[11]``). These were released and the second pass ran for
four minutes, but it ended with 3 violations between a tie net and the MUX2 of its own block
(``spare_inputsouth_low_0`` and ``spare_lane2capture_low_0``, Metal1 spacing and a short beside the mux's
pins), which no released net touched, so the edit stopped as the script demands.

Plan of attempt 3
-----------------

Where violations are left after the second pass, every net is freed and the router runs once more; it
works only where violations are, so only the nets around those two blocks may move. Places, cells and
goals stay.

Attempt 3 (commit ``5bbb35f``)
------------------------------

The two held passes ran as in attempt 2 (20 violations, 15 nets released, 3 violations left at the MUX2
of ``inputsouth`` and ``lane2capture``); the pass with every net free then ended clean, with no antenna
violation, in ten minutes for the whole edit. Timing at the flow's extraction was that of 1.1 in both
modes. The frozen check passed all seven items (the 20 spare flops excepted from the clock tree) and
counted 360 cells added, none removed, resized or moved, and 97 nets rerouted: the 80 tie nets and 17
neighbours, that is 14 of the 15 released nets (``net41275`` kept its wires) and three that the last pass
moved beside the two muxes, ``_02229_``, ``_15535_`` and ``clknet_leaf_14_clk_core``, a leaf net of the
core clock near ``inputsouth``. The goals held (360, 0, 0 and 97 against 100). The DEF and GDS of attempt 3
(SHA-256 ``4652b6e5...`` and ``419894a6...``) were rebuilt equal by a clean clone.

Sign-off (run F10, commit ``8082e3f``)
--------------------------------------

``make change2-signoff-run SIGNOFF_FLAGS=--record`` ran the whole sign-off command on the layout of
attempt 3, with the kit's extra DRC rules, in 45 minutes::

    PASS  frozen       7 of 7 items passed, 410 s
            note: clock_tree: frozen.except allows 20 changes
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  rtl          7 of 7 items passed, 742 s
            note: not a full proof: 88 of 16642 compare points rest on 20000 random cycles
    PASS  lvs          10 of 10 items passed, 1087 s
    PASS  drc          3 of 3 items passed, 2713 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pxc_change2: 30 passed; not applicable: rebuilt, levels, faults, record

The 1.2 netlist is equal to the 1.1 RTL: ``make change2-equivalence`` proved it (EQUIVALENT), and
``make change2-equivalence-bad`` found it NOT-EQUIVALENT to the RTL of release 1.0. The project's own
checks passed on the 1.2 layout (``make change2-own-checks``): clock insertion and skew at three corners,
electromigration, TopMetal2, the floorplan check with utilization counted with the spares, slice placement
and names, scan shift through the eight chains with the 20 spare flops outside them, four-state reset,
and the reach. Two own checks had to learn of the spares first: the floorplan check counted the spare flops
as scan flops missing from the chains, and the clock tree check counted their tied clock pins as registers
without a clock. Both now leave out cells named ``spare_*`` and count them, and both still fail on a
flop renamed out of the spares (``make change2-chains-bad``, ``make change2-clock-bad``).

Before and after
----------------

================================== ============================ ============================
Figure                             Release 1.1                  Release 1.2
================================== ============================ ============================
cells placed and routed            32,361                       32,721 (280 spares, 80 ties)
cell area, SRAMs and fill aside    578,746 um2                  583,174 um2
utilization (floorplan check)      54.4%                        54.6%, spares counted
total power, typical, streaming    107.42 mW (W3)               107.43 mW
leakage power, typical             0.0105 mW (W3)               0.0106 mW
worst setup, slow                  +0.820 ns                    +0.820 ns
worst recovery, slow               +0.491 ns                    +0.491 ns
hold, slow and fast                +0.268 and +0.103 ns         +0.269 and +0.103 ns
clock insertion and skew, slow     1.770 and 0.332 ns           1.770 and 0.331 ns
static IR drop                     0.158%                       0.158%
routed wire, vias                  3,214,528 um, 261,321        3,215,852 um, 262,270
nets rerouted by the edit          --                           97 (80 tie nets, 17 others)
DRC markers, LVS                   0, clean                     0, clean
================================== ============================ ============================

Release 1.1's figures are those of run F8, its power and leakage those of run W3 over the same stream
window as F10. The spares' leakage is that of 360 cells held at constant inputs; their switching power is
none.
