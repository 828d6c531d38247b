source flow/settings.tcl
source flow/clock_report.tcl
set_thread_count $threads

read_corner_libraries
read_db $build/groute/pxc.odb
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $rc_rules

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
check_antennas -report_file $build/route/antenna.rpt
puts "route: [detailed_route_num_drvs] violations"

# the database goes out before extraction, which drops the router's patches
save_stage route

extract_for_timing $build/route
report_clock_sinks clk_core $build/route/clock.rpt
report_clock_sinks clk_reg $build/route/clock.rpt
source flow/timing_report.tcl
