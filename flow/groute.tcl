source flow/settings.tcl
source flow/clock_report.tcl
set_thread_count $threads

read_corner_libraries
read_db $build/cts/pxc.odb
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $rc_rules
set_dont_use $dont_use

# global route
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Routes go by congestion alone. By slack, the late nets kept to the corners of the middle macro
# rows, where all traffic between the bands passes the west end, and overflowed there.
global_route -critical_nets_percentage 0 -congestion_report_file $build/groute/congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/timing_report.tcl

# repair on the global routes, then a fresh route of every net
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
puts "groute: repaired"
global_route -congestion_report_file $build/groute/congestion_repair.rpt -verbose

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute/congestion_antenna.rpt
check_antennas

# fill before detailed routing, with plain fill cells since the decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement

estimate_parasitics -global_routing
report_clock_sinks clk_core $build/groute/clock.rpt
report_clock_sinks clk_reg $build/groute/clock.rpt
source flow/timing_report.tcl

save_stage groute
