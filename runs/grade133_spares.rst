Speed grade 133 spares
======================

The grade's spare clusters are placed by the flow's placement stage (``flow/spares.tcl``), from the table
in ``grade133/settings.tcl`` that ``make grade133-spare-plan`` made on the grade's global placement. The
plan, reach and places are in the floorplan document, section Speed grade 133. Every run below is
``make grade133-detail THREADS=4`` on the grade's balanced synthesis (23,733 cells, 408,067 um2), which
took under 35 s from synthesis to detailed placement.

Constraint check
----------------

The first run with spares stopped in the placement checks, since ``check_setup`` listed the 74 spare
flops' clock pins as unclocked::

    Warning: There are 74 unclocked register/latch pins.
      spare_combiner0_flop_0/CLK

These clocks are tied by design. The check now accepts a report that holds exactly the unclocked list
with only spare flop clock pins in it, and fails on anything else. It was seen to fail in a scratch
session on the placed database with the clock pin of ``u_regs.enable`` disconnected: the list then held
77 pins (76 spares and that register), and the stage stopped with "check_setup reports gaps in the
constraints". That session is not a make target.

Reach
-----

The reach check failed on the first layouts, by a few um, at registers that detailed placement moved
after the plan had been made (the west column is not locked) and at spares pushed off their places by
legalization (up to 14 um, 2 um on average):

================================================ ========= ================================================
Plan                                             Clusters  Reach at detailed placement (135 um limit)
================================================ ========= ================================================
spread 15 um, 1.2's blocks, rows above the place 74        4 types fail, worst 138.5 um, 7 registers over
spread 18 um, 1.2's blocks                       76        mux2 fails, worst 138.1 um, 3 registers over
spread 18 um, blocks of equal width              76        xnor2 fails, worst 135.4 um, 1 register over
spread 18 um, flop's block in a middle row       76        pass, worst 132.5 um
================================================ ========= ================================================

A spread of 20 um left no place for a cluster on lane 0 between its stage 3 and stage 4 columns, so the
margin was won from the cluster's own shape: the rows now stand centred on the place, the blocks are of
similar width and the widest (the flop's) is in a middle row. The last run gave::

    spares: 76 clusters, 1064 spare cells and 304 tie cells, 2280 inputs tied
    checks: 76 spare flops with their clocks tied
    slice check: 3032 registers, 0 missing, 0 beyond 5.0 um
    reach: pass xnor2: 76 spares, worst 132.5 um from u_reg_reset_sync.first$_DFF_P_ to spare_register5_xnor2_0
    reach: 4745 registers, 76 clusters, limit 135 um, pass

``make grade133-reach-bad`` took ``lane1combiner1`` out and the check failed, with 18 registers beyond
135 um of an inverter and up to 189.5 um from a NAND2.

Before and after
----------------

================================== ================ ================
Figure                             Without spares   With spares
================================== ================ ================
design area (report, um2)          1,752,676        1,769,499
utilization (floorplan check)      53.6%            54.1%
worst setup slack, placed (ns)     -1.234           -1.251
total negative slack (ns)          -99.025          -100.753
Metal3 / Metal5 congestion cells   38 / 52          45 / 55
slice registers beyond 5 um        0                0
equivalence to the grade's RTL     not run          EQUIVALENT
================================== ================ ================

The slack figures are those of ``make grade133-place-report`` (ideal clocks, placement parasitics). The
spares add no timing path, so the change in slack is the placement's own spread; the worst paths are the
recovery of the combiner's stage 8 registers and the multiply, as before. The floorplan check passed and
counted the 76 spare flops out of the chains. The equivalence check proved the placed netlist equal to
the grade's RTL in functional mode: its registers are free and not paired, and the spare flops (4,830
stores in the netlist against 4,753 in the reference, with the lockup latch) drive no compare point, so
they fall outside every cone.

Not run
-------

The clock tree, global route and later stages were not run with the spares, so it is not seen here that
the tree builder passes over the spare flops or that the reach holds after the repairs of those stages.
The reach margin at placement is 2.5 um. ``make own-checks-placed`` was not run. The plan leaves two
lane 0 clusters 2 um apart near the seam (``lane0linebuffer3`` and ``lane0linebuffer4``), which one
cluster could serve.
