# Release 2.0: the function of release 1.3, laid out anew with clk_core at 7.5 ns
include = ["signoff/pxc133.limits.toml", "signoff/pxc133.block.toml", "$power"]
design = "build/grade133/design.json"
patience = 3

[files]
synth = "build/grade133/synth/pxc.v"
def = "build/grade133/final/pxc.def"
gds = "build/grade133/final/pxc.gds"

# The bench's hold cases must fail when one lane tracks through the hold.
[[fault]]
patch = "grade133/faults/hold_dropped_lane.patch"
fails = "bench"

[vars]
power = "signoff/pxc.power.toml"
