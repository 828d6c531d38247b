# Release 1.2: change 2 (clusters of spare cells for later fixes in metal alone) made on the routed
# layout of release 1.1, against the same locked limits. The function is that of 1.1, so the design
# file and the synthesis are those of change 1.
include = ["signoff/pxc.limits.toml", "signoff/pxc.block.toml", "$power"]
design = "build/change1/design.json"
patience = 3

[files]
synth = "build/change1/synth/pxc.v"
def = "build/change2/final/pxc.def"
gds = "build/change2/final/pxc.gds"

# The spares go into free sites beside the cells of release 1.1, so the pins, outline, clock tree and
# every placed cell of 1.1 must stay as they are.
[frozen]
start = "build/change1/final/pxc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*_flop_*"]
reason = "the check counts each spare flop as a register added to the clock tree, though its clock pin is tied low and joins no clock net"

# From the plan (make change2-plan): 20 clusters of 14 spares and 4 tie cells (the check counts no fill
# cells), and one tie net for each of the 80 blocks. The allowance of 20 nets for neighbours that the
# router moves is a quarter of the blocks: change 1, also placed on sites clear of other nets' Metal1
# and Via1, moved one neighbour for its four gates.
[[goal]]
figure = "cells_added"
max = 360

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[vars]
power = "signoff/pxc.power.toml"
