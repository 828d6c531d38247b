#!/usr/bin/env python3
import re
import sys

import klayout.db as db

if len(sys.argv) != 6:
    sys.exit("usage: move_shape.py IN.gds OUT.gds LAYER_PROPERTIES LAYER_NAME SHIFT_UM")
source, target, properties, layer_name, shift = sys.argv[1:]

# the layer's number from the kit's layer properties
number = None
for block in re.findall(r"<properties>(.*?)</properties>", open(properties).read(), re.S):
    name = re.search(r"<name>(.*?)</name>", block)
    found = re.search(r"<source>(\d+)/(\d+)", block)
    if name and found and name.group(1) == layer_name:
        number = (int(found.group(1)), int(found.group(2)))
        break
if number is None:
    sys.exit(f"move shape: no layer {layer_name} in {properties}")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
layer = layout.find_layer(*number)
if layer is None:
    sys.exit(f"move shape: {source} has nothing on {layer_name}")

# One placed cell with shapes on the layer is flattened into the top cell, and one of those shapes
# moves, so that exactly one shape of the whole layout is in another place.
for inst in top.each_inst():
    if not layout.cell(inst.cell_index).shapes(layer).is_empty():
        cell_name = layout.cell(inst.cell_index).name
        inst.flatten()
        break
else:
    sys.exit(f"move shape: no placed cell draws on {layer_name}")
shape = next(iter(top.shapes(layer).each()))
before = shape.bbox()
shape.transform(db.Trans(db.Vector(int(round(float(shift) / layout.dbu)), 0)))
print(f"move shape: {layer_name} ({number[0]}/{number[1]}) shape of {cell_name} moved from {before} to {shape.bbox()}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
