# Read after the 133 MHz grade's settings (grade133/settings.tcl).

# global route
# Routes between the bands at the west end pass the south-west corners of the row 1 macros, where the macro
# leaves few Metal2 tracks. There one gcell edge needed 20 tracks at 0.55 (19 given) and, at 0.5, 21 (20 given),
# after repair. At 0.45 such an edge gives 22. Beside the east pins, where each result output passes a gate of
# the synchronized reset, one Metal2 and one Metal3 edge at (1973, 360) um needed 2 tracks more than 0.45 and
# 0.15 leave after repair (run G17), so both layers keep more.
set layer_adjustments {Metal2 0.4 Metal3 0.1 Metal4 0.1 Metal5 0.1}

# clock tree
# The tree builder's own slew aim leaves the gated tree's leaf buffers far below the 150 ps bar: at the tree
# stage 381 buf_4 and 207 buf_8 drove 0.028 and 0.039 pF on average, with a worst slew of 0.098 ns at typical.
# Each leaf buffer is sized down to the smallest cell that keeps its pins within 0.15 ns at slow (about
# 0.10 ns at typical). An aim of 0.16 ns for the whole tree (-max_slew) saved as much, but left one buf_16
# with a 2,900 um net across the die and 0.83 ns of slew at its far loads once routed, and 0.63 ns of skew.
set clock_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_slew 0.15

# spare cells
# Cluster centres in um, made by make grade133lp-spare-plan (grade133/spare_clusters.py) from this release's
# global placement for the reach of 135 um. 2.0's table left registers of the register file, the register
# port and the output queue up to 149.4 um from their nearest spare of a type on this placement.
set spare_clusters {
    lane0entry0           346    295
    lane0entry1           491    295
    lane0linebuffer0      640    295
    lane0linebuffer1      724    295
    lane0entry2           875    295
    lane0linebuffer2      985    295
    lane0resolver0       1089    295
    lane0resolver1       1234    295
    lane0combiner0       1380    295
    lane0combiner1       1530    295
    lane0combiner2       1682    295
    lane0combiner3       1825    295
    lane0combiner4       1974    295
    lane0combiner5       2238    295
    lane1entry0           346    430
    lane1entry1           490    430
    lane1linebuffer0      637    430
    lane1linebuffer1      724    430
    lane1linebuffer2      874    430
    lane1linebuffer3      990    430
    lane1resolver0       1101    430
    lane1resolver1       1245    430
    lane1combiner0       1390    430
    lane1combiner1       1536    430
    lane1combiner2       1681    430
    lane1combiner3       1825    430
    lane1output0         1973    430
    lane1combiner4       2239    430
    lane2entry0           346   1020
    lane2entry1           488   1020
    lane2linebuffer0      622   1020
    lane2linebuffer1      723   1020
    lane2entry2           841   1020
    lane2linebuffer2      984   1020
    lane2linebuffer3     1100   1020
    lane2resolver0       1245   1020
    lane2combiner0       1391   1020
    lane2combiner1       1534   1020
    lane2combiner2       1679   1020
    lane2combiner3       1814   1020
    lane2combiner4       1949   1020
    lane2output0         2137   1020
    lane3entry0           357   1155
    lane3entry1           515   1155
    lane3linebuffer0      673   1155
    lane3linebuffer1      734   1155
    lane3linebuffer2      850   1155
    lane3linebuffer3      977   1155
    lane3resolver0       1089   1155
    lane3resolver1       1246   1155
    lane3combiner0       1390   1155
    lane3combiner1       1539   1155
    lane3combiner2       1684   1155
    lane3combiner3       1825   1155
    lane3combiner4       1976   1155
    lane3output0         2137   1155
    input0                260    291
    register0             260    404
    register1             260    521
    register2             260    646
    input1                260    765
    input2                260    875
    input3                260    986
    register3             260   1090
    register4             260   1152
    register5             260   1278
    register6             260   1392
    output0              2055    251
    output1              2055    412
    output2              2055    562
    output3              2055    794
    output4              2055    929
    combiner0            2055   1141
}
