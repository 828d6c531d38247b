source flow/settings.tcl
source flow/clock_report.tcl
set_thread_count $threads

read_corner_libraries
read_db build/change1/final/pxc.odb
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $rc_rules

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set search_window [expr {120 * $units}]
set tie_cell sg13g2_tielo
set tie_fanout 8

proc fail {message} {
    puts "change2: $message"
    exit 1
}

# Cluster centres in um, from the search of eco/change2/place_clusters.py (make change2-clusters). Each
# lane has one among the registers of its capture, pedestal and combiner stages in its band, each band
# one more on its capture rows, the west column two for the input port and one for the control and
# register port, the east column three for the output formatter. The blocks go to the clear sites
# nearest their centre, which may itself lie in a macro's halo.
set clusters {
    lane0capture    610   230
    lane0pedestal  1015   525
    lane0combiner  1495   345
    lane1capture    790   375
    lane1pedestal  1240   400
    lane1combiner  1805   395
    lane2capture    995   925
    lane2pedestal  1465   960
    lane2combiner  1960  1160
    lane3capture    685  1045
    lane3pedestal  1315  1095
    lane3combiner  1765  1090
    bandAcapture    530   410
    bandBcapture    920  1120
    inputsouth      335   415
    inputnorth      320   870
    control         290  1165
    outputsouth    2020   345
    outputmiddle   2170   660
    outputnorth    2090   950
}

# The mix of each cluster, as blocks of abutted cells that share one tie cell in their middle: a scan
# flop of the design's register cell with a mux; inverters, buffers and NAND gates; NOR gates with an
# AOI; an OAI with the XOR and XNOR. Each block's inputs stay within the tie cell's fanout.
set blocks {
    {flop sg13g2_sdfrbp_1 mux2 sg13g2_mux2_1}
    {inv sg13g2_inv_1 inv sg13g2_inv_1 buf sg13g2_buf_2 buf sg13g2_buf_2 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1}
    {nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1}
    {o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1}
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || $net eq ""} { fail "no net $name" }
    return $net
}

proc master {name} {
    set cell [$::db findMaster $name]
    if {$cell eq "NULL" || $cell eq ""} { fail "no cell $name" }
    return $cell
}

proc input_count {name} {
    set count 0
    foreach mterm [[master $name] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr count }
    }
    return $count
}

foreach block_cells $blocks {
    set inputs 0
    foreach {kind cell} $block_cells { incr inputs [input_count $cell] }
    if {$inputs > $tie_fanout} { fail "a block of [dict values $block_cells] has $inputs inputs for one tie cell" }
}

set fill_widths {}
foreach fill $fill_cells {
    lappend fill_widths [[master $fill] getWidth] $fill
}
set fill_widths [lsort -stride 2 -integer -decreasing -index 0 $fill_widths]

# fill cells of each row, as runs of abutted cells: row_y -> {{start end orient {insts}} ...}
set fills {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    lassign [$inst getLocation] x y
    dict lappend fills $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set runs {}
dict for {row_y cells} $fills {
    set row_runs {}
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
        if {[llength $run] && [lindex $run 1] != [lindex $cell 0]} {
            lappend row_runs $run
            set run {}
        }
        if {![llength $run]} {
            set run [list [lindex $cell 0] [lindex $cell 1] [[lindex $cell 2] getOrient] [list [lindex $cell 2]]]
        } else {
            lset run 1 [lindex $cell 1]
            lset run 3 end+1 [lindex $cell 2]
        }
    }
    lappend row_runs $run
    dict set runs $row_y $row_runs
}

# stretches of each row where another net's Metal1 or Via1 lies, from the routed 1.1 DEF
set blocked {}
set file [open build/change2/layout/clear_sites.txt]
while {[gets $file line] >= 0} {
    lassign $line row_y start end
    dict lappend blocked $row_y [list $start $end]
}
close $file

proc overlaps {stretches x width} {
    foreach stretch $stretches {
        if {[lindex $stretch 0] < $x + $width && [lindex $stretch 1] > $x} { return 1 }
    }
    return 0
}

proc row_stretches {table row_y} {
    if {[dict exists $table $row_y]} { return [dict get $table $row_y] }
    return {}
}

