set block [ord::get_db_block]
set register_clock [[$block findBTerm clk_reg] getNet]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock, with their places
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set item [list $inst {*}[centre $inst]]
    if {[[$inst findITerm CLK] getNet] eq $register_clock} {
        lappend register_flops $item
    } else {
        lappend core_flops $item
    }
}

# Flops are taken in horizontal strips and run east and west in turn within each, so that every
# chain link is short. An even number of runs brings each chain back to the west end.
proc snake {items runs} {
    set items [lsort -integer -index 2 $items]
    set size [expr {int(ceil(double([llength $items]) / $runs))}]
    set order {}
    for {set run 0} {$run < $runs} {incr run} {
        set part [lsort -integer -index 1 [lrange $items [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]]
        if {$run % 2} { set part [lreverse $part] }
        lappend order {*}[lmap item $part {lindex $item 0}]
    }
    return $order
}

# A synchronizer's second stage follows its first, so that the first stage feeds no other flop and
# never ends a chain.
proc flop_name {inst} { regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {} }
proc follow_synchronizers {order} {
    set names [lmap inst $order {flop_name $inst}]
    foreach inst $order name $names {
        if {![regexp {^(.*sync)\.first$} $name -> prefix]} continue
        set second [lsearch -exact $names $prefix.second]
        if {$second < 0} { error "scan: $name has no second stage on its clock" }
        set partner [lindex $order $second]
        set order [lreplace $order $second $second]
        set names [lreplace $names $second $second]
        set first [lsearch -exact $names $name]
        set order [linsert $order [expr {$first + 1}] $partner]
        set names [linsert $names [expr {$first + 1}] $prefix.second]
    }
    return $order
}

# The register clock's flops open the top chain, ahead of its lockup latch, so that each chain
# changes clock at most once and only from clk_reg to clk_core.
set total [expr {[llength $core_flops] + [llength $register_flops]}]
set core_flops [lsort -integer -index 2 $core_flops]
set sizes {}
set core_order {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {($total * ($chain + 1)) / $scan_chains - ($total * $chain) / $scan_chains}]
    if {$chain == $scan_chains - 1} { set size [expr {$size - [llength $register_flops]}] }
    lappend core_order {*}[snake [lrange $core_flops $start [expr {$start + $size - 1}]] 8]
    lappend sizes $size
    incr start $size
}
set core_order [follow_synchronizers $core_order]
set register_order [follow_synchronizers [snake $register_flops 2]]
set chains {}
set start 0
foreach size $sizes {
    set end [expr {min($start + $size, [llength $core_order]) - 1}]
    if {[string match *sync.first [flop_name [lindex $core_order $end]]]} { incr end }
    lappend chains [lrange $core_order $start $end]
    set start [expr {$end + 1}]
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[flop_name $inst]_scan"]
        $q connect $net
    }
    return $net
}

# lockup latch behind the last clk_reg flop, open while clk_reg is low
set last_register [lindex $register_order end]
set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] scan_lockup]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
[$tie findITerm L_HI] connect $tie_net
[$latch findITerm RESET_B] connect $tie_net
[$latch findITerm GATE_N] connect $register_clock
[$latch findITerm D] connect [output_net $last_register]
set latch_net [odb::dbNet_create $block scan_lockup_q]
[$latch findITerm Q] connect $latch_net
lassign [centre $last_register] x y
foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# stitch
set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$chain == $scan_chains - 1} {
        set previous ""
        foreach inst $register_order {
            [$inst findITerm SCD] connect [expr {$previous eq "" ? $source : [output_net $previous]}]
            set previous $inst
        }
        set source $latch_net
    }
    set previous ""
    foreach inst $order {
        [$inst findITerm SCD] connect [expr {$previous eq "" ? $source : [output_net $previous]}]
        set previous $inst
    }

    # the RTL's port buffer on scan_out now takes the chain's last flop in place of the tie
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect [output_net $previous]
    if {![llength [$tied getITerms]] || [llength [$tied getITerms]] == 1} {
        foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tied
    }

    set length [expr {[llength $order] + ($chain == $scan_chains - 1 ? [llength $register_order] : 0)}]
    lappend report $length
    set names [lmap inst $order {flop_name $inst}]
    if {$chain == $scan_chains - 1} {
        set names [concat [lmap inst $register_order {flop_name $inst}] [list [$latch getName]] $names]
    }
    dict set chain_names $chain $names
}
puts "scan: $scan_chains chains of [join $report {, }] flops, one lockup latch"

file mkdir $build/place
set file [open $build/place/scan_chains.txt w]
dict for {chain names} $chain_names {
    foreach name $names { puts $file "$chain $name" }
}
close $file
