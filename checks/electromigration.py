#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

BIN = 20.0
SLACK = 0.002
VIA_REACH = 5.0

parser = argparse.ArgumentParser(description="DC current density of the supply grid against the technology LEF")
parser.add_argument("tech_lef")
parser.add_argument("def_file")
parser.add_argument("currents", nargs="+", help="current files of the grid solver, one a supply net")
parser.add_argument("--macro-lef", action="append", default=[], help="macro whose supply pins are judged with the grid")
parser.add_argument("--cell-lef", action="append", default=[], help="cell library whose own supply pins are not judged")
parser.add_argument("--limit", type=float, default=1.0, help="largest ratio of density to the LEF's limit")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"electromigration: FAIL {message}")


for path in [arguments.tech_lef, arguments.def_file, *arguments.currents, *arguments.macro_lef, *arguments.cell_lef]:
    if not os.path.isfile(path):
        fail(f"no file {path}")


class Shapes:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, value=None):
        left, bottom, right, top = box
        for i in range(int(left // BIN), int(right // BIN) + 1):
            for j in range(int(bottom // BIN), int(top // BIN) + 1):
                self.bins[(layer, i, j)].append((box, value))

    def holding(self, layer, x, y, exact=True):
        return [(box, value) for box, value in self.bins.get((layer, int(x // BIN), int(y // BIN)), [])
                if not exact or box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK]


# layers and limits of the technology
text = open(arguments.tech_lef).read()
layers = []
kinds = {}
limits = {}
for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
    kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
    if not kind or kind.group(1) not in ("ROUTING", "CUT"):
        continue
    layers.append(name)
    kinds[name] = kind.group(1)
    density = re.search(r"^\s*DCCURRENTDENSITY AVERAGE ([\d.]+) ;", body, re.M)
    if density:
        limits[name] = float(density.group(1))
if not limits:
    fail(f"no DCCURRENTDENSITY in {arguments.tech_lef}")


def cut_between(lower, upper):
    if lower not in layers or upper not in layers:
        return None
    low, high = sorted((layers.index(lower), layers.index(upper)))
    if high - low != 2 or kinds[layers[low + 1]] != "CUT":
        return None
    return layers[low + 1]


# the layout
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail(f"no {name} in {arguments.def_file}")
    return found.group(1)


# generated vias: cut layer, cut count and the extent of their metal
via_rules = {}
for name, body in re.findall(r"^\s*- (\S+)(.*?);", section("VIAS"), re.S | re.M):
    try:
        cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", body).group(1)
        cut_width, cut_height = (int(v) / units for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups())
        space_x, space_y = (int(v) / units for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups())
        enclosure = [int(v) / units for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
        rows, columns = (int(v) for v in re.search(r"\+ ROWCOL (\d+) (\d+)", body).groups())
    except AttributeError:
        fail(f"via {name} is not a generated via array")
    if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", body):
        fail(f"via {name} has an origin, offset or pattern")
    half_width = (columns * cut_width + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
    half_height = (rows * cut_height + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
    via_rules[name] = (cut, rows * columns, half_width, half_height)

# supply wires and vias
wires = Shapes()
vias = Shapes()
wire = re.compile(r"(?:ROUTED|FIXED|COVER|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)?((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)(?: ([A-Za-z_]\S*))?")
point = re.compile(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)")
wire_count = 0
for body in re.findall(r"^\s*- \S+.*?;", section("SPECIALNETS"), re.S | re.M):
    if re.search(r"\+ (RECT|POLYGON|VIA) ", body):
        fail("special wiring with rectangles, polygons or free vias is not read")
    statements = wire.findall(body)
    if len(statements) != len(re.findall(r"\+ (?:ROUTED|FIXED|COVER) |\bNEW ", body)):
        fail(f"special wiring that is not read: {body[:80]}")
    for layer, width, path, via in statements:
        points = []
        for x, y in point.findall(path):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        half = int(width) / units / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            wires.add(layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            wire_count += 1
        if via:
            if via not in via_rules:
                fail(f"via {via} is not defined in {arguments.def_file}")
            cut, cuts, half_width, half_height = via_rules[via]
            x, y = points[-1]
            vias.add(cut, (x - half_width, y - half_height, x + half_width, y + half_height), cuts)
if not wire_count:
    fail(f"no supply wires in {arguments.def_file}")


# supply pins of macros and cells, moved to each placed instance
def supply_pins(path):
    found = {}
    for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        shapes = []
        for pin_body in re.findall(r"^\s*PIN \S+(.*?)^\s*END \S+", body, re.S | re.M):
            if re.search(r"USE (POWER|GROUND)", pin_body):
                for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin_body, re.S):
                    for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                        shapes.append((layer, *map(float, rect)))
        found[macro] = (float(size.group(1)), float(size.group(2)), shapes)
    return found


macro_pins = {name: pins for lef in arguments.macro_lef for name, pins in supply_pins(lef).items()}
cell_pins = {name: pins for lef in arguments.cell_lef for name, pins in supply_pins(lef).items()}
cell_metal = Shapes()
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
for name, master, x, y, orient in placed.findall(section("COMPONENTS")):
    if master not in macro_pins and master not in cell_pins:
        continue
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"{name} has orientation {orient}")
    width, height, shapes = macro_pins.get(master) or cell_pins[master]
    target = wires if master in macro_pins else cell_metal
    x, y = int(x) / units, int(y) / units
    for layer, left, bottom, right, top in shapes:
        if orient in ("S", "FN"):
            left, right = width - right, width - left
        if orient in ("S", "FS"):
            bottom, top = height - top, height - bottom
        target.add(layer, (x + left, y + bottom, x + right, y + top))


def wire_width(layer, x0, y0, x1, y1):
    if x0 != x1 and y0 != y1:
        return None
    ends = {box for box, _ in wires.holding(layer, x1, y1)}
    widths = [box[3] - box[1] if y0 == y1 else box[2] - box[0] for box, _ in wires.holding(layer, x0, y0) if box in ends]
    # The narrowest shape that holds the whole segment is taken, so that an overlap never hides a
    # narrow wire.
    return min(widths, default=None)


def via_cuts(cut, x0, y0, x1, y1):
    # The solver joins a via to the nearest node of each layer, which may lie beside the via, so the
    # via nearest to both ends is taken.
    def distance(box, x, y):
        return ((max(box[0] - x, 0, x - box[2])) ** 2 + (max(box[1] - y, 0, y - box[3])) ** 2) ** 0.5

    nearby = {}
    for x, y in ((x0, y0), (x1, y1)):
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for box, cuts in vias.holding(cut, x + i * BIN, y + j * BIN, exact=False):
                    nearby[box] = cuts
    scored = sorted((distance(box, x0, y0) + distance(box, x1, y1), cuts) for box, cuts in nearby.items())
    if not scored or scored[0][0] > VIA_REACH:
        return None
    return scored[0][1]


# each segment's density over its limit
worst = {}
rows = unmatched = in_cells = 0
largest_in_cells = 0.0
for path in arguments.currents:
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[0] != "Node0 Layer" or header[6] != "Current":
            fail(f"{path} does not start with the solver's header")
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1 = (round(float(v), 4) for v in (x0, y0, x1, y1))
                milliamps = abs(float(current)) * 1e3
            except ValueError:
                fail(f"{path} line {number} does not parse: {','.join(row)}")
            rows += 1
            if layer0 == layer1:
                layer = layer0
                width = wire_width(layer, x0, y0, x1, y1)
                if width is None and cell_metal.holding(layer, x0, y0) and cell_metal.holding(layer, x1, y1):
                    in_cells += 1
                    largest_in_cells = max(largest_in_cells, milliamps)
                    continue
                if width is None:
                    unmatched += 1
                    if unmatched <= 10:
                        print(f"electromigration: no {layer} wire holds line {number} of {path}")
                    continue
                density = milliamps / width
                unit = "mA/um"
            else:
                layer = cut_between(layer0, layer1)
                cuts = via_cuts(layer, x0, y0, x1, y1) if layer else None
                if cuts is None:
                    unmatched += 1
                    if unmatched <= 10:
                        print(f"electromigration: no via between {layer0} and {layer1} holds line {number} of {path}")
                    continue
                # The kit's cut limits are currents per cut, so a via's current is shared by its cuts.
                density = milliamps / cuts
                unit = "mA/cut"
            if layer not in limits:
                fail(f"{layer} has no DCCURRENTDENSITY in {arguments.tech_lef}")
            ratio = density / limits[layer]
            if ratio > worst.get(layer, (-1,))[0]:
                worst[layer] = (ratio, density, unit, x0, y0, path)

# report
if not rows:
    fail("no segments in the current files")
for layer in layers:
    if layer in worst:
        ratio, density, unit, x, y, path = worst[layer]
        print(f"electromigration: {layer:10} {ratio:6.3f} of its limit ({density:.4f} of {limits[layer]:g} {unit} "
              f"at {x:.2f} {y:.2f}, {path.split('/')[-1]})")
print(f"electromigration: {in_cells} segments inside the cells' own supply pins are not judged, "
      f"the largest carries {largest_in_cells:.4f} mA")
overall = max(worst.values(), default=(0.0,))[0]
print(f"electromigration: {rows} segments, {unmatched} unmatched, worst ratio {overall:.3f}")
if unmatched:
    fail(f"{unmatched} segments lie on no supply wire, via or macro pin")
if overall > arguments.limit:
    fail(f"worst ratio {overall:.3f} is over {arguments.limit}")
print("electromigration: pass")
