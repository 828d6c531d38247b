# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set site CoreSite
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# timing corners from the clock tree on: setup at slow, hold at slow and fast
set corners {slow fast}
set corner_libs(slow) [list $cell_lib $sram_lib]
set corner_libs(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]

# design
# top module from the build's design file (flow/flow.mk)
set top [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "pxc"}]
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set netlist $build/synth/pxc.v
set sdc constraints/pxc_func.sdc
set shift_sdc constraints/pxc_shift.sdc
set threads [expr {min(8, [info exists ::env(THREADS)] ? $::env(THREADS) : 8)}]

# floorplan
set utilization 0.54
set aspect 1.6
set core_margin {10.08 11.34}
# outline fixed at RTL freeze: a core of 4779 sites by 377 rows, a die of 2314.08 x 1447.74 um
set frozen_core {4779 377}
# Before a freeze the outline comes from this cell area in um2 (after scan and repair) with the
# macros at the utilization above; empty, it comes from the netlist's own area.
set trial_cell_area {}
# SRAM rows from south to north, as lane, half and row. A lane's lower macros are u_bank0 and u_bank1,
# its upper ones u_bank0_upper and u_bank1_upper. Bank 0 stands in the west and bank 1 in the east,
# rows 0 and 1 face band A and rows 2 and 3 band B.
set sram_rows {0 lower 0 1 lower 1 2 lower 2 3 lower 3}
set pin_halo 40.0
set side_halo 10.0
# Routes between the two lane bands cross the middle macro rows only at the seam between the banks
# (chiefly the calibration read data of lanes 2 and 3), so the seam is kept wider than two halos
# and free of cells.
set seam_width 60.0
# a list of signal pins with their layer, centre and size (grade133/pin_places.py) that the floorplan
# places in place of its own pin plan; empty for the plan
set pin_places {}
# the plan's span of the pixel and result pins on their edges, as the lowest and highest place in um above the
# core's south edge; empty for 15% to 85% of the core height
set pixel_pin_span {}
set result_pin_span {}
set signal_layers Metal1-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# scan
set scan_flop sg13g2_sdfrbp_1
set lockup_latch sg13g2_dllrq_1
set scan_chains 8

# power grid
# The TopMetal1 stripes stay narrow, since each via stack down to a rail blocks Metal2 to Metal4
# across the stripe's width.
set rail_width 0.44
set top_stripe_width 2.2
set top_stripe_pitch 90.0
set macro_stripe_width 2.0
set macro_stripe_pitch 20.0

# placement
set place_density 0.62
# 1 repairs setup in the placement stage as well as design rules; the 1.x releases and 2.0 repair
# setup from the clock tree stage on
set place_repair_setup 0
# Planned buffer trees, none in the 1.x releases. Each is {name net buffers options}: the net is a port or
# REGISTER/PIN, buffers go from the leaves up, and the options are fanout (8 unless given) and root, a
# buffer beside the driver. With through, loads and inverter, the tree is built on the first gate within
# that many cells after the net whose loads through buffers and inverters pass the bound, and the
# inverted loads hang from an inverter of that cell beside the gate.
set fanout_trees {}
set slice_registers flow/slice/registers.txt
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_sdf* sg13g2_dfrbp*}

# 1 keeps the gates that only the input registers drive at the west end with them; 0 in the releases
set west_issue_gates 0
# keep-out at the west corners of the middle macro rows, width and height
set corner_keepout {80.0 60.0}

# spare clusters added between global and detailed placement (flow/spares.tcl), as name, x and y in um
set spare_clusters {}

# clock tree
# The SRAM clock pins are tapped from their lane's memory-gate tree this far ahead of the mean
# arrival at the lane's capture and write registers (slow corner), for the macro's input hold
# and its read path. The first level below the gate gives about 0.2 ns.
set sram_clock_lead 0.2
set clock_max_skew 0.25
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# further options of the tree builder; none in the releases up to 2.0 and in 3.0
set clock_tree_options {}
# cells, smallest first, that leaf clock buffers are sized down to within clock_leaf_slew (ns, slow corner);
# none in the releases up to 2.0 and in 3.0
set clock_leaf_cells {}
set clock_leaf_slew 0.15
set sram_clock_buffer sg13g2_buf_8
# 1 gives the lower and upper macro of a lane's bank one SRAM clock buffer, midway between their clock pins
set sram_clock_pairs 0
# a buffer cell that moves a memory gate's registers later when no tap gives the lead; empty for none
set sram_register_delay {}
# 1 buffers the nets of ports under case analysis (scan_en) again after the lane gates move
set tree_case_ports 0
# 1 removes the scan enable buffers ahead of that repair, so that it builds their tree anew
set scan_tree_rebuild 0

