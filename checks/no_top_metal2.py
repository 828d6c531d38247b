#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="count the shapes on TopMetal2 in a GDS")
parser.add_argument("gds")
parser.add_argument("layer_properties", help="the kit's KLayout layer properties (.lyp)")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"top metal 2: FAIL {message}")


# layer number from the kit's own layer table
text = open(arguments.layer_properties).read()
numbers = {int(layer) for layer in re.findall(r"<name>TopMetal2\.\w+</name>\s*<source>(\d+)/\d+", text)}
if len(numbers) != 1:
    fail(f"TopMetal2 has layer numbers {sorted(numbers)} in {arguments.layer_properties}")
number = numbers.pop()

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
tops = layout.top_cells()
if not tops or not any(not cell.is_empty() for cell in tops):
    fail(f"{arguments.gds} holds no layout")

# Every datatype of the layer counts (drawing, pin, label, fill and the rest), and each shape is
# counted once for every placement of its cell.
shapes = 0
for info in layout.layer_infos():
    if info.layer != number:
        continue
    index = layout.layer(info)
    found = 0
    for top in tops:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            found += 1
            iterator.next()
    if found:
        print(f"top metal 2: {found} shapes on {info.layer}/{info.datatype}")
    shapes += found

print(f"top metal 2: {shapes} shapes on layer {number} under {', '.join(cell.name for cell in tops)}")
if shapes:
    fail(f"{shapes} shapes on TopMetal2")
print("top metal 2: pass, so TM2.bR has no lines to measure")
