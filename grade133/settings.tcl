# clk_core of the 133 MHz grade, read by the functional constraints
set core_period 7.5

set slice_registers grade133/slice/registers.txt

# parasitics for timing, from the correlation of the 1.3 layout with its sign-off extraction
set estimate_rc {signal 0.0018 0.000176}
set extraction_scale [list slow [expr {1.0 + $rc_spread}] fast [expr {1.0 - $rc_spread}]]

# SRAM clock
# At 7.5 ns the SRAM read to capture paths bind (+0.25 ns at sign-off with the 1.x lead), while the macro
# inputs keep over 1.4 ns of setup. The first net below each memory gate reaches the SRAM pins only 0.13 ns
# ahead of the registers, so those registers move one buffer later to give the pins a wider lead.
set sram_clock_lead 0.3
set sram_register_delay sg13g2_buf_4

# planned buffer trees
# The core reset is named by a register's reset pin, since its net has no name of its own. Its tree
# rises from the leaves with stronger buffers at each level, and the synchronizer's mux drives a
# root buffer beside it.
# pix_valid gets no tree, because its net has two loads side by side and its slack is lost in the
# enable logic after them.
set fanout_trees {
    {core_reset u_input.pix_ready/RESET_B {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {root sg13g2_buf_16}}
}
