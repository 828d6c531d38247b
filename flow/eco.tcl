source flow/settings.tcl
source flow/clock_report.tcl
set_thread_count $threads

read_corner_libraries
read_db $build/route/pxc.odb
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $rc_rules
set_dont_use $dont_use

extract_for_timing $build/eco
source flow/timing_report.tcl

# repair on the routed wires, a hook of the layout tool
source tools/routed_repair.tcl
check_antennas -report_file $build/eco/antenna.rpt
puts "eco: [detailed_route_num_drvs] router violations"

save_stage eco

extract_for_timing $build/eco
report_clock_sinks clk_core $build/eco/clock.rpt
report_clock_sinks clk_reg $build/eco/clock.rpt
source flow/timing_report.tcl
