# Settings of the two-lane derivative pxc_x2, read after those of the flow. The top module comes from the
# derivative's design file; the build's own files keep the names pxc.v, pxc.def and pxc.gds.

# floorplan
# Until the derivative's RTL freeze the outline is a trial: the plan's 0.35 mm2 of cells after scan and
# repair with the eight macros at 54%, 1.6 : 1, a core near 2,140 x 1,340 um.
set frozen_core {}
set trial_cell_area 350000
# Each lane has two macro rows and one band: lane 0 rows 0 and 1 around band A, lane 1 rows 2 and 3 around
# band B, the lower macros (pixel rows 0 to 31) to the south and the upper ones to the north.
set sram_rows {0 lower 0 0 upper 1 1 lower 2 1 upper 3}
set slice_registers x2/slice/registers.txt

# placement
set place_repair_setup 1

# spare cells
# Cluster centres in um, made by make x2-spare-plan (grade133/spare_clusters.py) from the derivative's global
# placement, for a reach of 215 um. Each lane has a string of clusters midway across its band, between the
# capture rows of its lower and upper macros, and each end column one up its height.
set spare_clusters {
    lane0entry0           377    350
    lane0linebuffer0      579    350
    lane0linebuffer1      783    350
    lane0linebuffer2      986    350
    lane0resolver0       1207    350
    lane0combiner0       1401    350
    lane0combiner1       1609    350
    lane0combiner2       1808    350
    lane0output0         2147    350
    lane1entry0           378   1025
    lane1entry1           581   1025
    lane1linebuffer0      793   1025
    lane1linebuffer1      996   1025
    lane1linebuffer2     1210   1025
    lane1combiner0       1403   1025
    lane1combiner1       1611   1025
    lane1combiner2       1817   1025
    lane1combiner3       2148   1025
    register0             170    323
    input0                170    556
    input1                170    787
    register1             170   1019
    register2             170   1257
    output0              1995    329
    output1              1995    579
    output2              1995    825
    output3              1995   1120
}

# clock tree
# The SRAM clock pins lead their capture and write registers as in release 2.0: a tap 0.3 ns ahead, and
# where the first net below a memory gate gives less, its registers one buf_16 later.
set sram_clock_lead 0.3
set sram_register_delay sg13g2_buf_16
# A lane's memory gate clocks four macros, and the first net below it has room for only two more loads, so
# the upper macros took taps two levels deeper and led their registers by 0.08 to 0.10 ns at slow against
# 0.39 for the lower ones. The lower and upper macro of each bank share one buffer instead.
set sram_clock_pairs 1
set tree_case_ports 1

# global route
# The end column is narrower than in pxc, and with 2.0's values the routes after repair overflowed by one
# track on eight gcell edges where lane 1's inputs enter band B from the west column (x 245 to 360 um,
# y 870 to 1080 um).
set layer_adjustments {Metal2 0.4 Metal3 0.1 Metal4 0.05 Metal5 0.05}

# parasitics for timing, as release 2.0 correlated them with sign-off
set estimate_rc {signal 0.0018 0.000176}
set extraction_scale [list slow [expr {1.0 + $rc_spread}] fast [expr {1.0 - $rc_spread}]]
