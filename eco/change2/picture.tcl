source flow/settings.tcl
read_libraries
read_def $::env(PICTURE_DEF)

# the whole block with the spare cells and their tie cells marked
select -type Inst -name spare_* -highlight 0
save_image -width 1280 $::env(PICTURE_PNG)
