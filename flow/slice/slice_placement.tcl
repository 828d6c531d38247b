# usage: set slice_action to place or check (the default), then source this file in a session that
# holds the block, with registers.txt and sites.txt beside it
set slice_dir [file dirname [file normalize [info script]]]
if {![info exists slice_action]} { set slice_action check }
if {![info exists slice_tolerance]} { set slice_tolerance 5.0 }
if {![info exists slice_flop_pattern]} { set slice_flop_pattern *dfrbp* }
if {$slice_action ni {place check}} { error "slice: slice_action must be place or check" }

set slice_block [ord::get_db_block]
set slice_dbu [$slice_block getDbUnitsPerMicron]

# register list and sites
set slice_listed {}
set file [open $slice_dir/registers.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line lane group name
    dict set slice_listed $name [list $lane $group]
}
close $file
set slice_sites {}
set file [open $slice_dir/sites.txt]
foreach line [split [read $file] \n] {
    if {[llength $line] == 3} { dict set slice_sites [lindex $line 0] [lrange $line 1 2] }
}
close $file
if {![dict size $slice_listed] || [dict size $slice_listed] != [dict size $slice_sites]} {
    error "slice: [dict size $slice_listed] listed registers against [dict size $slice_sites] sites"
}
foreach name [dict keys $slice_listed] {
    if {![dict exists $slice_sites $name]} { error "slice: $name has no site" }
}

# flops of the block by register name, without the suffix that synthesis adds
set slice_flops {}
foreach inst [$slice_block getInsts] {
    if {![string match $slice_flop_pattern [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+$} $name {} name
    dict set slice_flops $name $inst
}

# Every listed register must be a flop, and every lane pipeline flop must be listed.
set unmatched {}
foreach name [dict keys $slice_listed] {
    if {![dict exists $slice_flops $name]} { lappend unmatched $name }
}
set unlisted {}
foreach name [dict keys $slice_flops] {
    if {[dict exists $slice_listed $name]} continue
    if {[regexp {^g_lane\[\d+\]\.u_lane\.((\S+\.)?stage([1-9]|10)_|capture_bank|write_)} $name]} {
        lappend unlisted $name
    }
}
puts "slice: [dict size $slice_listed] listed, [expr {[dict size $slice_listed] - [llength $unmatched]}] matched,\
    [llength $unmatched] unmatched, [llength $unlisted] lane registers not listed"
foreach name [lrange $unmatched 0 9] { puts "slice: unmatched $name" }
foreach name [lrange $unlisted 0 9] { puts "slice: not listed $name" }
if {[llength $unmatched] || [llength $unlisted]} { error "slice: the register list does not match the block" }

# rows by their lower edge
set slice_rows {}
foreach row [$slice_block getRows] {
    dict set slice_rows [lindex [$row getOrigin] 1] [$row getOrient]
}

if {$slice_action eq "place"} {
    dict for {name site} $slice_sites {
        set inst [dict get $slice_flops $name]
        set x [expr {int(round([lindex $site 0] * $slice_dbu))}]
        set y [expr {int(round([lindex $site 1] * $slice_dbu))}]
        if {![dict exists $slice_rows $y]} { error "slice: the site of $name lies on no row" }
        $inst setOrient [dict get $slice_rows $y]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
    }
    puts "slice: [dict size $slice_sites] registers set on their sites and locked"
}

# distance of each register from its site
set beyond 0
set worst 0.0
dict for {name site} $slice_sites {
    lassign [[dict get $slice_flops $name] getLocation] x y
    set distance [expr {hypot($x / double($slice_dbu) - [lindex $site 0], $y / double($slice_dbu) - [lindex $site 1])}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $slice_tolerance} { incr beyond }
}
puts [format "slice: %d registers, worst %.2f um from its site, %d beyond %.1f um" \
    [dict size $slice_sites] $worst $beyond $slice_tolerance]
if {$beyond} { error "slice: $beyond registers beyond $slice_tolerance um of their sites" }
