# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net of its memory-gate
# tree whose arrival puts the pin sram_clock_lead ahead of the lane's capture and write registers.
# The tree was built without the SRAM pins, so that it balances the registers alone.

proc middle_arrival {pin scene} {
    set clock clk_core
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "sram clock: no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc tree_nets {root} {
    set nets [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc delay_registers {tap lane} {
    set block [ord::get_db_block]
    set pins {}
    foreach iterm [[$block findNet $tap] getITerms] {
        if {![$iterm isInputSignal] || [string match sram_clock_* [[$iterm getInst] getName]]} continue
        lappend pins [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
    if {![llength $pins]} return
    set delay [insert_buffer -buffer_cell $::sram_register_delay -load_pins $pins -buffer_name sram_lead_$lane \
        -net_name sram_lead_$lane]
    [[[$block findInst [get_full_name $delay]] findITerm X] getNet] setSigType CLOCK
    puts "sram clock: [llength $pins] loads of $tap moved behind one $::sram_register_delay (lane $lane)"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set scene slow

# Each macro has a buffer of its own, or with sram_clock_pairs the lower and upper macro of a lane's bank
# share one midway between their pins.
set groups {}
set delayed {}
foreach key [lsort [dict keys $sram_gate_nets]] {
    lassign [dict get $sram_macros $key] lane bank suffix
    dict lappend groups [expr {$sram_clock_pairs ? [list $lane $bank] : $key}] $key
}

dict for {group keys} $groups {
    lassign [dict get $sram_macros [lindex $keys 0]] lane bank suffix
    set root [dict get $sram_gate_nets [lindex $keys 0]]
    set sram_pins [lmap key $keys {string cat [string map {\\ {}} [[dict get $sram_insts $key] getName]] /A_CLK}]
    set sram_pin [lindex $sram_pins 0]
    set captures [join [lmap key $keys {string cat capture_bank $bank [lindex [dict get $sram_macros $key] 2]}] |]

    # mean arrival at the capture registers of the macros and the lane's write registers
    set times {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set name [get_full_name $pin]
        if {[regexp "^g_lane\\\[$lane\\\]\\.u_lane\\.(($captures)\\\[|write_)" $name]} {
            lappend times [middle_arrival $name $scene]
        }
    }
    if {![llength $times]} { error "sram clock: lane $lane has no capture or write registers" }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_clock_lead}]

    # buffer in the first row beyond the pin halo, over the clock pin, or midway between a pair's pins
    set clock_iterms [lmap key $keys {[dict get $sram_insts $key] findITerm A_CLK}]
    if {[llength $keys] == 1} {
        set sram [dict get $sram_insts [lindex $keys 0]]
        set pin_box [[lindex $clock_iterms 0] getBBox]
        set sram_box [$sram getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] > ([$sram_box yMin] + [$sram_box yMax]) / 2} {
            set y [expr {[$sram_box yMax] + int(($pin_halo + 1.0) * $dbu)}]
        } else {
            set y [expr {[$sram_box yMin] - int(($pin_halo + 5.0) * $dbu)}]
        }
        set name "sram_clock_${lane}_${bank}${suffix}"
    } else {
        set boxes [lmap iterm $clock_iterms {$iterm getBBox}]
        set x [expr {[tcl::mathop::+ {*}[lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]] / [llength $boxes]}]
        set y [expr {[tcl::mathop::+ {*}[lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]] / [llength $boxes]}]
        set name "sram_clock_${lane}_${bank}"
    }
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach clock_iterm $clock_iterms { $clock_iterm connect $net }
    set input [$buffer findITerm A]

    # candidate taps: tree nets with room for one more load, nearest the wanted arrival first
    set candidates {}
    foreach tap [tree_nets $root] {
        if {$tap eq $root} continue
        if {[llength [$tap getITerms]] > 8} continue
        set driver [$tap getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_pin [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
        lappend candidates [list $tap [middle_arrival $driver_pin $scene]]
    }
    if {![llength $candidates]} { error "sram clock: no tap on the tree of $sram_pin" }

    set offset 0.25
    set best {}
    set tried {}
    for {set trial 0} {$trial < 5} {incr trial} {
        set ranked [lsort -real -index 0 [lmap item $candidates {
            lassign $item tap arrival
            if {[dict exists $tried $tap]} continue
            list [expr {abs($arrival + $offset - $target)}] $tap $arrival
        }]]
        if {![llength $ranked]} break
        lassign [lindex $ranked 0] gap tap arrival
        dict set tried $tap 1
        $input connect $tap
        estimate_parasitics -placement
        set reached [expr {[tcl::mathop::+ {*}[lmap pin $sram_pins {middle_arrival $pin $scene}]] / [llength $sram_pins]}]
        set offset [expr {$reached - $arrival}]
        if {![llength $best] || abs($reached - $target) < abs([lindex $best 1] - $target)} {
            set best [list $tap $reached]
        }
        $input disconnect
        if {abs($reached - $target) < 0.03} break
    }
    $input connect [lindex $best 0]
    set_dont_touch [get_cells ${name}_buffer]
    puts [format "sram clock: %s tapped from %s, arrival %.3f against %.3f wanted (%d registers)" \
        [join $sram_pins " and "] [[lindex $best 0] getName] [lindex $best 1] $target [llength $times]]
    if {[lindex $best 1] > $target + 0.03} {
        dict set late_taps [[lindex $best 0] getName] $lane
        # With pairs, both pairs of a lane need the first net below its gate, which has room for one more
        # load. The registers on it move behind the delay at once, which gives the next pair that room.
        if {$sram_register_delay ne "" && $sram_clock_pairs && ![dict exists $delayed [[lindex $best 0] getName]]} {
            dict set delayed [[lindex $best 0] getName] 1
            delay_registers [[lindex $best 0] getName] $lane
            estimate_parasitics -placement
        }
    }
}

# Where even the first net below a memory gate reaches the SRAM pins later than the lead wants, the
# registers on that net move one buffer later, so that the pins keep their tap and gain the lead.
if {$sram_register_delay ne "" && !$sram_clock_pairs} {
    foreach {tap lane} [expr {[info exists late_taps] ? $late_taps : {}}] {
        delay_registers $tap $lane
    }
}
estimate_parasitics -placement
