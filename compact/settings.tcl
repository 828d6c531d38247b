# Read after the settings of the 133 MHz grade and of release 2.1 (grade133/settings.tcl, grade133lp/settings.tcl).

# clk_core of the 120 MHz part, read by the functional constraints
set core_period 8.333

# floorplan
# A core of 4384 sites by 346 rows holds 1.3's measured content of 1,784,860 um2 at 65%, aspect 1.61.
set utilization 0.65
set frozen_core {4384 346}
# With 40 um a band would hold 47 rows inside its halos, too few for two lanes' 24-row slice layouts.
set pin_halo 20.0

# pins on 1.3's sides, from the list that make compact-pin-places writes with the plan of compact/pin_plan.tcl
set pin_places compact/pin_places.txt

# placement
# Global placement left the resolver's threshold compare and the right-neighbour counts of the input at up
# to -1.98 ns before repair, on unbuffered nets of 0.2 pF, so setup is repaired at placement and the placed
# timing judges the floorplan.
set place_repair_setup 1

# clock tree
# The tree moves the memory gates from the control block to their lanes, up to 970 um apart, and one
# buf_1 that placement had left beside them then drove the scan enables of three of them at 2.8 ns of
# slew (run T15), so the scan enable tree is built again once the gates stand in their lanes.
set scan_tree_rebuild 1

# global route
# As in 2.1, routes from the west end into band A pass the south-west corner of the row 1 macro of bank 0, and the
# one gcell edge at (238, 461) um needed 22 Metal2 tracks with 21 given at 0.45 after repair (run G16).
# Beside the east pins, where each result output passes a gate of the synchronized reset from release 4.1 on, one
# Metal2 edge at (1872, 360) um needed a track more than 0.4 leaves after repair (run G18), and with Metal2 at
# 0.35 one Metal3 and one Metal4 edge at (1872, 374) um needed one more each (G21), and with Metal4 at 0.05 one
# Metal4 edge at (1872, 360) um still needed one (G23). With Metal4 keeping every track, one Metal2 and one Metal3
# edge there needed one more each (G24), so those keep more as well.
set layer_adjustments {Metal2 0.3 Metal3 0.05 Metal4 0 Metal5 0.1}

# spare cells
# Cluster centres in um, made by make compact-spare-plan (grade133/spare_clusters.py) from this release's global
# placement and the final layout of run F36 (commit 8e9bb8f, COMPACT_SPARE_FINAL) for a reach of 280 um, which
# 4.0's worst setup slack supports (floorplan document, section Area recovery).
set spare_clusters {
    lane0linebuffer0      467    255
    lane0linebuffer1      867    255
    lane0resolver0       1255    255
    lane0combiner0       1596    255
    lane0combiner1       1990    255
    lane1linebuffer0      457    390
    lane1linebuffer1      872    390
    lane1resolver0       1289    390
    lane1combiner0       1708    390
    lane1combiner1       2042    390
    lane2linebuffer0      458    940
    lane2linebuffer1      853    940
    lane2resolver0       1271    940
    lane2combiner0       1690    940
    lane2output0         2042    940
    lane3linebuffer0      457   1055
    lane3linebuffer1      860   1055
    lane3resolver0       1288   1055
    lane3combiner0       1708   1055
    lane3output0         2100   1055
    input0                175    353
    input1                175    358
    register0             175    753
    register1             175   1147
    output0              1990    505
    combiner0            1990    944
}
