# The spreading pushes a few lane gates across a macro row into the other band, where every net
# to them would cross at the seam. Such a cell goes back into its own band, at the height of its
# neighbours there; detailed placement makes room for it.
set block [ord::get_db_block]

# band A between macro rows 0 and 1, band B between rows 2 and 3, each lane in the band of its rows
# (lane_band of flow/regions.tcl)
foreach {key place} [sram_places] {
    set row_box([lindex $key 0]) [[lindex $place 0] getBBox]
}
set pin_space [expr {int($pin_halo * [$block getDbUnitsPerMicron])}]
foreach band {0 1} {
    set south $row_box([expr {2 * $band}])
    set north $row_box([expr {2 * $band + 1}])
    set band_span($band) [list [expr {[$south yMax] + $pin_space}] [expr {[$north yMin] - $pin_space}]]
}
foreach lane [array names lane_band] {
    set band_range($lane) $band_span($lane_band($lane))
}

set returned 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
        if {![regexp {^g_lane\[(\d+)\]} [register_name $inst] -> lane]} continue
        set lanes [list $lane]
    } else {
        set lanes [lanes_of $inst]
    }
    if {![llength $lanes]} continue
    set ranges [lsort -unique [lmap lane $lanes {set band_range($lane)}]]
    if {[llength $ranges] != 1} continue
    lassign [lindex $ranges 0] low high
    lassign [$inst getLocation] x y
    if {$y >= $low && $y <= $high} continue

    set heights {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        foreach other [[$iterm getNet] getITerms] {
            set other_y [[[$other getInst] getBBox] yMin]
            if {$other_y >= $low && $other_y <= $high} { lappend heights $other_y }
        }
    }
    set target [expr {[llength $heights] ? [tcl::mathop::+ {*}$heights] / [llength $heights] : ($low + $high) / 2}]
    $inst setLocation $x [expr {min(max($target, $low), $high - [[$inst getMaster] getHeight])}]
    incr returned
}
puts "bands: $returned lane cells returned to their band"

# The regions served global placement alone, so later buffers and trees may use the end columns.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
