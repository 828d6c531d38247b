set script_label "clock tree"
source checks/script_inputs.tcl
need_environment {CLOCK_CORNER CLOCK_DEF CLOCK_PARASITICS CLOCK_SDC CLOCK_INSERTION_NS CLOCK_SKEW_NS}
set corner $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set clock clk_core

# libraries of the corner, the layout with its tree built, as for sign-off, and its parasitics
source checks/corner_views.tcl
if {$parasitics ne "estimate" && ![file readable $parasitics]} { fail "cannot read $parasitics" }
read_clocked_layout $corner $::env(CLOCK_DEF) $::env(CLOCK_SDC) $parasitics
set origin [expr {$parasitics eq "estimate" ? "placement estimate" : $parasitics}]

# every net of the clock network has parasitics
set clock_ports {}
foreach defined [all_clocks] {
    foreach source [get_property $defined sources] { lappend clock_ports [get_full_name $source] }
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $text "\n"] {
    if {[string match Found* $line] || [string trim $line] eq ""} continue
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] eq ""} { fail "no pin or port $name" }
    if {$name in $clock_ports || ($pin ne "" && [llength [get_property $pin clocks]])} {
        if {[incr bare] <= 5} { puts "clock tree: no parasitics on the net of $name" }
    }
}
if {$bare} { fail "$bare clock drivers have no parasitics" }

# spares that a fix uses, one line each: instance, cell, cluster, function
set used {}
if {[info exists ::env(CLOCK_USED_SPARES)] && $::env(CLOCK_USED_SPARES) ne ""} {
    set list_file $::env(CLOCK_USED_SPARES)
    if {[catch {open $list_file} channel]} { fail "cannot read $list_file" }
    set number 0
    foreach line [split [read $channel] "\n"] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*(spare_([a-z0-9]+)_[a-z0-9]+_\d+)\s+(sg13g2_\w+)\s+([a-z0-9]+)\s+\S} $line -> name cluster cell listed]
            || $cluster ne $listed || [dict exists $used $name]} {
            fail "$list_file:$number not read: $line"
        }
        set cells [get_cells -quiet $name]
        if {$cells eq "" || [get_property $cells ref_name] ne $cell} { fail "used spare $name is not a $cell" }
        dict set used $name $cell
    }
    close $channel
    if {![dict size $used]} { fail "$list_file lists no spares" }
}

# Sinks are every register and macro clock pin, each on one of the block's clocks. Spare flops
# (release 1.2 on) have their clock pins tied low until a fix uses one, and a used one is a sink.
set sinks [all_registers -clock $clock -clock_pins]
set all_sinks {}
set spares 0
set used_flops {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $used $name]} {
        lappend used_flops $name
        lappend all_sinks $pin
        if {$clock ni [lmap defined [get_property $pin clocks] { get_full_name $defined }]} {
            fail "used spare flop $name is not clocked by $clock"
        }
    } elseif {[string match spare_* $name]} {
        incr spares
        if {[llength [get_property $pin clocks]]} { fail "spare flop $name has a clock and is not in the used list" }
    } else {
        lappend all_sinks $pin
    }
}
if {$spares} { puts "clock tree: $spares spare flops with their clocks tied, left out" }
if {[llength $used_flops]} { puts "clock tree: used spare flops counted as sinks: [join $used_flops {, }]" }
set clocked 0
foreach other [all_clocks] {
    incr clocked [llength [all_registers -clock $other -clock_pins]]
}
if {$clocked != [llength $all_sinks]} {
    fail "[expr {[llength $all_sinks] - $clocked}] register clock pins have no clock"
}
set macros [get_cells -quiet -filter "ref_name == $sram"]
set macro_sinks 0
foreach pin $sinks {
    if {[get_property $pin lib_pin_name] eq "A_CLK"} { incr macro_sinks }
}
if {$macro_sinks != [llength $macros] || $macro_sinks == 0} {
    fail "$macro_sinks of [llength $macros] macro clock pins are on $clock"
}

