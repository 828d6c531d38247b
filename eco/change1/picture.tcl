source flow/settings.tcl
read_libraries
read_def $::env(PICTURE_DEF)

# lane 0's gate with its output net to stage3_track, and the two nets that it now loads
select -type Inst -name change1_gate_0 -highlight 0
select -type Net -name change1_track_0 -highlight 1
select -type Net -name _19304_ -highlight 2
select -type Net -name _17506_ -highlight 3
save_image -area {1150 265 1215 300} -width 640 $::env(PICTURE_PNG)
