source flow/settings.tcl
read_libraries
read_def $::env(PICTURE_DEF)

# cells and macros without wires or fill, the spare cells and their tie cells marked
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
select -type Inst -name spare_* -highlight 0
save_image -area {0 0 2314.08 1447.74} -width 1280 $::env(PICTURE_PNG)
