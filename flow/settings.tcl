# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set site CoreSite

# design
set top pxc
set netlist build/synth/pxc.v
set sdc constraints/pxc_func.sdc
set threads [expr {min(8, [info exists ::env(THREADS)] ? $::env(THREADS) : 8)}]

# floorplan
set utilization 0.54
set aspect 1.6
set core_margin {10.08 11.34}
set pin_halo 40.0
set side_halo 10.0
# Routes between the two lane bands cross the middle macro rows only at the seam between the banks
# (chiefly the calibration read data of lanes 2 and 3), so the seam is kept wider than two halos
# and free of cells.
set seam_width 60.0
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

proc read_libraries {} {
    foreach lef [list $::tech_lef $::cell_lef $::sram_lef] { read_lef $lef }
    read_liberty $::cell_lib
    read_liberty $::sram_lib
}

proc save_stage {stage} {
    file mkdir build/$stage
    write_db build/$stage/pxc.odb
    write_def build/$stage/pxc.def
}
