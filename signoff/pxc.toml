include = ["signoff/pxc.limits.toml", "signoff/pxc.block.toml", "$power"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/pxc.v"
def = "build/final/pxc.def"
gds = "build/final/pxc.gds"

# the chip's feed for the IR-drop check; another feed can be judged with -D power=FILE
[vars]
power = "signoff/pxc.power.toml"
