set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# The mix of a cluster, as blocks of abutted cells that share one tie cell in their middle, one block a
# row. The blocks are kept near one width, and the widest stands in a middle row, so that no spare lies
# more than about 13 um from the centre: NAND gates with the mux and a buffer; a scan flop of the
# design's register cell with an inverter; the OAI, XOR, XNOR and an inverter; NOR gates with the AOI and
# a buffer. Each block's inputs stay within the tie cell's fanout of 8.
set spare_blocks {
    {nand2 sg13g2_nand2_1 mux2 sg13g2_mux2_1 buf sg13g2_buf_2 nand2 sg13g2_nand2_1}
    {flop sg13g2_sdfrbp_1 inv sg13g2_inv_1}
    {o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1 inv sg13g2_inv_1 xnor2 sg13g2_xnor2_1}
    {nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 buf sg13g2_buf_2 nor2 sg13g2_nor2_1}
}
set spare_tie sg13g2_tielo

proc spare_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL" || $master eq ""} { error "spares: no cell $name" }
    return $master
}

# rows by height, each with its stretches in x
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_heights [lsort -integer [dict keys $rows]]
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the row stretch under a span, with its orientation
proc row_orient {row_y left right} {
    if {![dict exists $::rows $row_y]} { return "" }
    foreach stretch [dict get $::rows $row_y] {
        lassign $stretch start end orient
        if {$start <= $left && $right <= $end} { return $orient }
    }
    return ""
}

proc blocked {left bottom right top} {
    foreach box $::blockages {
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} { return 1 }
    }
    return 0
}

# Each cluster's four blocks stand in four rows centred on its centre, each block centred on it.
# Detailed placement legalizes them among the placed cells.
set spare_count 0
set tie_count 0
set inputs_tied 0
foreach {cluster centre_x centre_y} $spare_clusters {
    set centre_x [expr {round($centre_x * $units)}]
    set centre_y [expr {round($centre_y * $units)}]
    set index 0
    foreach y $row_heights {
        if {abs($y - ($centre_y - 2 * $row_height)) < abs([lindex $row_heights $index] - ($centre_y - 2 * $row_height))} {
            set index [lsearch -exact -integer $row_heights $y]
        }
    }
    set counts {}
    set block_index 0
    foreach block_cells $spare_blocks {
        set cells {}
        set half [expr {[llength $block_cells] / 4}]
        set position 0
        foreach {kind cell} $block_cells {
            if {$position == $half} { lappend cells tie $spare_tie }
            lappend cells $kind $cell
            incr position
        }
        set width 0
        foreach {kind cell} $cells { incr width [[spare_master $cell] getWidth] }

        set row_y [lindex $row_heights [expr {$index + $block_index}]]
        set x [expr {(($centre_x - $width / 2) / $site_width) * $site_width}]
        set orient [row_orient $row_y $x [expr {$x + $width}]]
        if {$row_y eq "" || $orient eq ""} {
            error "spares: $cluster block $block_index at [expr {$x / double($units)}] um has no row"
        }
        if {[blocked $x $row_y [expr {$x + $width}] [expr {$row_y + $row_height}]]} {
            error "spares: $cluster block $block_index at [expr {$x / double($units)}] um lies in a blockage"
        }

        set net [odb::dbNet_create $block "spare_${cluster}_low_$block_index"]
        if {$net eq "NULL"} { error "spares: net spare_${cluster}_low_$block_index exists" }
        set flop_block 0
        foreach {kind cell} $cells {
            if {![dict exists $counts $kind]} { dict set counts $kind 0 }
            set name "spare_${cluster}_${kind}_[dict get $counts $kind]"
            dict incr counts $kind
            set inst [odb::dbInst_create $block [spare_master $cell] $name]
            if {$inst eq "NULL"} { error "spares: cell $name exists" }
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
            if {$kind eq "tie"} {
                [$inst findITerm L_LO] connect $net
                incr tie_count
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net
                        incr inputs_tied
                    }
                }
                incr spare_count
            }
            # A spare flop is left without dont_touch, since the tree builder stops on a flop that has it.
            # Its clock is tied, so no repair step has reason to touch it.
            if {$kind eq "flop"} {
                set flop_block 1
            } else {
                $inst setDoNotTouch 1
            }
        }
        if {!$flop_block} { $net setDoNotTouch 1 }
        incr block_index
    }
}
puts "spares: [expr {[llength $spare_clusters] / 3}] clusters, $spare_count spare cells and $tie_count tie cells,\
    $inputs_tied inputs tied"
