# clk_core of the 133 MHz grade, read by the functional constraints
set core_period 7.5

set slice_registers grade133/slice/registers.txt

# parasitics for timing, from the correlation of the 1.3 layout with its sign-off extraction
set estimate_rc {signal 0.0018 0.000176}
set extraction_scale [list slow [expr {1.0 + $rc_spread}] fast [expr {1.0 - $rc_spread}]]
