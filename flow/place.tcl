source flow/settings.tcl
set_thread_count $threads

read_libraries
read_db $build/floorplan/pxc.odb
read_sdc $sdc
set_estimate_rc
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_sdf* sg13g2_dfrbp*}

# each tied pin gets its own tie cell
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO

source flow/slice/place_registers.tcl
source flow/regions.tcl

# The placer's own buffering is left out, since it strung the core reset through a chain of some
# fifty buffers, 3.9 ns late. repair_design buffers the large nets once the chains are stitched.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
source flow/lane_bands.tcl

source flow/scan_stitch.tcl

# planned buffer trees of a speed grade, built ahead of the repair
if {[llength $fanout_trees]} {
    source flow/fanout_tree.tcl
}

# buffer trees on the scan enable, the reset and other high-fanout nets
estimate_parasitics -placement
repair_design -case_ports

# setup repair on the placement estimate, where the settings ask for it, so that the placed timing
# judges the design rather than the repair still to come
if {$place_repair_setup} {
    repair_timing -setup -setup_margin $setup_margin
    puts [format "place: setup repaired, worst slack %.3f ns, tns %.3f ns" [worst_slack -max] [total_negative_slack -max]]
}

# spare clusters, where the settings plan them
if {[llength $spare_clusters]} { source flow/spares.tcl }
global_connect

source flow/place_checks.tcl

save_stage place
write_verilog $build/place/pxc.v
