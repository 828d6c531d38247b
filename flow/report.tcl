source flow/settings.tcl
set_thread_count $threads
set stage $::env(REPORT_STAGE)

read_libraries
read_db $build/$stage/pxc.odb
read_sdc $sdc
set_estimate_rc

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -format end -group_path_count 30 -endpoint_path_count 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# quick global route for congestion only
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.3
global_route -allow_congestion -congestion_report_file $build/$stage/congestion.rpt -verbose
