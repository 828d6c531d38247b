source flow/settings.tcl
set_thread_count $threads

read_corner_libraries
read_db build/change3/final/pxc.odb
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $rc_rules
extract_parasitics -for_timing

set block [ord::get_db_block]
set units [$block getDefUnits]
set ps_per_um 0.66

proc sta_name {name} {
    return [string map {\[ \\[ \] \\]} $name]
}

# Each new net at the slow corner: routed length, wire capacitance, and the stage delay from the driver's
# input (a register's clock) to each load, against the plan's estimate of the wire's share of it
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match change3_* $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        puts "new nets: $name has no wire"
        exit 1
    }
    set length [expr {[$wire getLength] / double($units)}]
    set sta_net [get_nets [sta_name $name]]
    set wire_capacitance [expr {[get_property $sta_net capacitance] - [get_property $sta_net pin_capacitance]}]
    set drive 1
    set driver ""
    foreach pin [get_pins -of_objects $sta_net] {
        if {[get_property $pin direction] ne "output"} continue
        set driver [get_full_name $pin]
        regexp {_(\d+)$} [get_property [get_property [get_property $pin instance] liberty_cell] name] match drive
    }
    foreach pin [get_pins -of_objects $sta_net] {
        if {[get_full_name $pin] eq $driver} continue
        # the worst path at the slow corner through this load, in shift mode where only that has one, gives the driver's input, output and the load
        set path {}
        foreach scene {slow shift_slow} {
            if {![llength $path]} { set path [find_timing_paths -through $pin -path_delay max -scenes $scene] }
        }
        if {![llength $path]} {
            puts "new nets: no path through [get_full_name $pin]"
            exit 1
        }
        set arrivals {}
        foreach point [get_property $path points] {
            lappend arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        set index [lsearch -exact $arrivals [get_full_name $pin]]
        if {$index < 2 || [lindex $arrivals [expr {$index - 2}]] ne $driver} {
            puts "new nets: the path through [get_full_name $pin] does not come from $driver"
            exit 1
        }
        # a path from a register starts at its output, so its clock-to-output delay is not split off
        set output_arrival [lindex $arrivals [expr {$index - 1}]]
        set wire_delay [expr {[lindex $arrivals [expr {$index + 1}]] - $output_arrival}]
        if {$index >= 4} {
            set cell_delay [format %.3f [expr {$output_arrival - [lindex $arrivals [expr {$index - 3}]]}]]
            set stage [format %.3f [expr {$cell_delay + $wire_delay}]]
        } else {
            set cell_delay register
            set stage -
        }
        puts [format "new nets: %-30s %-34s x%d %7.1f um %6.1f fF cell %s wire %.3f stage %s ns, plan %.3f ns of wire to %s" \
            $name $driver $drive $length [expr {$wire_capacitance * 1000}] $cell_delay $wire_delay $stage \
            [expr {$length * $ps_per_um / $drive / 1000}] [get_full_name $pin]]
    }
}
