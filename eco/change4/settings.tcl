# Read after the settings of the 133 MHz grade (grade133/settings.tcl), whose outline, pins, trees and spare
# plan release 1.4 keeps.

# clk_core of the 120 MHz part, read by the functional constraints
set core_period 8.333

# global route
# Beside the east pins, where each result output passes a gate of the synchronized reset, one Metal2 edge at
# (1958, 403) um needed a track more than 2.0's 0.55 leaves after repair (run G19). With 2.2's 0.4 and 0.1 one
# Metal2 edge in lane 1's band at (1224, 432) um still needed one more (G20), then one Metal5 edge at
# (331, 1066) um in lane 2's band (G25), and with the spare table planned for the final places too, one Metal5
# edge at (342, 1120) um in the west column (G31).
set layer_adjustments {Metal2 0.35 Metal3 0.1 Metal4 0.1 Metal5 0}


# spare cells
# Cluster centres in um, made by make change4-spare-plan (grade133/spare_clusters.py) from the release's global
# placement and the final layout of run F33 (commit 8e9bb8f, CHANGE4_SPARE_FINAL), for the reach of 250 um
# that 1.4's worst setup slack supports (floorplan document, section Spare cells of the releases of change 4).
# With 2.0's table for 135 um, registers of the result queue stood 152 um from a spare (run F29), and 2.0's
# reach left no free centre on lane 1's track.
set spare_clusters {
    lane0entry0           535    285
    lane0linebuffer0      843    285
    lane0linebuffer1     1089    285
    lane0combiner0       1390    285
    lane0combiner1       1691    285
    lane0combiner2       1992    285
    lane1linebuffer0      530    435
    lane1linebuffer1      723    435
    lane1linebuffer2     1027    435
    lane1combiner0       1389    435
    lane1combiner1       1691    435
    lane1combiner2       1992    435
    lane2entry0           522   1020
    lane2linebuffer0      843   1020
    lane2resolver0       1100   1020
    lane2combiner0       1390   1020
    lane2combiner1       1691   1020
    lane2combiner2       2044   1020
    lane3linebuffer0      523   1150
    lane3linebuffer1      845   1150
    lane3linebuffer2     1089   1150
    lane3combiner0       1390   1150
    lane3combiner1       1691   1150
    lane3combiner2       2044   1150
    register0             255    342
    register1             255    345
    register2             255    665
    input0                255    983
    register3             255   1279
    output0              2085    513
    output1              2085    785
    output2              2085    786
    output3              2085   1059
}
