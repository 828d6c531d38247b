#!/usr/bin/env python3
"""Lists the layers on which two GDS files of the block differ, and fails if any of them is not one that
a fix in metal may change: Metal1 to Metal5 and Via1 to Via4, drawn, pin and label purposes, as the kit's
layer map of the flow numbers them.

usage: masks.py BEFORE.gds AFTER.gds LAYER_MAP [--names LAYER_PROPERTIES] [--out FILE]

The comparison is exact and flat, but it is worked out in the hierarchy: a cell is known by a digest of
its own shapes and of the placements and digests of the cells below it, layer by layer, so that a layer
whose top cells have equal digests is equal. Otherwise the shapes and placements that the two top cells
do not share are flattened and XORed, and whatever the shared part covers is taken off the result. Texts
are compared as strings at their places.
"""
import argparse
import hashlib
import re
import sys
import time
from collections import Counter

import klayout.db as db

METAL_LAYERS = [f"Metal{number}" for number in range(1, 6)] + [f"Via{number}" for number in range(1, 5)]
METAL_PURPOSES = ("drawing", "pin", "label")


# purposes by the flow's layer map: LEF/DEF object types, or NAME for labels
def read_layer_map(path):
    kinds = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            sys.exit(f"masks: FAIL {path}: line not read: {line.strip()}")
        name, types = fields[0], set(fields[1].split(","))
        if name == "NAME":
            name, types = fields[1].split("/")[0], {"NAME"}
        kinds.setdefault((int(fields[2]), int(fields[3])), (name, set()))[1].update(types)
    purposes = {}
    for key, (name, types) in kinds.items():
        for purpose, marks in (("label", {"NAME"}), ("drawing", {"NET", "VIA"}), ("pin", {"PIN"}), ("fill", {"FILL"})):
            if types & marks:
                break
        else:
            purpose = sorted(types)[0].lower()
        purposes[key] = f"{name} {purpose}"
    return purposes


# names of the other layers, from the kit's layer properties
def read_layer_names(path):
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1).replace(".", " "))
    return names


def shape_text(shape):
    if shape.is_text():
        return f"T {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"P {shape.polygon}"
    return f"S {shape}"


def placement(inst):
    text = f"{inst.cplx_trans}"
    if inst.is_regular_array():
        text += f" array {inst.a} {inst.b} {inst.na} {inst.nb}"
    return text


# each cell's placements, once for all layers
def placements_of(layout):
    return {index: [(inst.cell_index, placement(inst), inst) for inst in layout.cell(index).each_inst()]
            for index in layout.each_cell_bottom_up()}


# a digest of each cell on one layer, None where the cell holds nothing there
def digests(layout, layer, placements):
    found = {}
    for index in layout.each_cell_bottom_up():
        items = []
        if layer is not None:
            items = [shape_text(shape) for shape in layout.cell(index).shapes(layer).each()]
        for child, where, inst in placements[index]:
            if found[child]:
                items.append(f"I {found[child]} {where}")
        found[index] = hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest() if items else None
    return found


def flat(layout, inst, layer):
    iterator = db.RecursiveShapeIterator(layout, layout.cell(inst.cell_index), layer)
    polygons, texts = db.Region(iterator), db.Texts(iterator)
    region, labels = db.Region(), db.Texts()
    for trans in inst.cell_inst.each_cplx_trans():
        region += polygons.transformed(trans)
        labels += texts.transformed(trans)
    return region, labels


# the top cell's own shapes and its placements on one layer, each keyed by what it draws
def parts(layout, layer, found, placements):
    top = layout.top_cell()
    shapes = {}
    if layer is not None:
        for shape in top.shapes(layer).each():
            shapes.setdefault(shape_text(shape), []).append(shape)
    keyed = {}
    for child, where, inst in placements[top.cell_index()]:
        if found[child]:
            keyed.setdefault(f"{found[child]} {where}", []).append(inst)
    return shapes, keyed


def unshared(layout, layer, mine, theirs, shapes, placements):
    region, labels = db.Region(), db.Texts()
    for key, count in (Counter({k: len(v) for k, v in shapes.items()})
                       - Counter({k: len(v) for k, v in theirs[0].items()})).items():
        for shape in shapes[key][:count]:
            if shape.is_text():
                labels.insert(shape.text)
            else:
                region.insert(shape.polygon)
    for key, count in (Counter({k: len(v) for k, v in placements.items()})
                       - Counter({k: len(v) for k, v in theirs[1].items()})).items():
        for inst in placements[key][:count]:
            polygons, texts = flat(layout, inst, layer)
            region += polygons
            labels += texts
    return region, labels


