source flow/settings.tcl
source flow/clock_report.tcl
set_thread_count $threads

read_corner_libraries
read_db build/final/pxc.odb
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $rc_rules

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_nor2b_1]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_widths {}
foreach fill $fill_cells {
    lappend fill_widths [[[ord::get_db] findMaster $fill] getWidth] $fill
}
set fill_widths [lsort -stride 2 -integer -decreasing -index 0 $fill_widths]
set lanes 4
set search_window [expr {60 * [$block getDefUnits]}]

proc fail {message} {
    puts "change1: $message"
    exit 1
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    fail "no driver on [$net getName]"
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# source of a net through buffers and inverters, with the number of inversions modulo two
proc net_source {net} {
    set inverted 0
    while 1 {
        set driver [output_driver $net]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [pin_net $driver A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [pin_net $driver A]
            set inverted [expr {!$inverted}]
        } else {
            return [list [$net getName] $inverted]
        }
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || $net eq ""} { fail "no net $name" }
    return $net
}

# The TRACK bit reaches stage3_track through an inverted bank select and an inverter. The
# inverted select of PREV_VALID is the same gate on bit 62 of both capture registers, with its
# selects from the same bank register at the same polarity, and it already feeds the resolver.
proc track_nets {lane} {
    set prefix "g_lane\\\[$lane\\\].u_lane"
    set flop [$::block findInst "$prefix.stage3_track\$_DFF_PP0_"]
    if {$flop eq "NULL" || $flop eq ""} { fail "no stage3_track register in lane $lane" }
    set track_net [pin_net $flop D]
    set inverter [output_driver $track_net]
    if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
        fail "lane $lane: stage3_track is not driven by an inverter"
    }
    set track_select [output_driver [pin_net $inverter A]]
    if {[[$track_select getMaster] getName] ne "sg13g2_a22oi_1"
        || [[pin_net $track_select A2] getName] ne "$prefix.capture_bank0\\\[63\\\]"
        || [[pin_net $track_select B1] getName] ne "$prefix.capture_bank1\\\[63\\\]"} {
        fail "lane $lane: the TRACK bit is not selected by one a22oi"
    }
    set selects [list [net_source [pin_net $track_select A1]] [net_source [pin_net $track_select B2]]]

    set found {}
    foreach iterm [[find_net "$prefix.capture_bank0\\\[62\\\]"] getITerms] {
        set gate [$iterm getInst]
        if {[[$gate getMaster] getName] ne "sg13g2_a22oi_1" || [[$iterm getMTerm] getName] ne "A2"} continue
        if {[[pin_net $gate B1] getName] ne "$prefix.capture_bank1\\\[62\\\]"} continue
        if {[list [net_source [pin_net $gate A1]] [net_source [pin_net $gate B2]]] ne $selects} continue
        lappend found [pin_net $gate Y]
    }
    if {[llength $found] != 1} { fail "lane $lane: [llength $found] inverted PREV_VALID selects" }
    return [list $flop $track_net [lindex $found 0]]
}

# fill cells within the window around a point, by row: {y {x_start x_end inst} ...}
proc fill_rows {x y} {
    set rows {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] < 0} continue
        lassign [$inst getLocation] fill_x fill_y
        if {abs($fill_x - $x) > $::search_window || abs($fill_y - $y) > $::search_window} continue
        dict lappend rows $fill_y [list $fill_x [expr {$fill_x + [[$inst getMaster] getWidth]}] $inst]
    }
    return $rows
}

# stretches of each row where another net's Metal1 or Via1 lies, from the routed 1.0 DEF
set blocked {}
set file [open build/change1/layout/clear_sites.txt]
while {[gets $file line] >= 0} {
    lassign $line row_y start end
    dict lappend blocked $row_y [list $start $end]
}
close $file

proc clear_of_wires {row_y x width} {
    if {![dict exists $::blocked $row_y]} { return 1 }
    foreach stretch [dict get $::blocked $row_y] {
        if {[lindex $stretch 0] < $x + $width && [lindex $stretch 1] > $x} { return 0 }
    }
    return 1
}

# The gate goes on the site nearest the register's D pin where a run of fill cells is long enough
# and no other net's wire lies on Metal1 or Via1, so that only the touched nets need new wires.
# Only the fill cells under it are removed, and the rest of their span is filled again.
proc choose_site {flop} {
    lassign [[$flop findITerm D] getAvgXY] ok pin_x pin_y
    set width [$::gate_master getWidth]
    set height [$::gate_master getHeight]
    set best {}
    dict for {row_y cells} [fill_rows $pin_x $pin_y] {
        set cells [lsort -integer -index 0 $cells]
        set runs {}
        set run {}
        foreach cell $cells {
            if {[llength $run] && [lindex $run end 1] != [lindex $cell 0]} {
                lappend runs $run
                set run {}
            }
            lappend run $cell
        }
        lappend runs $run
        foreach run $runs {
            set run_end [lindex $run end 1]
            for {set x [lindex $run 0 0]} {$x + $width <= $run_end} {incr x $::site_width} {
                if {![clear_of_wires $row_y $x $width]} continue
                set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y + $height / 2 - $pin_y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $x $row_y $run]
                }
            }
        }
    }
    if {![llength $best]} { fail "no free site near [$flop getName]" }
    return $best
}

