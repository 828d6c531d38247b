source flow/settings.tcl
set_thread_count $threads

read_libraries
read_db $build/place/pxc.odb
read_sdc $sdc
set_estimate_rc

detailed_placement
check_placement -verbose

save_stage detail
