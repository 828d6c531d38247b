source flow/settings.tcl
read_libraries
read_def $::env(PICTURE_DEF)
save_image -width 2400 $::env(PICTURE_PNG)
