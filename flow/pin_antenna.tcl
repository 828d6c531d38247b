source flow/settings.tcl
set_thread_count $threads
set design $::env(ANTENNA_DESIGN)
set abstract_in $::env(ANTENNA_LEF_IN)
set abstract_out $::env(ANTENNA_LEF_OUT)
set report $::env(ANTENNA_REPORT)

# the routed block, from its database or from a DEF on the cell LEFs given
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $tech_lef
    foreach lef [expr {[info exists ::env(ANTENNA_CELL_LEFS)] ? $::env(ANTENNA_CELL_LEFS) : [list $cell_lef $sram_lef]}] {
        read_lef $lef
    }
    read_def $design
}
set block [ord::get_db_block]

proc area_sum {entries} {
    set sum 0.0
    foreach entry $entries { set sum [expr {$sum + [lindex $entry 0]}] }
    return $sum
}

# Gate and diffusion areas of the cell pins on each port's net, taken at the highest routing layer
# that the net reaches inside the block, since the gate joins the pin only once that layer is made.
set values {}
set failures {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set gate 0.0
    set diff 0.0
    set unknown {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set gate_areas {}
        if {[$mterm hasDefaultAntennaModel]} { set gate_areas [[$mterm getDefaultAntennaModel] getGateArea] }
        set diff_areas [$mterm getDiffArea]
        set known [expr {[$iterm isOutputSignal] ? [llength $diff_areas] : [llength $gate_areas] + [llength $diff_areas]}]
        if {!$known} {
            lappend unknown [[$mterm getMaster] getName]/[$mterm getName]
            continue
        }
        set gate [expr {$gate + [area_sum $gate_areas]}]
        set diff [expr {$diff + [area_sum $diff_areas]}]
    }

    set level 0
    set layer ""
    set reached {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend reached [$box getTechLayer] }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            if {[$decoder getLayer] ne "NULL"} { lappend reached [$decoder getLayer] }
        }
    }
    foreach tech_layer $reached {
        if {[$tech_layer getRoutingLevel] > $level} {
            set level [$tech_layer getRoutingLevel]
            set layer [$tech_layer getName]
        }
    }

    set direction [$bterm getIoType]
    if {[llength $unknown]} {
        dict lappend failures $name "no antenna data for [lsort -unique $unknown]"
    } elseif {$direction eq "INPUT" && $gate <= 0.0} {
        dict lappend failures $name "input with no gate area behind it"
    } elseif {$direction eq "OUTPUT" && $diff <= 0.0} {
        dict lappend failures $name "output with no driver diffusion"
    } elseif {$layer eq ""} {
        dict lappend failures $name "no routing layer on its net"
    }
    dict set values $name [list $direction $gate $diff $layer]
}

# the abstract as written, with any antenna areas that the writer gave
set file [open $abstract_in]
set lines [split [read $file] \n]
close $file
set pin ""
set pins {}
set given {}
set modelled {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set pins $pin signal
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} {
        set pin ""
    } elseif {$pin ne ""} {
        if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)\s+LAYER\s+(\S+)} $line -> kind area layer]} {
            dict lappend given [list $pin [string tolower $kind]] [list $area $layer]
        } elseif {[regexp {^\s*ANTENNAMODEL\s} $line]} {
            dict set modelled $pin 1
        } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
            dict set pins $pin supply
        }
    }
}