# A block goes where a run of fill cells holds it whole, clear of other nets' Metal1 and Via1 and of the
# blocks placed before it, as near the cluster's centre as the rows allow.
proc choose_place {centre_x centre_y width} {
    set height [[master sg13g2_inv_1] getHeight]
    set best {}
    dict for {row_y row_runs} $::runs {
        if {abs($row_y + $height / 2 - $centre_y) > $::search_window} continue
        set wires [row_stretches $::blocked $row_y]
        set taken [row_stretches $::taken $row_y]
        foreach run $row_runs {
            lassign $run start end orient
            if {$end - $start < $width} continue
            if {$end < $centre_x - $::search_window || $start > $centre_x + $::search_window} continue
            for {set x $start} {$x + $width <= $end} {incr x $::site_width} {
                set distance [expr {abs($x + $width / 2 - $centre_x) + abs($row_y + $height / 2 - $centre_y)}]
                if {[llength $best] && $distance >= [lindex $best 0]} continue
                if {[overlaps $wires $x $width] || [overlaps $taken $x $width]} continue
                set best [list $distance $x $row_y $orient]
            }
        }
    }
    return $best
}

# the plan: each block's place, cluster by cluster, before the database changes
set taken {}
set plan {}
foreach {cluster centre_um_x centre_um_y} $clusters {
    set centre_x [expr {round($centre_um_x * $units)}]
    set centre_y [expr {round($centre_um_y * $units)}]
    set count {}
    set index 0
    foreach block_cells $blocks {
        # the tie cell stands in the middle of its block
        set cells {}
        set half [expr {[llength $block_cells] / 4}]
        set position 0
        foreach {kind cell} $block_cells {
            if {$position == $half} { lappend cells tie $::tie_cell }
            lappend cells $kind $cell
            incr position
        }
        set width 0
        foreach {kind cell} $cells { incr width [[master $cell] getWidth] }
        set place [choose_place $centre_x $centre_y $width]
        if {![llength $place]} { fail "$cluster: no clear run of [expr {$width / double($units)}] um within reach" }
        lassign $place distance x row_y orient
        dict lappend taken $row_y [list $x [expr {$x + $width}]]
        set names {}
        foreach {kind cell} $cells {
            if {![dict exists $count $kind]} { dict set count $kind 0 }
            set name "spare_${cluster}_${kind}_[dict get $count $kind]"
            dict incr count $kind
            lappend names $name $cell
        }
        lappend plan [list $cluster $index $x $row_y $orient $names]
        incr index
    }
}

# the edit
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# fill cells under the blocks are removed, and the rest of their span is filled again
set removed_fill 0
set added_fill 0
set fill_count 0
proc fill_gap {start end row_y orient} {
    while {$start < $end} {
        set placed 0
        foreach {width fill} $::fill_widths {
            if {$start + $width > $end} continue
            set inst [odb::dbInst_create $::block [master $fill] "change2_fill_[incr ::fill_count]"]
            $inst setOrient $orient
            $inst setLocation $start $row_y
            $inst setPlacementStatus PLACED
            incr ::added_fill
            set start [expr {$start + $width}]
            set placed 1
            break
        }
        if {!$placed} { fail "a gap of [expr {$end - $start}] units at row $row_y cannot be filled" }
    }
}

dict for {row_y stretches} $taken {
    set stretches [lsort -integer -index 0 $stretches]
    foreach run [dict get $runs $row_y] {
        lassign $run start end orient insts
        set inside {}
        foreach stretch $stretches {
            if {[lindex $stretch 0] >= $start && [lindex $stretch 1] <= $end} { lappend inside $stretch }
        }
        if {![llength $inside]} continue
        foreach fill $insts {
            lassign [$fill getLocation] fill_x
            set fill_end [expr {$fill_x + [[$fill getMaster] getWidth]}]
            if {![overlaps $inside $fill_x [expr {$fill_end - $fill_x}]]} continue
            odb::dbInst_destroy $fill
            incr removed_fill
            # the parts of the removed cell that no block covers
            set gap_start $fill_x
            foreach stretch $inside {
                lassign $stretch block_start block_end
                if {$block_end <= $gap_start || $block_start >= $fill_end} continue
                if {$block_start > $gap_start} { fill_gap $gap_start $block_start $row_y $orient }
                set gap_start $block_end
            }
            if {$gap_start < $fill_end} { fill_gap $gap_start $fill_end $row_y $orient }
        }
    }
}

