source flow/settings.tcl
set_thread_count $threads
set layout $::env(CORRELATION_LAYOUT)
set out $::env(CORRELATION_OUT)
set signoff_spef [expr {[info exists ::env(CORRELATION_SPEF)] ? $::env(CORRELATION_SPEF) : ""}]
file mkdir $out

# the placement stages estimate without extraction rules, at the slow corner alone
if {[info exists ::env(CORRELATION_PLACED)] && $::env(CORRELATION_PLACED)} {
    read_libraries
    read_db $layout
    read_sdc $sdc
    set_estimate_rc
    estimate_parasitics -placement -spef_file $out/placed.spef
    exit
}

# The layout is timed at its own period, as its sign-off timed it, whatever period the settings give.
unset -nocomplain core_period
read_corner_libraries
read_db $layout
set ::clock_tree_built 1
read_constraints

# wire estimates as the placement and clock tree stages set them, in fF and ohm per um
set_extraction_rules_file $rc_rules
set_estimate_rc
set file [open $out/estimates.txt w]
foreach corner $corners {
    puts $file [format "estimate signal %s %.5f %.4f" $corner \
        [expr {[rsz::wire_signal_capacitance [sta::find_corner $corner]] * 1e9}] \
        [expr {[rsz::wire_signal_resistance [sta::find_corner $corner]] * 1e-6}]]
}
close $file

# parasitics of the timer: the flow's extraction, or a given SPEF at the slow corner
if {$signoff_spef eq ""} {
    extract_for_timing $out
    if {[llength $extraction_scale]} {
        file copy -force $out/slow.spef $out/flow.spef
    } else {
        write_spef $out/flow.spef
    }
} else {
    read_spef -corner slow $signoff_spef
}

# every late endpoint at the slow corner in the functional mode: slack and data path delay
set file [open $out/endpoints.tsv w]
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $end points]
    set start_arrival [get_property [lindex $points 0] arrival]
    set end_arrival [get_property [lindex $points end] arrival]
    puts $file [join [list [get_full_name [get_property $end endpoint]] [format %.4f [get_property $end slack]] \
        [format %.4f [expr {$end_arrival - $start_arrival}]]] \t]
}
close $file
puts "correlation: [llength [split [string trim [read [set f [open $out/endpoints.tsv]]]] \n]] endpoints"
close $f

# the estimates of placement and global route on the same layout, for comparison with the extraction
if {$signoff_spef ne ""} exit
estimate_parasitics -placement -spef_file $out/placement.spef
if {[info exists ::env(CORRELATION_GROUTE)] && $::env(CORRELATION_GROUTE)} {
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -critical_nets_percentage 0 -allow_congestion
    estimate_parasitics -global_routing -spef_file $out/groute.spef
}
