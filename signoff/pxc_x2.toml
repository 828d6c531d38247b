# Derivative pxc_x2: the function of release 1.3 with two lanes, on its own outline at 120 MHz
include = ["signoff/pxc_x2.limits.toml", "signoff/pxc.block.toml", "$power"]
design = "build/x2/design.json"
patience = 3

[files]
synth = "build/x2/synth/pxc.v"
def = "build/x2/final/pxc.def"
gds = "build/x2/final/pxc.gds"

# The bench's hold cases must fail when lane 1 tracks through the hold.
[[fault]]
patch = "x2/faults/hold_dropped_lane.patch"
fails = "bench"

[vars]
power = "signoff/pxc_x2.power.toml"
