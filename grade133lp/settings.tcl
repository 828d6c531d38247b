# Read after the 133 MHz grade's settings (grade133/settings.tcl).
