# Read after the 133 MHz grade's settings (grade133/settings.tcl).

# global route
# Routes between the bands at the west end pass the south-west corners of the row 1 macros, where the macro
# leaves few Metal2 tracks. There one gcell edge needed 20 tracks at 0.55 (19 given) and, at 0.5, 21 (20 given),
# after repair. At 0.45 such an edge gives 22. Beside the east pins, where each result output passes a gate of
# the synchronized reset, one Metal2 and one Metal3 edge at (1973, 360) um needed 2 tracks more than 0.45 and
# 0.15 leave after repair (run G17), so both layers keep more. With the scan enable tree built after the clock
# tree, one Metal2 edge in lane 2's band at (317, 1066) um needed a track more than 0.4 leaves (G28), and with
# the spare table planned for the final places too, one in the west column at (320, 918) um needed a track more
# than 0.35 leaves (G32).
set layer_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.1}

# clock tree
# The tree builder's own slew aim leaves the gated tree's leaf buffers far below the 150 ps bar: at the tree
# stage 381 buf_4 and 207 buf_8 drove 0.028 and 0.039 pF on average, with a worst slew of 0.098 ns at typical.
# Each leaf buffer is sized down to the smallest cell that keeps its pins within 0.15 ns at slow (about
# 0.10 ns at typical). An aim of 0.16 ns for the whole tree (-max_slew) saved as much, but left one buf_16
# with a 2,900 um net across the die and 0.83 ns of slew at its far loads once routed, and 0.63 ns of skew.
set clock_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_slew 0.15
# The tree moves the memory gates from the control block to their lanes, and in 2.2 two of them then took their
# scan enable at 2.52 ns of slew from a buffer that placement had left beside them (run W11), so the scan enable
# tree is built again once the gates stand in their lanes.
set scan_tree_rebuild 1

# spare cells
# Cluster centres in um, made by make grade133lp-spare-plan (grade133/spare_clusters.py) from this release's
# global placement for the reach of 135 um, each register planned also where the final layout of run F34
# (commit 3da3295) put it (GRADE133LP_SPARE_FINAL). 2.0's table left registers of the register file, the
# register port and the output queue up to 149.4 um from their nearest spare of a type on this placement,
# and 2.1's left the result queue of 2.2 up to 175.0 um from one (run R24).
set spare_clusters {
    lane0entry0           346    300
    lane0entry1           485    300
    lane0linebuffer0      620    300
    lane0linebuffer1      723    300
    lane0entry2           843    300
    lane0entry3           845    300
    lane0linebuffer2      960    300
    lane0resolver0       1078    300
    lane0resolver1       1081    300
    lane0resolver2       1230    300
    lane0resolver3       1367    300
    lane0combiner0       1509    300
    lane0combiner1       1668    300
    lane0combiner2       1811    300
    lane0combiner3       1946    300
    lane0output0         1992    300
    lane0combiner4       2240    300
    lane1entry0           346    430
    lane1entry1           489    430
    lane1linebuffer0      639    430
    lane1linebuffer1      723    430
    lane1entry2           845    430
    lane1linebuffer2      962    430
    lane1linebuffer3      964    430
    lane1linebuffer4     1082    430
    lane1resolver0       1235    430
    lane1combiner0       1379    430
    lane1combiner1       1528    430
    lane1combiner2       1681    430
    lane1combiner3       1825    430
    lane1output0         1973    430
    lane1combiner4       2238    430
    lane2entry0           346   1020
    lane2entry1           487   1020
    lane2linebuffer0      622   1020
    lane2linebuffer1      723   1020
    lane2entry2           844   1020
    lane2linebuffer2      992   1020
    lane2linebuffer3     1100   1020
    lane2resolver0       1245   1020
    lane2combiner0       1390   1020
    lane2combiner1       1533   1020
    lane2combiner2       1678   1020
    lane2combiner3       1813   1020
    lane2combiner4       1948   1020
    lane2output0         1992   1020
    lane2combiner5       2240   1020
    lane3entry0           357   1150
    lane3entry1           502   1150
    lane3linebuffer0      645   1150
    lane3linebuffer1      734   1150
    lane3linebuffer2      848   1150
    lane3linebuffer3      992   1150
    lane3linebuffer4     1089   1150
    lane3resolver0       1210   1150
    lane3resolver1       1245   1150
    lane3combiner0       1390   1150
    lane3combiner1       1534   1150
    lane3combiner2       1679   1150
    lane3combiner3       1814   1150
    lane3combiner4       1948   1150
    lane3combiner5       2073   1150
    lane3combiner6       2240   1150
    input0                270    308
    input1                270    435
    register0             270    585
    register1             270    742
    input2                270    878
    register2             270   1005
    register3             270   1087
    register4             270   1094
    register5             270   1141
    register6             270   1142
    register7             270   1217
    register8             270   1221
    register9             270   1352
    register10            270   1353
    output0              2080    227
    output1              2080    417
    output2              2080    547
    output3              2080    620
    output4              2080    659
    output5              2080    727
    output6              2080    803
    output7              2080    862
    output8              2080    885
    output9              2080    999
    combiner0            2080   1145
}
