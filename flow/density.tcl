source flow/settings.tcl
read_libraries
read_def $::env(PICTURE_DEF)
gui::set_heatmap Placement rebuild
gui::dump_heatmap Placement $::env(DENSITY_CSV)
exit
