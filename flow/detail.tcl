source flow/settings.tcl
set_thread_count $threads

read_libraries
read_db $build/place/pxc.odb
read_sdc $sdc
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

detailed_placement
check_placement -verbose

save_stage detail
