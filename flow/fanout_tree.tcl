set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_nets {}
set tree_buffers {}

proc register_name {inst} { regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {} }

# The flat netlist gives the nets of synthesis no lasting names, so a tree is named by a port or by
# a pin of a register that it drives, as REGISTER/PIN.
proc tree_net {name} {
    if {[set port [$::block findBTerm $name]] ne "NULL"} { return [$port getNet] }
    if {![regexp {^(.*)/([^/]+)$} $name -> register pin]} { error "trees: $name is no port and no register pin" }
    foreach inst [$::block getInsts] {
        if {[register_name $inst] ne $register} continue
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "trees: no net on $name"
}

# Each group of at most fanout items is cut along its longer side, in proportion to the number of
# groups that each half will hold, so that the groups come out full and compact.
proc bisect {items fanout} {
    set count [llength $items]
    if {$count <= $fanout} { return [list $items] }
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set low_groups [expr {$groups / 2}]
    set low_count [expr {int(round(double($count) * $low_groups / $groups))}]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    concat [bisect [lrange $items 0 [expr {$low_count - 1}]] $fanout] \
        [bisect [lrange $items $low_count end] $fanout]
}

# A buffer stands on the member nearest the group's centroid, which is a place that cells can take
# even where the centroid falls on a macro.
proc group_site {group} {
    set count [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $count}]
    set best {}
    foreach item $group {
        set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}[lrange $item 0 1]] }
    }
    lrange $best 1 2
}

proc iterm_site {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {cell pins site name} {
    set location [lmap value $site {expr {double($value) / $::dbu}}]
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name ${name}_ -net_name ${name}_net_]
    set inst [sta::sta_to_db_inst $inst]
    lappend ::tree_buffers $inst
    lappend ::tree_nets [[$inst findITerm X] getNet]
    return $inst
}

foreach tree $fanout_trees {
    lassign $tree name source buffers options
    set fanout [expr {[dict exists $options fanout] ? [dict get $options fanout] : 8}]
    set net [tree_net $source]
    lappend tree_nets $net

    # loads, without the driver and any earlier buffering
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend items [list {*}[iterm_site $iterm] $iterm]
    }
    set loads [llength $items]

    # levels from the loads up, each buffer at the middle of its group
    set level 0
    set start_count [llength $tree_buffers]
    set area 0
    while {[llength $items] > $fanout} {
        set cell [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]
        incr level
        set next {}
        set index 0
        foreach group [bisect $items $fanout] {
            set pins [lmap item $group {sta::db_to_sta_pin [lindex $item 2]}]
            set inst [add_buffer $cell $pins [group_site $group] ${name}_tree_${level}_$index]
            lappend next [list {*}[group_site $group] [$inst findITerm A]]
            incr index
        }
        set items $next
    }

    # A weak driver, such as the synchronizer's mux, gets a root buffer beside it that drives the
    # top level.
    if {[dict exists $options root]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set site [iterm_site $driver]
        } else {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set site [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set pins [lmap item $items {sta::db_to_sta_pin [lindex $item 2]}]
        incr level
        add_buffer [dict get $options root] $pins $site ${name}_tree_root
    }

    foreach inst [lrange $tree_buffers $start_count end] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    puts [format "trees: %s on %s, %d loads, %d levels, %d buffers, %.0f um2" $name [$net getName] $loads $level \
        [expr {[llength $tree_buffers] - $start_count}] $area]
}

# The repairs of every later stage leave the trees as built. Without the marks, the setup repair
# after the clock tree removed or downsized most tree buffers and rebuffered the reset as chains of
# 5 to 15 levels.
foreach net $tree_nets { $net setDoNotTouch 1 }
foreach inst $tree_buffers { $inst setDoNotTouch 1 }
