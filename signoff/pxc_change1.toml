# Release 1.1: change 1 (a dark pixel needs a valid previous frame) made on the routed layout of
# release 1.0, against the same locked limits
include = ["signoff/pxc.limits.toml", "signoff/pxc.block.toml", "$power"]
design = "build/change1/design.json"
patience = 3

[files]
synth = "build/change1/synth/pxc.v"
def = "build/change1/final/pxc.def"
gds = "build/change1/final/pxc.gds"

# The change adds one gate a lane on the data side of an existing register, so the pins, outline,
# clock tree and every placed cell of release 1.0 must stay as they are.
[frozen]
start = "build/final/pxc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# From the plan: one gate a lane (the check counts no fill cells), and three nets a lane (the new net
# to the register, the inverter's output and the inverted PREV_VALID), with one neighbour that the
# router moved beside the new route at the lane 0 driver of the inverted PREV_VALID in attempt 2.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13

# The bench's new case must fail on the pixel rule of release 1.0.
[[fault]]
patch = "eco/change1/faults/track_without_previous.patch"
fails = "bench"

[vars]
power = "signoff/pxc.power.toml"
