# Leaf buffers of the clock tree, those that drive clock pins of registers, gates and macros alone, are
# sized down to the smallest of clock_leaf_cells that keeps the slew at their output and at every pin that
# they drive within clock_leaf_slew at the slow corner. The tree builder sizes them for its own slew aim,
# far below what the clock pins need, and each size step down saves about half a buffer's internal power.
# A buffer that drives a gate heading a branch of more than 8 clock pins, a lane's memory or pipeline gate, is
# no leaf: sized down, it made lane 1's whole memory branch of 4.1 late by about 0.09 ns and its skew 0.601 ns at
# sign-off. The gates that synthesis infers hold 8 registers at most.
proc branch_pins {net} {
    set count 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            incr count [branch_pins [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        } else {
            incr count
        }
    }
    return $count
}

set resized 0
set kept 0
set leaves 0
foreach inst [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {![llength [get_property $output clocks]]} continue
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set leaf 1
    foreach load $loads {
        set cell [get_property [get_cells -of_objects $load] ref_name]
        if {![get_property $load is_register_clock] && $cell ne "sg13g2_slgcp_1"} { set leaf 0 }
        if {$cell eq "sg13g2_slgcp_1"} {
            set gated [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
            if {[branch_pins [get_nets -of_objects $gated]] > 8} { set leaf 0 }
        }
    }
    if {!$leaf} continue
    incr leaves
    set original [get_property $inst ref_name]
    foreach cell $clock_leaf_cells {
        if {$cell eq $original} break
        replace_cell $inst $cell
        set slew 0.0
        foreach pin [concat $output $loads] {
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$slew <= $clock_leaf_slew} break
        replace_cell $inst $original
    }
    if {[get_property $inst ref_name] eq $original} { incr kept } else { incr resized }
}
puts "clock sizing: $leaves leaf buffers, $resized sized down, $kept kept within [format %.3f $clock_leaf_slew] ns"
