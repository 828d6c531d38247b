# Read after the settings of the 133 MHz grade and of release 2.1 (grade133/settings.tcl, grade133lp/settings.tcl).

# clk_core of the 120 MHz part, read by the functional constraints
set core_period 8.333

# floorplan
# A core of 4384 sites by 346 rows holds 1.3's measured content of 1,784,860 um2 at 65%, aspect 1.61.
set utilization 0.65
set frozen_core {4384 346}
# With 40 um a band would hold 47 rows inside its halos, too few for two lanes' 24-row slice layouts.
set pin_halo 20.0

# pins on 1.3's sides, placed by the plan; the pixel stream starts just above the clock and reset pins
set pin_places {}
set pixel_pin_span {60.0 300.0}

# placement
# Global placement left the resolver's threshold compare and the right-neighbour counts of the input at up
# to -1.98 ns before repair, on unbuffered nets of 0.2 pF, so setup is repaired at placement and the placed
# timing judges the floorplan.
set place_repair_setup 1

# spare cells
set spare_clusters {}
