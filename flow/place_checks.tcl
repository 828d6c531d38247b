set block [ord::get_db_block]

# constraints: every endpoint timed
check_setup -verbose > $build/place/check_setup.rpt
# Spare flops have their clocks tied until a fix uses one, so their clock pins alone may be reported,
# and only as the whole of the unclocked list.
set file [open $build/place/check_setup.rpt]
set lines [split [string trimright [read $file]] "\n"]
close $file
set spare_clocks [lsearch -all -regexp $lines {^\s+spare_[a-z0-9]+_flop_\d+/CLK$}]
set gaps [llength $lines]
if {[llength $spare_clocks] && [lindex $lines 0] eq "Warning: There are [llength $spare_clocks] unclocked register/latch pins."
        && [llength $lines] == [llength $spare_clocks] + 1} {
    set gaps 0
    puts "checks: [llength $spare_clocks] spare flops with their clocks tied"
}
if {[file size $build/place/check_setup.rpt] > 0 && $gaps} {
    error "checks: check_setup reports gaps in the constraints, see $build/place/check_setup.rpt"
}

# macros inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "checks: macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "checks: macro $name is off the manufacturing grid" }
    if {![$inst isFixed]} { error "checks: macro $name is not fixed" }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            error "checks: macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies: every supply pin on its net, and the grid in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { error "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -floorplanning]} { error "checks: the $net grid is not connected" }
}
puts "checks: constraints, [llength $boxes] macros and supplies pass"
