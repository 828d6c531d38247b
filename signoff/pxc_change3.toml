# Release 1.3: change 3 (PEDESTAL_HOLD) made in metal alone from the spare cells of the routed layout of
# release 1.2, against the same locked limits
include = ["signoff/pxc.limits.toml", "signoff/pxc.block.toml", "$power"]
design = "build/change3/design.json"
patience = 3

[files]
synth = "build/change3/synth/pxc.v"
def = "build/change3/final/pxc.def"
gds = "build/change3/final/pxc.gds"

# Every cell of 1.2 stays where it is, fill and tie cells included, and only Metal1 to Metal5 and their
# vias may change. The spare flop that becomes the register is the one new sink of the clock tree.
[frozen]
start = "build/change2/final/pxc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_control_flop_0"]
reason = "the PEDESTAL_HOLD register is the control cluster's spare flop, which joins a clk_core leaf as one more sink"

# From the plan (make change3-plan): no cell added, removed, resized or moved. 33 nets are planned, the
# 16 new ones and 17 existing ones whose pins change (6 that gain a pin, the 4 tracking terms, the read
# term, the chain neighbour's Q and 5 tie nets cut at used pins). Change 2 moved 17 neighbours for its
# 80 planned nets, so the allowance for neighbours is 33 x 17 / 80 = 7.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# The bench's hold cases must fail when one lane tracks through the hold.
[[fault]]
patch = "eco/change3/faults/hold_dropped_lane.patch"
fails = "bench"

[vars]
power = "signoff/pxc.power.toml"
