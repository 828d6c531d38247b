source flow/settings.tcl
source flow/clock_report.tcl
set_thread_count $threads

read_corner_libraries
read_db build/change2/final/pxc.odb
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $rc_rules

set block [ord::get_db_block]
set plan build/change3/plan
set layout build/change3/layout
set max_loads 7
set slew_share [expr {1.0 - $slew_margin / 100.0}]

proc fail {message} {
    puts "change3: $message"
    exit 1
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || $net eq ""} { fail "no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { fail "no instance $name" }
    return $inst
}

proc read_lines {path} {
    set lines {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lappend lines $line
    }
    close $file
    if {![llength $lines]} { fail "$path is empty" }
    return $lines
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# fanout, capacitance and slew of each touched net, against the library's limits less the flow's
# slew margin, and no limit broken anywhere
proc check_nets {nets stage} {
    set misses 0
    foreach net $nets {
        set name [$net getName]
        set loads [load_count $net]
        if {$loads == 0} continue
        set sta_net [get_nets [sta_name $name]]
        set capacitance [get_property $sta_net capacitance]
        set worst_slew 0
        foreach pin [get_pins -of_objects $sta_net] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} { set worst_slew $slew }
        }
        set state ok
        if {$loads > $::max_loads || $worst_slew > $::max_transition * $::slew_share} {
            set state MISS
            incr misses
        }
        puts [format "change3: %s net %s loads %d capacitance %.4f pF slew %.3f ns %s" $stage $name $loads \
            $capacitance $worst_slew $state]
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts "change3: $stage $misses touched nets over the plan's limits, $limits library limits broken in the block"
    if {$misses || $limits} { fail "$stage: fanout, capacitance or slew over the limit" }
}

# the slow library's default maximum transition, less the flow's slew margin
set max_transition 0
foreach lib $corner_libs(slow) {
    set file [open $lib]
    regexp {default_max_transition\s*:\s*([0-9.]+)} [read $file] match max_transition
    close $file
    break
}
if {$max_transition <= 0} { fail "no default maximum transition in $lib" }

proc sta_name {name} {
    return [string map {\[ \\[ \] \\]} $name]
}

# slack into the hold register, the tracking registers, read data bit 1 and the chain, at each scene
proc report_new_paths {} {
    set endpoints [list spare_control_flop_0/D spare_control_flop_0/SCD]
    foreach line $::edits {
        lassign $line inst_name pin_name net_name
        if {![string match spare_* $inst_name] && [string match change3_* $net_name]} {
            lappend endpoints "$inst_name/$pin_name"
        }
    }
    foreach scene [get_scenes] {
        set name [get_name $scene]
        foreach endpoint $endpoints {
            set pin [get_pins [sta_name $endpoint]]
            set slacks {}
            foreach delay {max min} {
                set paths [find_timing_paths -to $pin -path_delay $delay -scenes $name]
                if {![llength $paths]} { set paths [find_timing_paths -through $pin -path_delay $delay -scenes $name] }
                if {![llength $paths]} { fail "no $delay path through $endpoint at $name" }
                lappend slacks [get_property $paths slack]
            }
            lassign $slacks setup hold
            puts [format "change3: %s %s setup %.3f hold %.3f" $name $endpoint $setup $hold]
        }
    }
}

# the plan: used spares and the pins to connect
set used {}
foreach line [read_lines $plan/used_spares.txt] {
    lappend used [find_inst [lindex $line 0]]
}
set edits [read_lines $plan/edits.txt]

