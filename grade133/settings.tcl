# clk_core of the 133 MHz grade, read by the functional constraints
set core_period 7.5

set slice_registers grade133/slice/registers.txt

# parasitics for timing, from the correlation of the 1.3 layout with its sign-off extraction
set estimate_rc {signal 0.0018 0.000176}
set extraction_scale [list slow [expr {1.0 + $rc_spread}] fast [expr {1.0 - $rc_spread}]]

# SRAM clock
# At 7.5 ns the SRAM read to capture paths bind (+0.25 ns at sign-off with the 1.x lead), while the macro
# inputs keep over 1.4 ns of setup. The first net below each memory gate reaches the SRAM pins only 0.13 ns
# ahead of the registers, so those registers move one buffer later to give the pins a wider lead. A buf_4
# there gave 0.55 ns of lead and 0.62 ns of register skew at sign-off, so the buffer is the fastest one.
set sram_clock_lead 0.3
set sram_register_delay sg13g2_buf_16

# planned buffer trees
# The core reset is named by a register's reset pin, since its net has no name of its own. Its tree
# rises from the leaves with stronger buffers at each level, and the synchronizer's mux drives a
# root buffer beside it.
# The accept term (pix_valid and pix_ready) enables the port registers along the west column. At
# sign-off its worst path, pix_valid into u_input.port_count[25] at +0.572 ns, ran through six levels of
# repair buffers and an a22oi_1 driving 87 fF. Synthesis builds the term as copies of one gate with
# inverter trees below, whose names change from run to run, so the tree is found from pix_valid.
set fanout_trees {
    {core_reset u_input.aligned/RESET_B {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {root sg13g2_buf_16}}
    {accept pix_valid {sg13g2_buf_2 sg13g2_buf_4} {through 3 loads 16 root sg13g2_buf_8 inverter sg13g2_inv_8}}
}

# spare cells
# Cluster centres in um, made by make grade133-spare-plan (grade133/spare_clusters.py) from the grade's global
# placement, for a reach of 135 um. Each lane has a string of clusters along its pipeline rows, and each end
# column one up its height; a cluster is named after the registers that it serves most.
set spare_clusters {
    lane0entry0           346    300
    lane0entry1           486    300
    lane0linebuffer0      620    300
    lane0linebuffer1      723    300
    lane0entry2           838    300
    lane0linebuffer2      960    300
    lane0resolver0       1090    300
    lane0resolver1       1234    300
    lane0combiner0       1375    300
    lane0combiner1       1510    300
    lane0combiner2       1669    300
    lane0combiner3       1812    300
    lane0combiner4       1947    300
    lane0output0         1992    300
    lane0combiner5       2240    300
    lane1entry0           346    430
    lane1entry1           490    430
    lane1linebuffer0      639    430
    lane1linebuffer1      723    430
    lane1entry2           843    430
    lane1linebuffer2      970    430
    lane1linebuffer3     1082    430
    lane1resolver0       1235    430
    lane1combiner0       1379    430
    lane1combiner1       1529    430
    lane1combiner2       1681    430
    lane1combiner3       1825    430
    lane1output0         1973    430
    lane1combiner4       2239    430
    lane2entry0           346   1020
    lane2entry1           488   1020
    lane2linebuffer0      622   1020
    lane2entry2           723   1020
    lane2entry3           839   1020
    lane2linebuffer1      967   1020
    lane2linebuffer2     1100   1020
    lane2resolver0       1242   1020
    lane2combiner0       1377   1020
    lane2combiner1       1512   1020
    lane2combiner2       1671   1020
    lane2combiner3       1814   1020
    lane2combiner4       1949   1020
    lane2output0         2119   1020
    lane3entry0           357   1145
    lane3entry1           483   1145
    lane3linebuffer0      618   1145
    lane3linebuffer1      735   1145
    lane3linebuffer2      852   1145
    lane3linebuffer3      987   1145
    lane3linebuffer4     1090   1145
    lane3resolver0       1231   1145
    lane3resolver1       1365   1145
    lane3combiner0       1499   1145
    lane3combiner1       1648   1145
    lane3combiner2       1779   1145
    lane3combiner3       1825   1145
    lane3combiner4       1959   1145
    lane3output0         2115   1145
    register0             265    265
    register1             265    388
    register2             265    542
    input0                265    670
    input1                265    793
    input2                265    910
    input3                265   1031
    register3             265   1112
    register4             265   1218
    register5             265   1351
    output0              2085    419
    output1              2085    551
    output2              2085    642
    output3              2085    699
    output4              2085    754
    output5              2085    874
    output6              2085   1010
    output7              2085   1140
}

# The lane gates' scan enable pins read 2.6 to 3.0 ns of slew at sign-off, since the gates move to their sinks
# after the placement buffered scan_en, so the clock tree stage buffers it again.
set tree_case_ports 1

# global route
# With the spares and the reset tree, the horizontal routes from the west end into band B overflowed Metal3 by
# one or two tracks at (317, 1022) to (346, 1094) um after repair, beside the first spare cluster of lane 2, in
# the corner that set Metal3's value for 1.x. At 0.2 one track was still over.
set layer_adjustments {Metal2 0.55 Metal3 0.15 Metal4 0.1 Metal5 0.1}

# pins as in release 1.3 (make grade133-pin-places)
set pin_places grade133/pin_places.txt