# Areas that the writer gave must agree with the cells', and missing ones are added.
set added 0
set checked 0
set top_added {}
dict for {name use} $pins {
    if {$use eq "supply"} continue
    if {![dict exists $values $name]} {
        dict lappend failures $name "a pin of the abstract with no port in the design"
        continue
    }
    if {[dict exists $failures $name]} continue
    lassign [dict get $values $name] direction gate diff layer
    # A writer may also give the area that a lower layer already joins, as one entry a layer. The entry
    # of the net's highest layer must hold the cells' whole area, and no lower one may hold more. Where
    # the writer stops at a lower layer, the entry of the highest layer is added below.
    foreach kind {gate diff} area [list $gate $diff] {
        if {![dict exists $given [list $name $kind]]} continue
        set entries [dict get $given [list $name $kind]]
        set top_entry [lmap entry $entries { expr {[lindex $entry 1] eq $layer ? [lindex $entry 0] : [continue]} }]
        set tech [[ord::get_db] getTech]
        set top_level [[$tech findLayer $layer] getRoutingLevel]
        set lower_ok 1
        foreach entry $entries {
            set entry_layer [$tech findLayer [lindex $entry 1]]
            if {$entry_layer eq "NULL" || [$entry_layer getRoutingLevel] > $top_level || [lindex $entry 0] > $area + 0.0005} {
                set lower_ok 0
            }
        }
        if {![llength $top_entry] && $lower_ok} {
            dict set top_added [list $name $kind] 1
        } elseif {[llength $top_entry] != 1 || abs([lindex $top_entry 0] - $area) >= 0.0005 || !$lower_ok} {
            dict lappend failures $name "the abstract gives $kind area $entries, the cells [format %.4f $area] on $layer"
        }
        incr checked
    }
}
foreach name [dict keys $values] {
    if {![dict exists $pins $name]} { dict lappend failures $name "a port with no pin in the abstract" }
}
if {[dict size $failures]} {
    foreach name [lrange [dict keys $failures] 0 19] { puts "pin antenna: $name: [join [dict get $failures $name] {, }]" }
    puts "pin antenna: [dict size $failures] of [dict size $values] ports without a good value"
    error "pin antenna: FAIL"
}

set written {}
set pin ""
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set pending [expr {[dict get $pins $pin] eq "signal"}]
    } elseif {$pin ne "" && $pending && [regexp {^\s*PORT\s*$} $line]} {
        lassign [dict get $values $pin] direction gate diff layer
        if {$diff > 0.0 && (![dict exists $given [list $pin diff]] || [dict exists $top_added [list $pin diff]])} {
            lappend written [format "    ANTENNADIFFAREA %.6f LAYER %s ;" $diff $layer]
            incr added
        }
        if {$gate > 0.0 && (![dict exists $given [list $pin gate]] || [dict exists $top_added [list $pin gate]])} {
            if {![dict exists $modelled $pin]} { lappend written "    ANTENNAMODEL OXIDE1 ;" }
            lappend written [format "    ANTENNAGATEAREA %.6f LAYER %s ;" $gate $layer]
            incr added
        }
        set pending 0
    }
    lappend written $line
}
set out [open $abstract_out w]
puts -nonewline $out [join $written \n]
close $out

# each port's values, and a summary by bus
set file [open $report w]
set groups {}
dict for {name value} $values {
    lassign $value direction gate diff layer
    puts $file [format "%s %s gate %.4f diff %.4f %s" $name $direction $gate $diff $layer]
    regsub {\[\d+\]$} $name {[*]} base
    dict lappend groups "$base $direction" [list $gate $diff $layer]
}
close $file
dict for {key entries} $groups {
    lassign $key base direction
    set index [expr {$direction eq "INPUT" ? 0 : 1}]
    set areas [lsort -real -unique [lmap entry $entries { format %.4f [lindex $entry $index] }]]
    set layers [lsort -unique [lmap entry $entries { lindex $entry 2 }]]
    puts "pin antenna: $base [llength $entries] [string tolower $direction] [expr {$index ? "diffusion" : "gate"}]\
        [join $areas {, }] um2 on [join $layers {, }]"
}

# the new abstract must read back with every signal pin's value
read_lef $abstract_out
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "pin antenna: $abstract_out gives no block" }
set bare 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set gate_areas {}
    if {[$mterm hasDefaultAntennaModel]} { set gate_areas [[$mterm getDefaultAntennaModel] getGateArea] }
    set wanted [expr {[$mterm getIoType] eq "OUTPUT" ? [llength [$mterm getDiffArea]] : [llength $gate_areas]}]
    if {!$wanted} { incr bare }
}
if {$bare} { error "pin antenna: $bare pins read back without their value" }
puts "pin antenna: [dict size $values] ports, $checked values of the writer agree, $added added, 0 missing"
