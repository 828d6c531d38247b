set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# register list
set file [open $slice_registers]
set listed {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line lane group name
    dict lappend listed [list $lane $group] $name
}
close $file

# flops of the design by register name
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+$} $name {} name
    dict set flops $name $inst
}

# Every listed name must be a flop, and every lane register of the netlist must be listed.
set missing {}
set names {}
dict for {key group_names} $listed {
    foreach name $group_names {
        if {![dict exists $flops $name]} { lappend missing $name }
        dict set names $name 1
    }
}
set unlisted {}
foreach name [dict keys $flops] {
    if {[dict exists $names $name]} continue
    if {[regexp {^g_lane\[\d+\]\.u_lane\.((\S+\.)?stage([1-9]|10)_|capture_bank|write_)} $name]} {
        lappend unlisted $name
    }
}
if {[llength $missing] || [llength $unlisted]} {
    puts "slice: [llength $missing] listed registers not in the netlist: [lrange $missing 0 9]"
    puts "slice: [llength $unlisted] lane registers not in the list: [lrange $unlisted 0 9]"
    error "slice: the register list does not match the netlist"
}

# rows
set core [$block getCoreArea]
set row_height 0
foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set core_bottom [$core yMin]
proc row_y {index} { expr {$::core_bottom + $index * $::row_height} }
proc snap_x {x} { expr {$::core_left + int(round(double($x - $::core_left) / $::site_width)) * $::site_width} }
set core_left [$core xMin]

# Sites are set in rows from west to east, each register at its wanted x or just east of the one before.
proc place_row {row wanted} {
    set y [row_y $row]
    set next -1
    foreach item [lsort -real -index 1 $wanted] {
        lassign $item inst x
        set width [[$inst getMaster] getWidth]
        set x [snap_x [expr {max($x - $width / 2, $next)}]]
        $inst setOrient $::row_orient($y)
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        set next [expr {$x + $width}]
    }
}

# macro input pins that a register's output reaches through a few gates
proc reached_pins {inst} {
    set found {}
    set nets [list [[$inst findITerm Q] getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} {
                    lappend found $iterm
                } elseif {![string match *dfrbp* [[$load getMaster] getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# lane geometry from the SRAMs, with each lane's macro rows
set lane_rows {}
foreach {key place} [sram_places] {
    lassign $key row bank
    lassign $place inst lane bank suffix
    set srams($row,$bank) $inst
    if {$bank == 0} { dict lappend lane_rows $lane [list $row $suffix] }
}
set seam [expr {([[$srams(0,0) getBBox] xMax] + [[$srams(0,1) getBBox] xMin]) / 2}]
set stage_first [expr {[[$srams(0,0) getBBox] xMin] + [dbu 60.0]}]
set stage_last [expr {[[$srams(0,1) getBBox] xMax] + [dbu 200.0]}]
set column_rows 20
set column_pitch [dbu 22.0]

# Capture rows stand beyond the pin halo of each macro row of the lane, and the write row and the stage
# columns beyond those of its southmost row. A lane with upper macros has them across its band.
foreach lane [lsort -integer [dict keys $lane_rows]] {
    set write_first ""
    foreach item [lsort -integer -index 0 [dict get $lane_rows $lane]] {
        lassign $item macro_row suffix
        set box [$srams($macro_row,0) getBBox]
        set pin_y [[[$srams($macro_row,0) findITerm {A_DOUT[0]}] getBBox] yMin]
        if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
            set step 1
            set first [expr {int(ceil(double([$box yMax] + [dbu $pin_halo] - $core_bottom) / $row_height))}]
        } else {
            set step -1
            set first [expr {int(floor(double([$box yMin] - [dbu $pin_halo] - $core_bottom) / $row_height)) - 1}]
        }

        # capture registers in pin order, even bits nearest the macro
        foreach bank {0 1} {
            set rows [list {} {}]
            foreach name [dict get $listed [list $lane capture$bank$suffix]] {
                set inst [dict get $flops $name]
                set driver [[[$inst findITerm D] getNet] getFirstOutput]
                if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
                    error "slice: $name is not driven by a macro output"
                }
                regexp {\[(\d+)\]$} $name -> bit
                lset rows [expr {$bit % 2}] end+1 [list $inst [pin_x $driver]]
            }
            place_row $first [lindex $rows 0]
            place_row [expr {$first + $step}] [lindex $rows 1]
        }
        if {$write_first eq ""} {
            set write_first $first
            set write_step $step
        }
    }
    set first $write_first
    set step $write_step

    # write registers at the middle of the pins they reach on both banks
    set wanted {}
    foreach name [dict get $listed [list $lane write]] {
        set inst [dict get $flops $name]
        set pins [reached_pins $inst]
        if {![llength $pins]} { error "slice: $name reaches no macro input" }
        lappend wanted [list $inst [expr {[tcl::mathop::+ {*}[lmap pin $pins {pin_x $pin}]] / [llength $pins]}]]
    }
    place_row [expr {$first + 2 * $step}] $wanted

    # Stage registers stand in columns of bit-ordered fields, one group a stage. Stages 1 to 3 run
    # from the west macro's edge to the seam between the banks, where the bank select takes both
    # capture rows, and stages 3 to 10 from there to beyond the east macro.
    set column_first [expr {$first + 4 * $step}]
    for {set stage 1} {$stage <= 10} {incr stage} {
        if {$stage <= 3} {
            set centre [expr {$stage_first + ($stage - 1) * ($seam - $stage_first) / 2}]
        } else {
            set centre [expr {$seam + ($stage - 3) * ($stage_last - $seam) / 7}]
        }
        set group [dict get $listed [list $lane stage$stage]]
        set columns [expr {int(ceil(double([llength $group]) / $column_rows))}]
        set index 0
        foreach name $group {
            set inst [dict get $flops $name]
            set column [expr {$index / $column_rows}]
            set row [expr {$column_first + ($index % $column_rows) * $step}]
            set x [expr {$centre + int(($column - ($columns - 1) / 2.0) * $column_pitch)}]
            place_row $row [list [list $inst $x]]
            incr index
        }
    }
}
puts "slice: [dict size $names] registers set on their sites"

# sites for the displacement check, in microns
file mkdir $build/place
set file [open $build/place/slice_sites.txt w]
dict for {name flag} $names {
    set inst [dict get $flops $name]
    lassign [$inst getLocation] x y
    puts $file [format "%s %.3f %.3f" $name [um $x] [um $y]]
}
close $file
