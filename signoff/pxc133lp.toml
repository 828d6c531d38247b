# Release 2.2: the function and pins of release 2.0 with change 4 at 133 MHz, with clock gates in the line
# buffers and the register file and a clock tree built for them
include = ["signoff/pxc133lp.limits.toml", "signoff/pxc133.block.toml", "$power"]
design = "build/change4/grade.json"
patience = 3

[files]
synth = "build/grade133lp/synth/pxc.v"
def = "build/grade133lp/final/pxc.def"
gds = "build/grade133lp/final/pxc.gds"

# The bench's hold cases must fail when one lane tracks through the hold.
[[fault]]
patch = "eco/change4/faults/grade_hold_dropped_lane.patch"
fails = "bench"

[vars]
power = "signoff/pxc.power.toml"
