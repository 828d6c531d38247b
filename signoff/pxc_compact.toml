# Release 4.1: the function of release 1.3 with change 4 at 120 MHz, laid out in an outline of 65% utilization
include = ["signoff/pxc_compact.limits.toml", "signoff/pxc.block.toml", "$power"]
design = "build/compact/design.json"
patience = 3

[files]
synth = "build/compact/synth/pxc.v"
def = "build/compact/final/pxc.def"
gds = "build/compact/final/pxc.gds"

# The bench's hold cases must fail when one lane tracks through the hold.
[[fault]]
patch = "eco/change4/faults/grade_hold_dropped_lane.patch"
fails = "bench"

# the chip's feed for the IR-drop check on the release's own stripes
[vars]
power = "signoff/pxc_compact.power.toml"
