source flow/settings.tcl
source flow/clock_report.tcl
set_thread_count $threads

read_corner_libraries
read_db $build/detail/pxc.odb
read_sdc $sdc
set_extraction_rules_file $rc_rules
set_estimate_rc
set_dont_use $dont_use
set block [ord::get_db_block]

# lane gates
# Placement ignores clock nets, so each lane gate stands by its control logic at the west end.
# It moves to the middle of its own sinks, on the branch of its band.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
}

# The SRAM clock pins leave their memory-gate nets while the tree is built, and get taps of their
# own after it.
set sram_insts {}
set sram_gate_nets {}
set sram_macros {}
foreach {key place} [sram_places] {
    lassign $place inst lane bank suffix
    set iterm [$inst findITerm A_CLK]
    dict set sram_insts $key $inst
    dict set sram_gate_nets $key [$iterm getNet]
    dict set sram_macros $key [list $lane $bank $suffix]
    $iterm disconnect
}

# Every port that switches gets a buffer of its own beside its pin.
buffer_ports -inputs -outputs

# All routes between the bands that pass the west end turn at the west corners of the middle macro
# rows. Cells there took the tracks that these routes need, and global routing overflowed, so the
# corners are kept free.
set dbu [$block getDbUnitsPerMicron]
lassign $corner_keepout keepout_x keepout_y
foreach {row edge} {1 yMin 2 yMax} {
    set box [[dict get $sram_insts [list $row 0]] getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box $edge]) / $dbu}]
    create_blockage -region [list [expr {$x - $keepout_x}] [expr {$y - $keepout_y / 2.0}] $x [expr {$y + $keepout_y / 2.0}]]
}
detailed_placement

# tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -sink_clustering_size 8 {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength $clock_leaf_cells]} {
    source flow/clock_sizing.tcl
    estimate_parasitics -placement
}
source flow/sram_clock.tcl

# A clock port that the tree leaves driving more leaves than the library's fanout limit of 8 gets a buffer for
# each group of them, taken in order along the die's width.
foreach port {clk_core clk_reg} {
    set port_net [[$block findBTerm $port] getNet]
    set leaves {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { lappend leaves [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
    }
    if {[llength $leaves] <= 8} continue
    set leaves [lsort -integer -index 0 $leaves]
    set groups [expr {([llength $leaves] + 7) / 8}]
    set size [expr {([llength $leaves] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $leaves [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap member $members {sta::db_to_sta_pin [lindex $member 1]}] \
            -buffer_name ${port}_split_$group -net_name ${port}_split_$group
    }
    puts "cts: $port drove [llength $leaves] leaves, now $groups buffers"
}
detailed_placement
estimate_parasitics -placement

# port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
file delete $build/cts/clock_tree.rpt
report_clock_sinks clk_core $build/cts/clock_tree.rpt
report_clock_sinks clk_reg $build/cts/clock_tree.rpt

# repair at both corners, in both modes
# The lane gates moved above, so their scan enables need buffering again where the settings ask for it.
# The nets below the first scan enable buffer carry a constant under the case analysis, so the repair
# passes them by. Where the settings ask for it, the buffers below the port go first, and the repair
# builds the tree again from the port to where the gates now stand.
if {$scan_tree_rebuild} {
    set scan_buffers {}
    set pending [list [[$block findBTerm scan_en] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
            if {$cell eq "NULL" || ![$cell is_buffer]} continue
            lappend scan_buffers [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] }
            }
        }
    }
    if {![llength $scan_buffers]} { error "cts: no buffer below scan_en to rebuild" }
    remove_buffers {*}$scan_buffers
    puts "cts: [llength $scan_buffers] scan enable buffers removed"
}
repair_design -slew_margin $slew_margin {*}[expr {$tree_case_ports ? "-case_ports" : ""}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

report_clock_sinks clk_core $build/cts/clock.rpt
report_clock_sinks clk_reg $build/cts/clock.rpt
source flow/timing_report.tcl

save_stage cts