if {![info exists ::env(CHANGE3_PLAN)]} {
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

# the edit: only the used spares lose dont_touch, and pins change nets
foreach inst $used { $inst setDoNotTouch 0 }
set touched {}
set new_nets {}
foreach line $edits {
    lassign $line inst_name pin_name net_name
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL" || $iterm eq ""} { fail "no pin $inst_name/$pin_name" }
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
        if {![string match change3_* $net_name]} { fail "no net $net_name" }
        set net [odb::dbNet_create $block $net_name]
        lappend new_nets $net
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne ""} {
        if {[lsearch -exact $touched $old] < 0} { lappend touched $old }
        # a tie net stays dont_touch once its wire to the used pin is cut
        set tie [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $tie
    }
    $iterm connect $net
    if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
}
set existing [lmap net $touched { if {[lsearch -exact $new_nets $net] >= 0} continue; set net }]
puts "change3: [llength $used] spares used, [llength $edits] pins connected, [llength $new_nets] new nets,\
    [llength $existing] existing nets touched: [join [lmap net $existing { $net getName }]]"

# the plan stops before any wire changes, with the edited netlist for the equivalence check
if {[info exists ::env(CHANGE3_PLAN)]} {
    estimate_parasitics -placement
    check_nets $touched plan
    write_verilog -remove_cells $fill_cells $plan/pxc.v
    source flow/timing_report.tcl
    report_new_paths
    exit 0
}

# Touched nets lose their wires and are routed again. Every other net is held as a special net, so that
# the router cannot move it. A held net that the router names in a violation beside a touched net is
# released for the next round. Where the violations name touched nets alone, as at two pins of
# different nets a few tenths of a micron apart, the held nets with wires on those layers within half a
# micron of the violation are released, and then within one micron. Clock nets stay held.
foreach net $existing {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched $net] >= 0} continue
    $net setSpecial
    lappend held $net
}
set touched_names [lmap net $touched { $net getName }]
puts "change3: [llength $held] nets held"
global_route -end_incremental -congestion_report_file $layout/congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer

set released {}
set margins {0.5 1.0}
for {set round 1} {$round <= 5} {incr round} {
    detailed_route -output_drc $layout/drc_$round.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations == 0} {
        puts "change3: round $round, no violations"
        break
    }
    set named {}
    set file [open $layout/drc_$round.rpt]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*srcs:} $line]} continue
        set names [lmap name [regexp -all -inline {net:\S+} $line] { string range $name 4 end }]
        set ours [llength [lmap name $names { if {[lsearch -exact $touched_names $name] < 0} continue; set name }]]
        if {!$ours} continue
        foreach name $names {
            if {[lsearch -exact $touched_names $name] >= 0 || [lsearch -exact $released $name] >= 0} continue
            if {[lsearch -exact $named $name] < 0} { lappend named $name }
        }
    }
    close $file
    set how named
    if {![llength $named]} {
        if {![llength $margins]} { fail "round $round: $violations violations between touched nets alone" }
        set margins [lassign $margins margin]
        set how "within $margin um"
        write_def $layout/round_$round.def
        foreach name [split [string trim [exec python3 eco/change3/blockers.py $layout/round_$round.def \
                $layout/drc_$round.rpt $margin]] "\n"] {
            if {$name eq "" || [lsearch -exact $touched_names $name] >= 0 || [lsearch -exact $released $name] >= 0} continue
            if {[string match clknet_* $name]} continue
            lappend named $name
        }
        file delete $layout/round_$round.def
    }
    puts "change3: round $round, $violations violations; released [llength $named] held nets $how: [join $named]"
    foreach name $named {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq ""} { fail "no net $name" }
        $net clearSpecial
        lappend released $name
    }
}
foreach net $held { $net clearSpecial }
puts "change3: [detailed_route_num_drvs] router violations, [llength $released] held nets released"
if {[detailed_route_num_drvs] > 0} { fail "the router left violations" }

# an antenna violation would need a jumper, and no diode may be added
set antenna_nets [check_antennas -report_file $layout/antenna.rpt]
if {![string is integer -strict $antenna_nets]} { fail "the antenna check gave no count" }
puts "change3: $antenna_nets nets over the antenna ratio"
if {$antenna_nets > 0} { fail "antenna violations" }

write_db $layout/pxc.odb
write_def $layout/pxc.def
write_verilog -remove_cells $fill_cells $layout/pxc.v

extract_parasitics -for_timing
check_nets $touched routed
report_clock_sinks clk_core $layout/clock.rpt
report_clock_sinks clk_reg $layout/clock.rpt
source flow/timing_report.tcl

report_new_paths

# the edit may cost no slack: any miss at any scene fails it, and nothing is repaired here
foreach scene [get_scenes] {
    set name [get_name $scene]
    if {[worst_slack -max -scene $name] < 0 || [worst_slack -min -scene $name] < 0} {
        fail "$name misses timing after the edit"
    }
}
