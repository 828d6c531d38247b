# Settings of the two-lane derivative pxc_x2, read after those of the flow. The top module comes from the
# derivative's design file; the build's own files keep the names pxc.v, pxc.def and pxc.gds.

# floorplan
# Until the derivative's RTL freeze the outline is a trial: the plan's 0.35 mm2 of cells after scan and
# repair with the eight macros at 54%, 1.6 : 1, a core near 2,140 x 1,340 um.
set frozen_core {}
set trial_cell_area 350000
# Each lane has two macro rows and one band: lane 0 rows 0 and 1 around band A, lane 1 rows 2 and 3 around
# band B, the lower macros (pixel rows 0 to 31) to the south and the upper ones to the north.
set sram_rows {0 lower 0 0 upper 1 1 lower 2 1 upper 3}
set slice_registers x2/slice/registers.txt

# placement
set place_repair_setup 1

# clock tree
# The SRAM clock pins lead their capture and write registers as in release 2.0: a tap 0.3 ns ahead, and
# where the first net below a memory gate gives less, its registers one buf_16 later.
set sram_clock_lead 0.3
set sram_register_delay sg13g2_buf_16
set tree_case_ports 1

# global route
# The end column is narrower than in pxc, and with 2.0's values the routes after repair overflowed by one
# track on eight gcell edges where lane 1's inputs enter band B from the west column (x 245 to 360 um,
# y 870 to 1080 um).
set layer_adjustments {Metal2 0.5 Metal3 0.1 Metal4 0.05 Metal5 0.05}

# parasitics for timing, as release 2.0 correlated them with sign-off
set estimate_rc {signal 0.0018 0.000176}
set extraction_scale [list slow [expr {1.0 + $rc_spread}] fast [expr {1.0 - $rc_spread}]]
