# Release 1.4: the function of release 1.3 with change 4, laid out anew in 1.3's outline and pin places
include = ["signoff/pxc.limits.toml", "signoff/pxc.block.toml", "$power"]
design = "build/change4/design.json"
patience = 3

[files]
synth = "build/change4/synth/pxc.v"
def = "build/change4/final/pxc.def"
gds = "build/change4/final/pxc.gds"

# The bench's hold cases must fail when one lane tracks through the hold.
[[fault]]
patch = "eco/change4/faults/hold_dropped_lane.patch"
fails = "bench"

# the chip's feed for the IR-drop check, on 1.3's stripes
[vars]
power = "signoff/pxc.power.toml"
