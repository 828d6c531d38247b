set script_label "clock slew"
source checks/script_inputs.tcl
need_environment {SLEW_CORNER SLEW_MODE SLEW_DEF SLEW_PARASITICS SLEW_SDC}
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)

# libraries of the corner
set parasitics $::env(SLEW_PARASITICS)
source checks/corner_views.tcl
read_corner_views $corner [concat [list $::env(SLEW_DEF) $::env(SLEW_SDC)] \
    [expr {$parasitics eq "estimate" ? {} : [list $parasitics]}]]
read_def $::env(SLEW_DEF)

# Clock path slew limits are taken from the commands as the constraints run them, so that a limit
# set through a variable or a sourced file is seen. A later limit on a clock and edge replaces an
# earlier one, as in the constraints.
set ::limits {}
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set edges {rise fall}
        if {"-rise" in $args && "-fall" ni $args} { set edges rise }
        if {"-fall" in $args && "-rise" ni $args} { set edges fall }
        set values {}
        set objects {}
        foreach argument $args {
            if {[string match -* $argument]} continue
            if {[string is double -strict $argument]} {
                lappend values $argument
            } else {
                lappend objects {*}$argument
            }
        }
        if {[llength $values] != 1 || ![llength $objects]} {
            puts "clock slew: FAIL limit not read: set_max_transition $args"
            exit 1
        }
        foreach object $objects {
            foreach edge $edges {
                dict set ::limits [get_full_name $object] $edge [lindex $values 0]
            }
        }
    }
    uplevel 1 [list constraints_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
set clock_names [lmap defined [all_clocks] { get_full_name $defined }]
dict for {name edges} $::limits {
    if {$name ni $clock_names} { fail "a clock path limit on $name, which is not a clock" }
}

# parasitics, with every net of the clock network annotated
if {$parasitics eq "estimate"} {
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
    puts "clock slew: $corner $mode parasitics from the placement estimate"
} else {
    read_spef $parasitics
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set bare 0
    foreach line [split $text "\n"] {
        if {[string match Found* $line] || [string trim $line] eq ""} continue
        set pin [get_pins -quiet [string trim $line]]
        if {$pin ne "" && [llength [get_property $pin clocks]]} { incr bare }
    }
    if {$bare} { fail "$bare clock pins have no parasitics" }
}

# The slew at every pin that a clock reaches (buffer, gate and mux pins, register and macro clock
# pins), on each edge, against the smallest limit of the clocks there. Register and macro clock pins
# have their largest slew reported apart, and every pin's slew is recorded where SLEW_RECORD names a file.
set sink_pins {}
foreach pin [all_registers -clock_pins] { dict set sink_pins [get_full_name $pin] 1 }
set record {}
set pins 0
set judged 0
set worst 0.0
set worst_sink 0.0
set worst_sink_pin none
set over {}
foreach pin [get_pins -hierarchical *] {
    set clocks [lmap defined [get_property $pin clocks] { get_full_name $defined }]
    if {![llength $clocks]} continue
    incr pins
    set pin_name [get_full_name $pin]
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {![string is double -strict $slew]} { fail "no $edge slew at $pin_name" }
        lappend record [format "%s %s %.4f" $pin_name $edge $slew]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin "$pin_name ($edge)"
        }
        if {[dict exists $sink_pins $pin_name] && $slew > $worst_sink} {
            set worst_sink $slew
            set worst_sink_pin "$pin_name ($edge)"
        }
        set limit {}
        foreach name $clocks {
            if {[dict exists $::limits $name $edge]} {
                set value [dict get $::limits $name $edge]
                if {$limit eq "" || $value < $limit} { set limit $value }
            }
        }
        if {$limit eq ""} continue
        incr judged
        if {$slew > $limit} { lappend over [list $slew $limit [get_full_name $pin] $edge] }
    }
}
if {!$pins} { fail "no pin carries a clock" }

puts [format "clock slew: %s %s %d clock pins, largest slew %.3f ns at %s" $corner $mode $pins $worst $worst_pin]
puts [format "clock slew: %s %s register and macro clock pins, largest slew %.3f ns at %s" $corner $mode \
    $worst_sink $worst_sink_pin]
if {[info exists ::env(SLEW_RECORD)] && $::env(SLEW_RECORD) ne ""} {
    set file [open $::env(SLEW_RECORD) w]
    puts $file "# pin edge slew (ns), $corner $mode"
    puts $file [join $record \n]
    close $file
    puts "clock slew: $corner $mode every pin's slew in $::env(SLEW_RECORD)"
}
if {![dict size $::limits]} {
    puts "clock slew: $corner $mode the constraints set no clock path slew limit, so no slew is judged"
    puts "clock slew: $corner $mode pass"
    exit 0
}
dict for {name edges} $::limits {
    puts [format "clock slew: %s %s limit on %s %s" $corner $mode $name \
        [join [lmap {edge value} $edges { format "%s %.3f ns" $edge $value }] ", "]]
}
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
    lassign $item slew limit name edge
    puts [format "clock slew: %s %s %s %s slew %.3f ns over %.3f" $corner $mode $name $edge $slew $limit]
}
if {[llength $over]} { fail "$corner $mode [llength $over] of $judged pin edges over their limit" }
puts "clock slew: $corner $mode $judged pin edges within their limit"
puts "clock slew: $corner $mode pass"