# Insertion is the latest late arrival of the rising edge. Skew compares arrivals midway between
# early and late, so that the derates' spread is not counted as skew.
set latest -1e9
set first 1e9
set last -1e9
foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no arrival at [get_full_name $pin]"
    }
    set middle [expr {($early + $late) / 2.0}]
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    if {$middle < $first} {
        set first $middle
        set first_pin [get_full_name $pin]
    }
    if {$middle > $last} {
        set last $middle
        set last_pin [get_full_name $pin]
    }
}
set skew [expr {$last - $first}]

puts "clock tree: $corner parasitics from $origin"
puts [format "clock tree: %s %s sinks %d (%d macro clock pins) insertion %.3f ns skew %.3f ns" \
    $corner $clock [llength $sinks] $macro_sinks $latest $skew]
puts [format "clock tree: %s latest %s, earliest %s, last %s" $corner $latest_pin $first_pin $last_pin]
# arrivals that the chip's tree balances against, midway between early and late
proc middle {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc spread {label pins} {
    if {![llength $pins]} { fail "no $label" }
    set times [lsort -real [lmap pin $pins { middle $pin }]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock tree: %s %s %d pins earliest %.3f mean %.3f latest %.3f ns" \
        $::corner $label [llength $times] [lindex $times 0] $mean [lindex $times end]]
}
foreach defined [lsort [lmap item [all_clocks] { get_full_name $item }]] {
    set registers {}
    set macro_pins {}
    foreach pin [all_registers -clock $defined -clock_pins] {
        if {[get_property $pin lib_pin_name] eq "A_CLK"} {
            lappend macro_pins $pin
        } else {
            lappend registers $pin
        }
    }
    spread "$defined registers" $registers
    if {[llength $macro_pins]} { spread "$defined macro clock pins" $macro_pins }
}

# Lead of each macro's clock over its own capture registers and its lane's write registers. A
# two-lane bank has a lower macro (u_bankB) and an upper one (u_bankB_upper) with a capture row each.
set leads {}
foreach macro $macros {
    set name [get_full_name $macro]
    if {![regexp {^g_lane\[(\d+)\]\.u_lane\.(?:g_\w+\.)?u_bank(\d(?:_upper)?)\.} $name -> lane bank]} { fail "macro $name has no lane and bank" }
    set times {}
    foreach pin $sinks {
        if {[regexp "^g_lane\\\[$lane\\\]\\.u_lane\\.(capture_bank$bank\\M|write_)" [get_full_name $pin]]} {
            lappend times [middle $pin]
        }
    }
    if {![llength $times]} { fail "macro $name has no capture or write registers" }
    set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [middle [get_pins $name/A_CLK]]}]
    lappend leads $lead
    puts [format "clock tree: %s lead of %s/A_CLK %.3f ns over %d registers" $corner $name $lead [llength $times]]
}
set leads [lsort -real $leads]
puts [format "clock tree: %s SRAM clock lead %.3f to %.3f ns" $corner [lindex $leads 0] [lindex $leads end]]

set failures {}
# a lower bound on every macro's lead, where the floorplan plans one
if {[info exists ::env(CLOCK_LEAD_MIN_NS)] && $::env(CLOCK_LEAD_MIN_NS) ne ""} {
    if {[lindex $leads 0] < $::env(CLOCK_LEAD_MIN_NS)} {
        lappend failures "SRAM clock lead [format %.3f [lindex $leads 0]] ns under $::env(CLOCK_LEAD_MIN_NS)"
    }
}
if {$latest > $::env(CLOCK_INSERTION_NS)} { lappend failures "insertion [format %.3f $latest] ns over $::env(CLOCK_INSERTION_NS)" }
if {$skew > $::env(CLOCK_SKEW_NS)} { lappend failures "skew [format %.3f $skew] ns over $::env(CLOCK_SKEW_NS)" }
if {[llength $failures]} { fail "$corner [join $failures {, }]" }
puts "clock tree: $corner pass"
