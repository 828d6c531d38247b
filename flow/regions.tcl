set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {int($side_halo * [$block getDbUnitsPerMicron])}]

# end columns beside the macro rows
set macro_west [$core xMax]
set macro_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
    set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
}
proc end_region {name x1 x2} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region $x1 [$::core yMin] $x2 [$::core yMax]
    $region setRegionType INCLUSIVE
    return [odb::dbGroup_create $region $name]
}
set west [end_region west_end [$core xMin] [expr {$macro_west - $halo}]]
set east [end_region east_end [expr {$macro_east + $halo}] [$core xMax]]

proc register_name {inst} { regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {} }
proc is_register {inst} { string match *dfrbp* [[$inst getMaster] getName] }

# lanes whose registers reach a gate's inputs, through gates only
proc lanes_of {inst} {
    if {[dict exists $::lanes_memo $inst]} { return [dict get $::lanes_memo $inst] }
    dict set ::lanes_memo $inst {}
    set lanes {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} continue
        if {[is_register $source]} {
            if {[regexp {^g_lane\[(\d+)\]} [register_name $source] -> lane]} { lappend lanes $lane }
        } else {
            lappend lanes {*}[lanes_of $source]
        }
    }
    set lanes [lsort -unique $lanes]
    dict set ::lanes_memo $inst $lanes
    return $lanes
}
set lanes_memo {}

# band of each lane, 0 for macro rows 0 and 1 and 1 for rows 2 and 3
foreach {key place} [sram_places] {
    set lane_band([lindex $place 1]) [expr {[lindex $key 0] / 2}]
}

# The input, control and register logic stands at the west end and the output at the east end.
# So do the gates ahead of those registers that merge lanes of both bands, such as the calibration
# read data, whose shortest way would otherwise cross between the bands at the seam.
set count(west_end) 0
set count(east_end) 0
set count(issue) 0
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set name [register_name $inst]
    if {[regexp {^(u_input|u_control|u_regs|u_reg_port|u_core_reset_sync|u_reg_reset_sync)\.} $name]} {
        set group $west
    } elseif {[string match u_output.* $name]} {
        set group $east
    } else {
        continue
    }
    $group addInst $inst
    incr count([$group getName])
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending sink]
        foreach iterm [$sink getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set gate [$driver getInst]
            if {[is_register $gate] || [[$gate getMaster] isBlock] || [$gate getGroup] ne "NULL"} continue
            set lanes [lanes_of $gate]
            if {[llength [lsort -unique [lmap lane $lanes {set lane_band($lane)}]]] < 2} continue
            $group addInst $gate
            incr count([$group getName])
            lappend pending $gate
        }
    }
}

# With west_issue_gates set, the gates that only the input's registers drive (the half-select of a
# two-lane beat) stay at the west end too, so that one wire a bit enters each band instead of two.
if {$west_issue_gates} {
    set pending {}
    foreach inst [$west getInsts] {
        if {[is_register $inst] && [string match u_input.* [register_name $inst]]} { lappend pending $inst }
    }
    while {[llength $pending]} {
        set pending [lassign $pending source]
        foreach oterm [$source getITerms] {
            if {![$oterm isOutputSignal] || [$oterm getNet] eq "NULL"} continue
            foreach iterm [[$oterm getNet] getITerms] {
                set gate [$iterm getInst]
                if {$gate eq $source || ![$iterm isInputSignal]} continue
                if {[is_register $gate] || [[$gate getMaster] isBlock] || [$gate getGroup] ne "NULL"} continue
                set own 1
                foreach input [$gate getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                    set driver [[$input getNet] getFirstOutput]
                    if {$driver eq "NULL"} continue
                    set feeder [$driver getInst]
                    if {[$feeder getGroup] ne $west} { set own 0; break }
                    if {[is_register $feeder] && ![string match u_input.* [register_name $feeder]]} { set own 0; break }
                }
                if {!$own} continue
                $west addInst $gate
                incr count(west_end)
                incr count(issue)
                lappend pending $gate
            }
        }
    }
    puts "regions: $count(issue) gates of the input's issue at the west end"
}

puts "regions: $count(west_end) cells at the west end, $count(east_end) at the east end"
