# Settings of the two-lane derivative pxc_x2, read after those of the flow. The top module comes from the
# derivative's design file; the build's own files keep the names pxc.v, pxc.def and pxc.gds.

# floorplan
# outline fixed at the derivative's RTL freeze from the first synthesis of the two-lane RTL: a core of
# 4579 sites by 361 rows, a die of 2218.08 x 1387.26 um
set frozen_core {4579 361}
set trial_cell_area {}
# Each lane has two macro rows and one band: lane 0 rows 0 and 1 around band A, lane 1 rows 2 and 3 around
# band B, the lower macros (pixel rows 0 to 31) to the south and the upper ones to the north.
set sram_rows {0 lower 0 0 upper 1 1 lower 2 1 upper 3}
set slice_registers x2/slice/registers.txt
# signal pins where the first layout on the frozen outline put them (make x2-pin-places)
set pin_places x2/pin_places.txt

# placement
set place_repair_setup 1
# The half-select of each beat's pixels stood at the west mouth of band B, where lane 1's routes enter,
# and global routing overflowed there by one track on the frozen outline. It stays in the west column.
set west_issue_gates 1

# spare cells
# Cluster centres in um, made by make x2-spare-plan (grade133/spare_clusters.py) from the derivative's global
# placement and the final layout of run F37 (commit be28752, X2_SPARE_FINAL), for a reach of 215 um. Each lane
# has a string of clusters midway across its band, between the capture rows of its lower and upper macros, and
# each end column one up its height.
set spare_clusters {
    lane0entry0           399    350
    lane0linebuffer0      602    350
    lane0linebuffer1      814    350
    lane0linebuffer2     1017    350
    lane0resolver0       1231    350
    lane0combiner0       1424    350
    lane0combiner1       1632    350
    lane0combiner2       1831    350
    lane0combiner3       2194    350
    lane1entry0           401   1040
    lane1entry1           604   1040
    lane1linebuffer0      816   1040
    lane1linebuffer1     1018   1040
    lane1linebuffer2     1217   1040
    lane1combiner0       1418   1040
    lane1combiner1       1634   1040
    lane1combiner2       1840   1040
    lane1combiner3       2194   1040
    register0             185    375
    register1             185    602
    input0                185    815
    input1                185    827
    input2                185   1015
    input3                185   1017
    register2             185   1231
    register3             185   1233
    output0              2020    326
    output1              2020    328
    output2              2020    580
    output3              2020    858
    output4              2020   1239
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
# y 870 to 1080 um). From release 3.1, where each result output passes a gate of the synchronized reset, three
# Metal2 edges beside the east pins at (1900, 374) um needed a track more than 0.4 leaves (run G22), and one at
# (1915, 374) um more than 0.35 and then 0.3 leave (G26, G27), where the result queue's multiplexers stand, and
# with the two root buffers of clk_reg one more at (1915, 346) um than 0.25 leaves (G29).
set layer_adjustments {Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.05}

# parasitics for timing, as release 2.0 correlated them with sign-off
set estimate_rc {signal 0.0018 0.000176}
set extraction_scale [list slow [expr {1.0 + $rc_spread}] fast [expr {1.0 - $rc_spread}]]