def compare(layout_a, layout_b, placements_a, placements_b, key):
    layer_a = layout_a.find_layer(*key)
    layer_b = layout_b.find_layer(*key)
    found_a, found_b = digests(layout_a, layer_a, placements_a), digests(layout_b, layer_b, placements_b)
    if found_a[layout_a.top_cell().cell_index()] == found_b[layout_b.top_cell().cell_index()]:
        return 0, 0.0, 0
    parts_a = parts(layout_a, layer_a, found_a, placements_a)
    parts_b = parts(layout_b, layer_b, found_b, placements_b)
    region_a, labels_a = unshared(layout_a, layer_a, parts_a, parts_b, *parts_a)
    region_b, labels_b = unshared(layout_b, layer_b, parts_b, parts_a, *parts_b)
    texts = Counter(str(text) for text in labels_a.each())
    texts.subtract(str(text) for text in labels_b.each())
    text_changes = sum(abs(count) for count in texts.values())

    difference = region_a ^ region_b
    if not difference.is_empty():
        # the shared part of A covers what it covers in B as well
        shared = db.Region()
        top = layout_a.top_cell()
        if layer_a is not None:
            for shape in top.shapes(layer_a).each():
                if shape_text(shape) in parts_b[0] and not shape.is_text():
                    shared.insert(shape.polygon)
            seen = set()
            for polygon in difference.each():
                for inst in top.each_overlapping_inst(polygon.bbox()):
                    child = found_a.get(inst.cell_index)
                    key_text = f"{child} {placement(inst)}"
                    if child and key_text in parts_b[1] and key_text not in seen:
                        seen.add(key_text)
                        shared += flat(layout_a, inst, layer_a)[0]
        difference -= shared
    return difference.count(), difference.area() * layout_a.dbu ** 2, text_changes


def flat_count(layout, key):
    layer = layout.find_layer(*key)
    if layer is None:
        return 0
    return db.Region(layout.top_cell().begin_shapes_rec(layer)).count()


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("layer_map")
    parser.add_argument("--names")
    parser.add_argument("--out")
    args = parser.parse_args()
    start = time.time()

    purposes = read_layer_map(args.layer_map)
    names = read_layer_names(args.names) if args.names else {}
    allowed = {key for key, text in purposes.items()
               if text.split()[0] in METAL_LAYERS and text.split()[1] in METAL_PURPOSES}
    missing = [f"{layer} {purpose}" for layer in METAL_LAYERS for purpose in ("drawing",)
               if f"{layer} {purpose}" not in purposes.values()]
    if missing:
        sys.exit(f"masks: FAIL {args.layer_map} numbers no {', '.join(missing)}")

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"masks: FAIL cannot read {path}: {error}")
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            sys.exit(f"masks: FAIL {path} has {len(tops)} top cells")
        layouts.append(layout)
    layout_a, layout_b = layouts
    if layout_a.dbu != layout_b.dbu or layout_a.top_cell().name != layout_b.top_cell().name:
        sys.exit("masks: FAIL the two files differ in database unit or top cell")
    keys = sorted({(info.layer, info.datatype) for layout in layouts
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    print(f"masks: {args.before} against {args.after}, top cell {layout_a.top_cell().name}, {len(keys)} layers")

    rows = []
    refused = []
    placements_a, placements_b = placements_of(layout_a), placements_of(layout_b)
    for key in keys:
        polygons, area, texts = compare(layout_a, layout_b, placements_a, placements_b, key)
        if not polygons and not texts:
            continue
        name = purposes.get(key) or names.get(key) or "unnamed"
        rows.append((f"{key[0]}/{key[1]}", name, polygons, area, texts, flat_count(layout_a, key), flat_count(layout_b, key)))
        verdict = "differs" if key in allowed else "FAIL differs"
        print(f"masks: {key[0]}/{key[1]} {name} {verdict}: {polygons} polygons over {area:.3f} um2, {texts} texts "
              f"({rows[-1][5]} and {rows[-1][6]} shapes)")
        if key not in allowed:
            refused.append(f"{key[0]}/{key[1]} {name}")

    if args.out:
        with open(args.out, "w") as out:
            out.write(f"Layers that differ between {args.before} and {args.after}\n\n")
            out.write("Layer   Name                 Polygons  Area (um2)   Texts  Shapes before  Shapes after\n")
            for layer, name, polygons, area, texts, before, after in rows:
                out.write(f"{layer:7} {name:20} {polygons:8d}  {area:10.3f}  {texts:6d}  {before:13d}  {after:12d}\n")
            if not rows:
                out.write("None.\n")
    print(f"masks: {len(rows)} of {len(keys)} layers differ, {len(refused)} of them outside Metal1 to Metal5 and "
          f"Via1 to Via4, in {time.time() - start:.0f} s")
    if refused:
        print(f"masks: FAIL base layers differ: {', '.join(refused)}")
        return 1
    print("masks: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
