# Read after the settings of the 133 MHz grade (grade133/settings.tcl), whose outline, pins, trees and spare
# plan release 1.4 keeps.

# clk_core of the 120 MHz part, read by the functional constraints
set core_period 8.333