# global route
# Crowding Metal2 slows the detailed router most, so the global router leaves it more room. Metal3
# keeps more of its tracks, because the routes from the west end into band B pass in a narrow
# corner beside the lane 2 macros and overflowed there at 0.5.
set layer_adjustments {Metal2 0.55 Metal3 0.25 Metal4 0.1 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# timing repair
# The margin covers the SRAM input hold, whose tables move most with extraction.
set hold_margin 0.1
set setup_margin 0.05
set eco_hold_margin 0.05
set eco_setup_margin 0.1
# The SRAM inputs allow 0.595 ns of slew at the slow corner, and sign-off's extraction there reads
# longer edges than the flow's own, so repairs keep this share of every slew limit in hand.
set slew_margin 15

# views
# The kit's extraction rules are nominal. The slow and fast SPEF take their capacitance 12 % up and
# down, as sign-off does.
set rc_spread 0.12

# parasitics for timing
# A list of kind (signal, clock), resistance and capacitance per um, in the Liberty units (kohm, pF),
# sets the wire values of the estimates before routing. A kind that it leaves out takes the LEF's
# Metal2 and Metal3 for signals and Metal4 and Metal5 for clocks.
set estimate_rc {}
# A list of corner and capacitance factor has each corner's scenes read the routed extraction back
# with its capacitance scaled. Empty, every corner keeps the one nominal extraction.
set extraction_scale {}

proc set_estimate_rc {} {
    set kinds {}
    foreach {kind resistance capacitance} $::estimate_rc {
        set_wire_rc -$kind -resistance $resistance -capacitance $capacitance
        lappend kinds $kind
    }
    if {"signal" ni $kinds} { set_wire_rc -signal -layers {Metal2 Metal3} }
    if {"clock" ni $kinds} { set_wire_rc -clock -layers {Metal4 Metal5} }
}

proc extract_for_timing {folder} {
    extract_parasitics -for_timing
    if {![llength $::extraction_scale]} return

    write_spef $folder/nominal.spef
    set file [open $folder/nominal.spef]
    set text [read $file]
    close $file
    if {![regexp {\*C_UNIT 1 PF} $text]} { error "extraction: $folder/nominal.spef is not in pF" }
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set scaled 0
        foreach {corner scale} $::extraction_scale {
            if {$name ne $corner && $name ne "shift_$corner"} continue
            set spef $folder/$name.spef
            set file [open $spef w]
            puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
            close $file
            read_spef -corner $name $spef
            set scaled 1
        }
        if {!$scaled} { error "extraction: scene $name has no capacitance factor" }
    }
}

# the SRAMs as a dictionary from row and column to instance, lane, bank and name suffix
proc sram_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^g_lane\[(\d)\]\.u_lane\.(?:g_\w+\.)?u_bank(\d)(_upper)?\.} $name -> lane bank suffix]} {
            error "srams: $name belongs to no lane and bank"
        }
        set half [expr {$suffix eq "" ? "lower" : "upper"}]
        set row ""
        foreach {row_lane row_half index} $::sram_rows {
            if {$row_lane == $lane && $row_half eq $half} { set row $index }
        }
        if {$row eq ""} { error "srams: $name has no row in sram_rows" }
        if {[dict exists $places [list $row $bank]]} { error "srams: two SRAMs for row $row bank $bank" }
        dict set places [list $row $bank] [list $inst $lane $bank $suffix]
    }
    if {[dict size $places] != 8} { error "srams: found [dict size $places] SRAMs, not eight" }
    return [lsort -stride 2 -index 0 $places]
}

proc read_libraries {} {
    foreach lef [list $::tech_lef $::cell_lef $::sram_lef] { read_lef $lef }
    read_liberty $::cell_lib
    read_liberty $::sram_lib
}

proc read_corner_libraries {} {
    define_corners {*}$::corners
    foreach lef [list $::tech_lef $::cell_lef $::sram_lef] { read_lef $lef }
    foreach corner $::corners {
        foreach lib $::corner_libs($corner) { read_liberty -corner $corner $lib }
    }
}

# Both modes are timed from the clock tree on: shift mode times the register clock against the
# core clock, since the tester drives both from one source.
proc read_constraints {} {
    set_mode func
    read_sdc $::sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    set_mode shift
    if {![llength [get_scenes -modes shift]]} {
        foreach corner $::corners { define_scene shift_$corner -mode shift -liberty $::corner_libs($corner) }
    }
    read_sdc $::shift_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    set_mode func
}

proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/pxc.odb
    write_def $::build/$stage/pxc.def
}

# A speed grade keeps its own build folder and settings, which are read last and override the above. A
# release built on a grade names the grade's file first and its own after it.
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach settings_file $::env(FLOW_SETTINGS) {
        source $settings_file
    }
}
