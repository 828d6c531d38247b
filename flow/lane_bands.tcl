# The spreading pushes a few lane gates across a macro row into the other band, where every net
# to them would cross at the seam. Such a cell goes back into its own band, at the height of its
# neighbours there; detailed placement makes room for it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {g_lane\[(\d)\]} [string map {\\ {}} [$inst getName]] -> lane
    set row_box($lane) [$inst getBBox]
}
set pin_space [expr {int($pin_halo * [$block getDbUnitsPerMicron])}]
set band_range(0) [list [expr {[$row_box(0) yMax] + $pin_space}] [expr {[$row_box(1) yMin] - $pin_space}]]
set band_range(1) $band_range(0)
set band_range(2) [list [expr {[$row_box(2) yMax] + $pin_space}] [expr {[$row_box(3) yMin] - $pin_space}]]
set band_range(3) $band_range(2)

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
