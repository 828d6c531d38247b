source flow/settings.tcl
set_thread_count $threads

read_libraries
read_db $build/eco/pxc.odb

file mkdir $build/final
write_db $build/final/pxc.odb
write_def $build/final/pxc.def
write_verilog -remove_cells $fill_cells $build/final/pxc.v
