source flow/settings.tcl
read_libraries
read_def $::env(PICTURE_DEF)

# cells and macros without fill, the used spares and the new and rerouted nets of change 3 highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
foreach line [split [string trim [exec grep -v {^#} $::env(PICTURE_USED)]] "\n"] {
    select -type Inst -name [lindex $line 0] -highlight 0
}
select -type Net -name change3_* -highlight 1
save_image -area {0 0 2314.08 1447.74} -width 1280 $::env(PICTURE_PNG)