proc fill_gap {start end orient lane} {
    while {$start < $end} {
        set placed 0
        foreach {width fill} $::fill_widths {
            if {$start + $width > $end} continue
            set name "change1_fill_${lane}_[incr ::fill_count($lane)]"
            set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $fill] $name]
            $inst setOrient $orient
            $inst setLocation $start $::fill_y
            $inst setPlacementStatus PLACED
            lappend ::added_cells $name
            set start [expr {$start + $width}]
            set placed 1
            break
        }
        if {!$placed} { fail "a gap of [expr {$end - $start}] units cannot be filled" }
    }
}

# the edit, lane by lane
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched_nets {}
set added_cells {}
set removed_cells {}
set gate_width [$gate_master getWidth]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [track_nets $lane] flop track_net previous_net
    lassign [choose_site $flop] distance x y run
    set fill_count($lane) 0
    set fill_y $y

    # fill cells under the gate, and the span that they leave
    set orient ""
    set span_start ""
    set span_end ""
    foreach cell $run {
        lassign $cell start end fill
        if {$end <= $x || $start >= $x + $gate_width} continue
        if {$span_start eq ""} { set span_start $start }
        set span_end $end
        set orient [$fill getOrient]
        lappend removed_cells [$fill getName]
        odb::dbInst_destroy $fill
    }

    set name "change1_gate_$lane"
    set gate [odb::dbInst_create $block $gate_master $name]
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend added_cells $name
    fill_gap $span_start $x $orient $lane
    fill_gap [expr {$x + $gate_width}] $span_end $orient $lane

    # stage3_track takes TRACK and PREV_VALID of the word as read
    set gate_net [odb::dbNet_create $block "change1_track_$lane"]
    set d_pin [$flop findITerm D]
    $d_pin disconnect
    $d_pin connect $gate_net
    [$gate findITerm Y] connect $gate_net
    [$gate findITerm B_N] connect $track_net
    [$gate findITerm A] connect $previous_net
    lappend touched_nets $gate_net $track_net $previous_net
    puts [format "change1: lane %d %s at %.2f %.2f um, %.2f um from the D pin of %s, B_N %s, A %s" $lane $name \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}] [$flop getName] \
        [$track_net getName] [$previous_net getName]]
}
global_connect
check_placement
puts "change1: added [llength $added_cells] cells: [join $added_cells]"
puts "change1: removed [llength $removed_cells] fill cells: [join $removed_cells]"
puts "change1: touched nets: [join [lmap net $touched_nets { $net getName }]]"

# the plan alone stops here, before any wire changes
if {[info exists ::env(CHANGE1_PLAN)]} { exit 0 }

# reroute the touched nets alone
foreach net $touched_nets {
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file build/change1/layout/congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc build/change1/layout/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
check_antennas -report_file build/change1/layout/antenna.rpt
puts "change1: [detailed_route_num_drvs] router violations"

file mkdir build/change1/layout
write_db build/change1/layout/pxc.odb
write_def build/change1/layout/pxc.def
write_verilog -remove_cells $fill_cells build/change1/layout/pxc.v

extract_parasitics -for_timing
report_clock_sinks clk_core build/change1/layout/clock.rpt
report_clock_sinks clk_reg build/change1/layout/clock.rpt
source flow/timing_report.tcl

# the new paths into stage3_track, at each scene of the functional mode
foreach scene [get_scenes -modes func] {
    set name [get_name $scene]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set pin [get_pins "g_lane\\\[$lane\\\].u_lane.stage3_track\$_DFF_PP0_/D"]
        set setup [get_property [find_timing_paths -to $pin -path_delay max -scenes $name] slack]
        set hold [get_property [find_timing_paths -to $pin -path_delay min -scenes $name] slack]
        puts [format "change1: %s lane %d stage3_track setup %.3f hold %.3f" $name $lane $setup $hold]
    }
}

# the edit may cost no slack: any miss at any scene fails it, and nothing is repaired here
foreach scene [get_scenes] {
    set name [get_name $scene]
    if {[worst_slack -max -scene $name] < 0 || [worst_slack -min -scene $name] < 0} {
        fail "$name misses timing after the edit"
    }
}
