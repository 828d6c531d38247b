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

# A net named by structure is the output of the first gate within a few cells of the source whose
# loads, counted through the buffers and inverters that synthesis hung below it, pass a bound.
# Synthesis copies such a gate to keep its fanout low, sometimes as its complement, so copies with
# one function or its inverse on the same inputs count as one net, and the tree is rebuilt from one
# of them.
proc is_repeater {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc signal_output {inst} {
    set outputs [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
    if {[llength $outputs] != 1} { return NULL }
    lindex $outputs 0
}

# leaf pins below a net, each with its parity of inversions, and the repeaters passed on the way
proc cone {net parity} {
    set leaves {}
    set repeaters {}
    if {[llength [$net getBTerms]]} { error "trees: [$net getName] below the source reaches a port" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set inverts [[sta::find_liberty_cell [[$inst getMaster] getName]] is_inverter]
            lassign [cone [[signal_output $inst] getNet] [expr {$parity ^ $inverts}]] below passed
            lappend leaves {*}$below
            lappend repeaters $inst {*}$passed
        } else {
            lappend leaves [list $iterm $parity]
        }
    }
    list $leaves $repeaters
}

# truth table of a gate over its input nets, so that copies that differ only in pin order match
proc gate_function {inst} {
    set output [signal_output $inst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    set function [[$cell find_liberty_port [[$output getMTerm] getName]] function]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { dict set inputs [[$iterm getMTerm] getName] [[$iterm getNet] getName] }
    }
    set nets [lsort -unique [dict values $inputs]]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* && + || ' {}} $function] {$value(&)} expression
    set table {}
    for {set row 0} {$row < (1 << [llength $nets])} {incr row} {
        dict for {pin input} $inputs { set value($pin) [expr {($row >> [lsearch $nets $input]) & 1}] }
        lappend table [expr $expression]
    }
    list $nets $table
}

proc traced_function {source through bound} {
    set frontier [list $source]
    set found {}
    set loads {}
    for {set step 0} {$step < $through && ![llength $found]} {incr step} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] || [set output [signal_output $inst]] eq "NULL"} continue
                set out_net [$output getNet]
                if {$out_net eq "NULL"} continue
                set count [llength [lindex [cone $out_net 0] 0]]
                if {$count > $bound} {
                    lassign [gate_function $inst] nets table
                    set inverse [lmap value $table {expr {!$value}}]
                    if {[string compare [join $inverse] [join $table]] < 0} {
                        set key [list $nets $inverse]
                        dict set found $key $inst 1
                    } else {
                        set key [list $nets $table]
                        dict set found $key $inst 0
                    }
                    dict incr loads $key $count
                } else {
                    lappend next $out_net
                }
            }
        }
        set frontier $next
    }
    if {![dict size $found]} {
        error "trees: no function within $through cells of [$source getName] drives over $bound loads"
    }
    # Where synthesis also joined the source into a second function of many loads, such as a term with
    # the reset, the function with the most loads gets the tree and the repair buffers the others.
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $loads]
    set key [lindex $ranked 0]
    if {[dict size $found] > 1} {
        puts [format "trees: %d functions within %d cells of %s drive over %d loads (%s), the largest taken" \
            [dict size $found] $through [$source getName] $bound [join [lmap {name count} $ranked {set count}] ", "]]
    }
    # copies of the inverse take the other parity, and the function of the first copy found is the true one
    set copies [dict get $found $key]
    set first [lindex [dict values $copies] 0]
    dict map {inst parity} $copies {expr {$parity ^ $first}}
}

# One copy keeps its place and drives the loads of its own polarity. The other copies and the
# repeaters go, and the inverted loads move to a new net whose inverter joins the tree once the
# true half is built.
proc split_function {name copies inverter_cell} {
    set leaves {}
    set repeaters {}
    set largest -1
    dict for {copy parity} $copies {
        lassign [cone [[signal_output $copy] getNet] $parity] below passed
        lappend leaves {*}$below
        lappend repeaters {*}$passed
        if {!$parity && [llength $below] > $largest} { set largest [llength $below]; set driver $copy }
    }
    set net [[signal_output $driver] getNet]
    set inverted_net [odb::dbNet_create $::block ${name}_inverted_net_]
    foreach leaf $leaves {
        lassign $leaf iterm parity
        $iterm disconnect
        $iterm connect [expr {$parity ? $inverted_net : $net}]
    }
    foreach inst [concat $repeaters [lsearch -all -inline -not -exact [dict keys $copies] $driver]] {
        set nets [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {$iterm getNet} else continue}]
        odb::dbInst_destroy $inst
        foreach old $nets { if {![llength [$old getITerms]]} { odb::dbNet_destroy $old } }
    }

    set inverter [odb::dbInst_create $::block [[ord::get_db] findMaster $inverter_cell] ${name}_tree_inverter_]
    lassign [iterm_site [signal_output $driver]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [signal_output $inverter] connect $inverted_net
    puts [format "trees: %s from %d copies of %s, %d loads, %d inverted, %d repeaters removed" $name \
        [dict size $copies] [[$driver getMaster] getName] [llength $leaves] \
        [llength [lsearch -all -index 1 $leaves 1]] [llength $repeaters]]
    list $net $inverted_net $inverter
}

foreach tree $fanout_trees {
    lassign $tree name source buffers options
    set fanout [expr {[dict exists $options fanout] ? [dict get $options fanout] : 8}]
    if {[dict exists $options through]} {
        set copies [traced_function [tree_net $source] [dict get $options through] [dict get $options loads]]
        lassign [split_function $name $copies [dict get $options inverter]] true_net inverted_net inverter
        set halves [list $name $true_net $options ${name}_inverted $inverted_net [list inverter_root $inverter]]
    } else {
        set halves [list $name [tree_net $source] $options]
    }

    foreach {name net options} $halves {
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

        # the inverted half hangs from an inverter beside the true driver
        if {[dict exists $options inverter_root]} {
            set inverter [dict get $options inverter_root]
            foreach iterm [$inverter getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $true_net }
            }
            lappend tree_buffers $inverter
            incr level
        }

        foreach inst [lrange $tree_buffers $start_count end] {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        }
        puts [format "trees: %s on %s, %d loads, %d levels, %d buffers, %.0f um2" $name [$net getName] $loads $level \
            [expr {[llength $tree_buffers] - $start_count}] $area]
    }
}

# The repairs of every later stage leave the trees as built. Without the marks, the setup repair
# after the clock tree removed or downsized most tree buffers and rebuffered the reset as chains of
# 5 to 15 levels.
foreach net $tree_nets { $net setDoNotTouch 1 }
foreach inst $tree_buffers { $inst setDoNotTouch 1 }
