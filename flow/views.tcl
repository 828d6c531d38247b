source flow/settings.tcl
set_thread_count $threads
set step $::env(VIEW_STEP)

# abstract, parasitics and constraints from one extraction
if {$step eq "common"} {
    read_libraries
    read_db build/final/pxc.odb
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_abstract_lef -bloat_occupied_layers build/views/pxc.lef
    set_extraction_rules_file $rc_rules
    extract_parasitics
    write_spef build/views/pxc_nominal.spef
    write_sdc build/views/pxc.sdc

    # Each corner's SPEF takes the kit's extraction with its capacitance moved by the corner's
    # spread, as sign-off does.
    set file [open build/views/pxc_nominal.spef]
    set text [read $file]
    close $file
    foreach {corner scale} [list slow [expr {1.0 + $rc_spread}] fast [expr {1.0 - $rc_spread}]] {
        set file [open build/views/pxc_$corner.spef w]
        puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $file
    }
} else {
    # one timing model a session, so that no corner's tables leak into another's
    foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
    foreach lib $corner_libs($step) { read_liberty $lib }
    read_db build/final/pxc.odb
    set ::clock_tree_built 1
    read_sdc build/views/pxc_model.sdc
    set_propagated_clock [all_clocks]
    read_spef build/views/pxc_$step.spef
    report_checks -path_delay min_max -format end -group_path_count 3
    write_timing_model -library_name pxc_$step build/views/pxc_$step.lib
}
