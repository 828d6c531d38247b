# Clock arrival at every sink of a clock, registers and macro clock pins alike, at each scene:
# {scene {pin {early late}}}, for the rising edge at the pin.
proc clock_sink_arrivals {clock} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        foreach scene [get_scenes -modes func] {
            set scene_name [get_name $scene]
            with_output_to_variable text { report_arrival -scene $scene_name -digits 6 $name }
            set at [string first $head $text]
            if {$at < 0} continue
            if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
                dict set found $scene_name $name [list $early $late]
            }
        }
    }
    return $found
}

# Insertion is the latest late arrival. Skew and the SRAM lead compare arrivals midway between
# early and late, so that the derates' spread is not counted as skew.
proc report_clock_sinks {clock file} {
    set out [open $file a]
    dict for {scene pins} [clock_sink_arrivals $clock] {
        set latest 0.0
        set first 1e9
        set last -1e9
        set registers {}
        set macros {}
        dict for {pin times} $pins {
            lassign $times early late
            set middle [expr {($early + $late) / 2.0}]
            set latest [expr {max($latest, $late)}]
            set first [expr {min($first, $middle)}]
            set last [expr {max($last, $middle)}]
            # A two-lane bank has a lower macro (u_bankB) and an upper one (u_bankB_upper), each with its
            # own capture row. The write registers serve every macro of their lane.
            if {[regexp {^(g_lane\[\d\]\.u_lane)\.(?:g_\w+\.)?u_bank(\d(?:_upper)?)\.u_macro/A_CLK$} $pin -> lane bank]} {
                dict set macros $pin [list $lane $bank $middle]
            } elseif {[regexp {^(g_lane\[\d\]\.u_lane)\.capture_bank(\d(?:_upper)?)} $pin -> lane bank]} {
                dict lappend registers $lane [list $bank $middle]
            } elseif {[regexp {^(g_lane\[\d\]\.u_lane)\.write_} $pin -> lane]} {
                dict lappend registers $lane [list write $middle]
            }
        }
        set line [format "clock: %s %s sinks %d insertion %.3f first %.3f last %.3f skew %.3f" \
            $clock $scene [dict size $pins] $latest $first $last [expr {$last - $first}]]
        puts $line
        puts $out $line
        dict for {pin place} $macros {
            lassign $place lane bank middle
            set times {}
            if {[dict exists $registers $lane]} {
                foreach sink [dict get $registers $lane] {
                    if {[lindex $sink 0] in [list $bank write]} { lappend times [lindex $sink 1] }
                }
            }
            if {![llength $times]} {
                set line "clock: $clock $scene $pin has no capture or write registers"
                puts $line
                puts $out $line
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set line [format "clock: %s %s %s lead %.3f over %d registers (%.3f to %.3f)" $clock $scene $pin \
                [expr {$mean - $middle}] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            puts $line
            puts $out $line
        }
    }
    close $out
}
