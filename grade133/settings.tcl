# clk_core of the 133 MHz grade, read by the functional constraints
set core_period 7.5

set slice_registers grade133/slice/registers.txt
