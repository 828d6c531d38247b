set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# The kit's LEF and the Liberty of one corner. The design's own files are checked with them, so that
# a missing input fails the check before anything is read.
proc read_corner_views {corner design_files} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
    if {![dict exists $sram_corners $corner]} { fail "no libraries for corner $corner" }
    set files [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
        $kit/sg13g2_sram/lef/$::sram.lef $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
        $kit/sg13g2_sram/lib/${::sram}_[dict get $sram_corners $corner].lib]
    foreach file [concat $files $design_files] {
        if {![file readable $file]} { fail "cannot read $file" }
    }
    lassign $files tech_lef cell_lef sram_lef cell_lib sram_lib
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_liberty $cell_lib
    read_liberty $sram_lib
}

# A layout with the tree counted as built, as for sign-off, and its parasitics: a SPEF, or the placement
# estimate where parasitics is "estimate". The constraints are read at the global level, as a script would.
proc read_clocked_layout {corner def sdc parasitics} {
    read_corner_views $corner [concat [list $def $sdc] [expr {$parasitics eq "estimate" ? {} : [list $parasitics]}]]
    read_def $def
    set ::clock_tree_built 1
    uplevel #0 [list read_sdc $sdc]
    set_propagated_clock [all_clocks]
    if {$parasitics eq "estimate"} {
        set_wire_rc -signal -layers {Metal2 Metal3}
        set_wire_rc -clock -layers {Metal4 Metal5}
        estimate_parasitics -placement
    } else {
        read_spef $parasitics
    }
}