set added {}
set tie_nets {}
set inputs_tied 0
foreach entry $plan {
    lassign $entry cluster index x row_y orient names
    set insts {}
    foreach {name cell} $names {
        set inst [odb::dbInst_create $block [master $cell] $name]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend insts $inst
        lappend added $name
        incr x [[master $cell] getWidth]
    }
    # every input of the block on its own tie cell, outputs open
    set tie [lindex $insts [lsearch -exact [lmap {name cell} $names { set cell }] $tie_cell]]
    set net [odb::dbNet_create $block "spare_${cluster}_low_$index"]
    [$tie findITerm L_LO] connect $net
    set pins {}
    foreach inst $insts {
        if {$inst eq $tie} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                incr inputs_tied
            }
        }
    }
    # nothing may resize, remove or buffer the spares until a fix takes them
    foreach inst $insts { $inst setDoNotTouch 1 }
    $net setDoNotTouch 1
    lappend tie_nets $net
    puts [format "change2: %s block %d at %.2f %.2f um: %s; tie net %s to %s" $cluster $index \
        [expr {[lindex $entry 2] / double($units)}] [expr {$row_y / double($units)}] \
        [join [lmap {name cell} $names { set cell }]] [$net getName] [join $pins]]
}
global_connect
check_placement

set spare_count [llength [lsearch -all -not -glob $added "*_tie_*"]]
set tie_count [expr {[llength $added] - $spare_count}]
puts "change2: [expr {[llength $clusters] / 3}] clusters, $spare_count spare cells and $tie_count tie cells,\
    [llength $added] cells added"
puts "change2: [llength $tie_nets] tie nets, $inputs_tied inputs tied"
puts "change2: $removed_fill fill cells removed, $added_fill added"

# the plan alone stops here, before any wire changes, with the places for the reach check
if {[info exists ::env(CHANGE2_PLAN)]} {
    write_def build/change2/layout/plan.def
    exit 0
}

# Every other net is held as a special net while the tie nets are routed, so that the router cannot move
# it to make way. Where a tie net can reach a pin only through another net's wire, the router reports a
# violation between the two; only those nets are released and routed again with the tie nets.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $tie_nets $net] >= 0} continue
    $net setSpecial
    lappend held $net
}
puts "change2: [llength $held] nets held"
global_route -end_incremental -congestion_report_file build/change2/layout/congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc build/change2/layout/drc_held.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
set released {}
set violations [detailed_route_num_drvs]
set file [open build/change2/layout/drc_held.rpt a+]
seek $file 0
while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    set names [regexp -all -inline {net:\S+} $line]
    if {![llength [lsearch -all -glob $names "net:spare_*_low_*"]]} continue
    foreach name $names {
        set name [string range $name 4 end]
        if {[string match spare_*_low_* $name] || [lsearch -exact $released $name] >= 0} continue
        lappend released $name
    }
}
close $file
puts "change2: $violations violations with the other nets held; released [llength $released]: [join $released]"
if {$violations > 0} {
    foreach name $released { [find_net $name] clearSpecial }
    detailed_route -output_drc build/change2/layout/drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
}
foreach net $held { $net clearSpecial }
# what is left lies between a tie net and its own block; the nets around it may then make way
if {[detailed_route_num_drvs] > 0} {
    puts "change2: [detailed_route_num_drvs] violations left, routed again with every net free"
    detailed_route -output_drc build/change2/layout/drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
}
check_antennas -report_file build/change2/layout/antenna.rpt
puts "change2: [detailed_route_num_drvs] router violations"
if {[detailed_route_num_drvs] > 0} { fail "the router left violations" }

write_db build/change2/layout/pxc.odb
write_def build/change2/layout/pxc.def
write_verilog -remove_cells $fill_cells build/change2/layout/pxc.v

extract_parasitics -for_timing
report_clock_sinks clk_core build/change2/layout/clock.rpt
report_clock_sinks clk_reg build/change2/layout/clock.rpt
source flow/timing_report.tcl

# the spares carry no function, so the edit may not cost slack: it fails on any miss, and repairs nothing
foreach scene [get_scenes] {
    set name [get_name $scene]
    if {[worst_slack -max -scene $name] < 0 || [worst_slack -min -scene $name] < 0} {
        fail "$name misses timing after the edit"
    }
}
