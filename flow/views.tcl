source flow/settings.tcl
set_thread_count $threads
set step $::env(VIEW_STEP)
set views build/views
set work build/views/work

# abstract, parasitics and functional constraints from one extraction
if {$step eq "common"} {
    read_libraries
    read_db build/final/pxc.odb
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_abstract_lef -bloat_occupied_layers $work/pxc_abstract.lef
    set_extraction_rules_file $rc_rules
    extract_parasitics
    write_spef $work/pxc_nominal.spef
    write_sdc $views/${top}_func.sdc

    # Each corner's SPEF takes the kit's extraction with its capacitance moved by the corner's
    # spread, as sign-off does.
    set file [open $work/pxc_nominal.spef]
    set text [read $file]
    close $file
    foreach {corner scale} [list slow [expr {1.0 + $rc_spread}] fast [expr {1.0 - $rc_spread}]] {
        set file [open $views/${top}_$corner.spef w]
        puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $file
    }
    file delete $work/pxc_nominal.spef
} elseif {$step eq "shift"} {
    # scan shift constraints, with port budgets against this layout's clock arrival
    read_libraries
    read_db build/final/pxc.odb
    set ::clock_tree_built 1
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
    write_sdc $views/${top}_shift.sdc
} elseif {$step eq "slice"} {
    # the handed-off slice placement must match the final netlist and find its registers in place
    read_db build/final/pxc.odb
    set slice_action check
    source $views/slice/slice_placement.tcl
} else {
    # one timing model a session, so that no corner's tables leak into another's
    foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
    foreach lib $corner_libs($step) { read_liberty $lib }
    read_db build/final/pxc.odb
    set ::clock_tree_built 1
    read_sdc $work/pxc_model.sdc
    set_propagated_clock [all_clocks]
    read_spef $views/${top}_$step.spef
    source tools/view_timing.tcl
    report_checks -path_delay min_max -format end -group_path_count 3
    write_timing_model -library_name ${top}_$step $views/${top}_$step.lib
}
