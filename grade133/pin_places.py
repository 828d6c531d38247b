"""Writes the signal pins of a routed layout as a list for the grade's floorplan: name, layer, centre and
size in um, and whether the pin is fixed.

usage: pin_places.py LAYOUT.def OUTPUT.txt [MAKE_TARGET]
"""
import re
import sys

START = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+\S+\s+(?:\+\s+SPECIAL\s+)?\+\s+DIRECTION\s+\S+\s+\+\s+USE\s+(\S+)")
SHAPE = re.compile(r"^\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"^\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*;")

def_path, output = sys.argv[1:3]
target = sys.argv[3] if len(sys.argv) > 3 else "grade133-pin-places"
units = None
pins = []
current = None
section = False
for line in open(def_path):
    text = line.strip()
    if text.startswith("UNITS DISTANCE MICRONS"):
        units = float(text.split()[3])
    elif text.startswith("PINS "):
        section = True
    elif text.startswith("END PINS"):
        section = False
    elif section and text.startswith("- "):
        match = START.match(text)
        if not match:
            sys.exit(f"pin places: pin not read: {text}")
        current = None if match.group(2) in ("POWER", "GROUND") else {"name": match.group(1)}
    elif section and current is not None and text.startswith("+ LAYER"):
        match = SHAPE.match(text)
        if not match or "layer" in current:
            sys.exit(f"pin places: {current['name']} has a shape that is not one rectangle: {text}")
        layer, x0, y0, x1, y1 = match.group(1), *(int(value) for value in match.groups()[1:])
        current.update(layer=layer, offset=((x0 + x1) / 2, (y0 + y1) / 2), size=(x1 - x0, y1 - y0))
    elif section and current is not None and re.match(r"^\+\s+(PLACED|FIXED)", text):
        match = PLACE.match(text)
        if not match or "layer" not in current:
            sys.exit(f"pin places: {current['name']} is not placed as expected: {text}")
        x = int(match.group(2)) + current["offset"][0]
        y = int(match.group(3)) + current["offset"][1]
        pins.append((current["name"], current["layer"], x, y, *current["size"], match.group(1).lower()))
        current = None

if units is None or not pins:
    sys.exit(f"pin places: no units or no signal pins in {def_path}")
with open(output, "w") as file:
    file.write(f"# signal pins of {def_path}, written by grade133/pin_places.py (make {target})\n")
    file.write("# name layer x y width height status, in um\n")
    for name, layer, x, y, width, height, status in sorted(pins):
        file.write(f"{name} {layer} {x / units:.3f} {y / units:.3f} {width / units:.3f} {height / units:.3f} {status}\n")
print(f"pin places: {len(pins)} signal pins written to {output}")
