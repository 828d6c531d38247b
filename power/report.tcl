source flow/settings.tcl
source checks/script_inputs.tcl
set script_label power-report
need_environment {POWER_LAYOUT POWER_PARASITICS POWER_CLOCKS POWER_ACTIVITY POWER_SCOPE POWER_LIBERTY POWER_OUT
    POWER_UNANNOTATED}
set_thread_count $threads

set layout $::env(POWER_LAYOUT)
set parasitics $::env(POWER_PARASITICS)
set activity $::env(POWER_ACTIVITY)
set out $::env(POWER_OUT)
foreach input [list $layout $activity $::env(POWER_LIBERTY)] {
    if {![file exists $input] || [file size $input] == 0} { fail "missing input $input" }
}
if {$parasitics ni {placement global_route} && ![file exists $parasitics]} { fail "missing parasitics $parasitics" }
if {$::env(POWER_CLOCKS) ni {ideal propagated}} { fail "POWER_CLOCKS is $::env(POWER_CLOCKS), not ideal or propagated" }
file mkdir $out

# typical corner
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
read_liberty $::env(POWER_LIBERTY)
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
read_sdc $sdc
if {$::env(POWER_CLOCKS) eq "propagated"} { set_propagated_clock [all_clocks] }

# wires
if {$parasitics eq "placement"} {
    set_estimate_rc
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -critical_nets_percentage 0
    estimate_parasitics -global_routing
} else {
    read_spef $parasitics
}

# activity of the workload, and the pins that it leaves out
read_saif -scope $::env(POWER_SCOPE) $activity
report_activity_annotation -report_unannotated > $out/annotation.txt
set file [open $out/annotation.txt]
set text [read $file]
close $file
if {![regexp -line {^saif\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
    fail "no annotation counts in $out/annotation.txt"
}
set share [expr {double($unannotated) / max(1, $annotated + $unannotated)}]
puts [format "power-report: %d pins from the activity, %d without (%.2f %%)" $annotated $unannotated [expr {100 * $share}]]
if {$share > $::env(POWER_UNANNOTATED)} {
    fail [format "%.2f %% of the pins have no activity of their own, over %.2f %%" [expr {100 * $share}] \
        [expr {100 * $::env(POWER_UNANNOTATED)}]]
}

# A trial of clock gates before they are built: the clock pins that match each pattern switch at
# this share of their clock, as below a gate that opens for that share of the edges.
if {[info exists ::env(POWER_GATED)] && $::env(POWER_GATED) ne ""} {
    foreach {pattern share} $::env(POWER_GATED) {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} { fail "no clock pins match $pattern" }
        set_power_activity -pins $pins -activity [expr {2.0 * $share}] -duty [expr {0.5 * $share}] -clock clk_core
        # the timer keeps the clock's own activity on the pins of an ungated clock
        foreach pin $pins {
            if {[lindex [get_property $pin activity] 2] eq "clock"} { fail "[get_full_name $pin] keeps its clock's activity" }
        }
        puts "power-report: [llength $pins] clock pins of $pattern at a share of $share"
    }
}

# groups, as the timer sums them
set scene [lindex [get_scenes] 0]
set power [sta::design_power $scene]
if {[llength $power] != 24} { fail "design power gave [llength $power] figures, not 24" }
set file [open $out/groups.tsv w]
puts $file [join {group internal_w switching_w leakage_w total_w} \t]
foreach group {total sequential combinational clock macro pad} {
    puts $file [join [concat $group [lrange $power 0 3]] \t]
    set power [lrange $power 4 end]
}
close $file

# Each instance with the group of the timer: clock where an output carries a clock, and the
# timer's own order of macro, clock, sequential and combinational otherwise.
set file [open $out/instances.tsv w]
puts $file [join {instance cell group internal_w switching_w leakage_w total_w} \t]
foreach inst [get_cells *] {
    set cell [get_lib_cells -of_objects $inst]
    if {$cell eq ""} { fail "[get_full_name $inst] has no Liberty cell" }
    set group combinational
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        set group macro
    } else {
        foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
            if {[sta::is_clock $pin]} { set group clock }
        }
        if {$group ne "clock" && [get_property $cell is_sequential]} { set group sequential }
    }
    puts $file [join [concat [get_full_name $inst] [get_name $cell] $group [sta::instance_power $inst $scene]] \t]
}
close $file
puts "power-report: [llength [get_cells *]] instances"
