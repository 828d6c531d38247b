source flow/settings.tcl
read_libraries
read_def $::env(PICTURE_DEF)
save_image -width 640 $::env(PICTURE_PNG)
