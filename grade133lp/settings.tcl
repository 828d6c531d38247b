# Read after the 133 MHz grade's settings (grade133/settings.tcl).

# global route
# Routes between the bands at the west end pass the south-west corners of the row 1 macros, where the macro
# leaves few Metal2 tracks. There one gcell edge needed 20 tracks at 0.55 (19 given) and, at 0.5, 21 (20 given),
# after repair. At 0.45 such an edge gives 22.
set layer_adjustments {Metal2 0.45 Metal3 0.15 Metal4 0.1 Metal5 0.1}

# clock tree
# Built with the stock slew aim, the gated tree read a worst slew of 0.098 ns at the typical corner at the tree
# stage and its 381 buf_4 and 207 buf_8 drove 0.028 and 0.039 pF on average, far below the 150 ps bar. Aiming
# at 0.16 ns at the slow corner (about 0.11 ns at typical) lets smaller cells drive the same clusters.
set clock_tree_options {-max_slew 0.16}
