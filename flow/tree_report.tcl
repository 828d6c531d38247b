set script_label "tree report"
source checks/script_inputs.tcl
need_environment {TREE_CORNER TREE_DEF TREE_PARASITICS TREE_SDC TREE_OUT}
set corner $::env(TREE_CORNER)
set parasitics $::env(TREE_PARASITICS)

source checks/corner_views.tcl
read_clocked_layout $corner $::env(TREE_DEF) $::env(TREE_SDC) $parasitics

# every cell of the clock network that drives a net: buffers, gates and the port's own driver
set rows {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![string match sg13g2_buf_* $cell] && $cell ne "sg13g2_slgcp_1" && ![string match sg13g2_inv_* $cell]} continue
    set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[llength $output] != 1} continue
    if {![llength [get_property $output clocks]]} continue
    set net [get_nets -of_objects $output]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    with_output_to_variable text { report_net -digits 5 [get_full_name $net] }
    if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap] || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap]} {
        fail "no capacitance read for [get_full_name $net]"
    }
    set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    set sinks 0
    set gates 0
    set load_slew 0.0
    foreach load $loads {
        if {[get_property $load is_register_clock]} { incr sinks }
        if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_slgcp_1"} { incr gates }
        set load_slew [expr {max($load_slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    lappend rows [list [get_full_name $inst] $cell [llength $loads] $sinks $gates $pin_cap $wire_cap $slew $load_slew]
}
if {![llength $rows]} { fail "no clock buffer found" }

set file [open $::env(TREE_OUT) w]
puts $file "instance\tcell\tfanout\tregister_pins\tgate_pins\tpin_pf\twire_pf\tslew_ns\tload_slew_ns"
foreach row $rows { puts $file [join $row \t] }
close $file

# each cell kind: count, fanout, load and slew
set summary {}
set worst_load_slew 0.0
foreach row $rows {
    lassign $row name cell fanout sinks gates pin_cap wire_cap slew load_slew
    if {$load_slew > $worst_load_slew} {
        set worst_load_slew $load_slew
        set worst_load_driver $name
    }
    set load [expr {$pin_cap + $wire_cap}]
    if {![dict exists $summary $cell]} { dict set summary $cell [list 0 0 0.0 0.0 0.0 0.0 1e9] }
    lassign [dict get $summary $cell] count fanouts loads most_load slews worst_slew least_load
    dict set summary $cell [list [incr count] [expr {$fanouts + $fanout}] [expr {$loads + $load}] \
        [expr {max($most_load, $load)}] [expr {$slews + $slew}] [expr {max($worst_slew, $slew)}] [expr {min($least_load, $load)}]]
}
puts "tree report: $corner [llength $rows] clock cells, parasitics [expr {$parasitics eq "estimate" ? "estimated" : "extracted"}]"
foreach cell [lsort [dict keys $summary]] {
    lassign [dict get $summary $cell] count fanouts loads most_load slews worst_slew least_load
    puts [format "tree report: %s %-16s %4d cells, fanout %.1f, load %.4f (%.4f to %.4f) pF, slew %.3f (worst %.3f) ns" \
        $corner $cell $count [expr {double($fanouts) / $count}] [expr {$loads / $count}] $least_load $most_load \
        [expr {$slews / $count}] $worst_slew]
}
puts [format "tree report: %s worst slew at a clock pin %.3f ns, on the net that %s drives" $corner $worst_load_slew $worst_load_driver]
