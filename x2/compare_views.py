"""Compares the hand-off views of the derivative with those of the release that it is derived from.

usage: compare_views.py OLD_FOLDER OLD_TOP NEW_FOLDER NEW_TOP OUT_FOLDER

Each folder's files are named after its top module, which must also name the LEF macro and the Liberty
cell. The LEF pins must have the same names, directions, uses, bus widths, layers and shape sizes, and
the supply pins VDD and VSS must be in both with the same direction, use and layers. The outline, the
pin positions and every SDC value that differs are listed, with each pin in OUT_FOLDER/pins.txt, and
do not fail. Both SDC files must hold the same constraints apart from their values, and the Liberty
views the same arcs, each listed with its change in OUT_FOLDER/liberty_CORNER.txt.
"""
import importlib.util
import os
import re
import sys
from collections import defaultdict

here = os.path.dirname(os.path.abspath(__file__))
specification = importlib.util.spec_from_file_location(
    "grade_views", os.path.join(here, "..", "grade133", "compare_views.py"))
grade = importlib.util.module_from_spec(specification)
specification.loader.exec_module(grade)
fail = grade.fail

SUPPLIES = ("VDD", "VSS")
bit_re = re.compile(r"^(.+)\[(\d+)\]$")


def check_name(kind, path, pattern, top):
    """The LEF macro or the Liberty cell, the first name that pattern finds, must be the top module."""
    name = None
    with open(path) as file:
        for line in file:
            found = re.match(pattern, line)
            if found:
                name = found.group(1)
                break
    if name != top:
        fail(f"{kind} {name} in {path}, not {top}")


# LEF
def read_pin(lines):
    """Direction, use, the other lines that must be equal, and the shapes as layer, width, height and
    centre, in um."""
    pin = {"direction": None, "use": None, "other": [], "shapes": []}
    layer = None
    for line in lines:
        words = line.rstrip(" ;").split()
        if words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            pin["shapes"].append((layer, round(x2 - x1, 4), round(y2 - y1, 4), (x1 + x2) / 2, (y1 + y2) / 2))
        elif not words[0].startswith("ANTENNA") and words[0] not in ("PORT", "END"):
            pin["other"].append(line)
    return pin


def edge(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def outline(macro, path):
    for line in macro["header"]:
        found = re.match(r"SIZE (\S+) BY (\S+)", line)
        if found:
            return float(found.group(1)), float(found.group(2))
    sys.exit(f"compare views: no SIZE in {path}")


def buses(names):
    """Each port with its width and index range."""
    bits = defaultdict(list)
    for name in names:
        found = bit_re.match(name)
        if found:
            bits[found.group(1)].append(int(found.group(2)))
        else:
            bits[name] = []
    return {base: (len(indices), min(indices), max(indices)) if indices else (1, None, None)
            for base, indices in bits.items()}


def compare_lef(old_path, old_top, new_path, new_top, out_folder):
    """Fails on what must be equal and lists the rest. Returns both outlines, the count of signal pins and each
    pin that moved, as name, old edge, old centre, new edge and new centre."""
    old, new = grade.read_macro(old_path), grade.read_macro(new_path)
    for path, top in ((old_path, old_top), (new_path, new_top)):
        check_name("lef macro", path, r"\s*MACRO\s+(\S+)", top)
    old_size, new_size = outline(old, old_path), outline(new, new_path)

    # the header apart from the macro's name and outline, and the obstructions
    old_header = [re.sub(rf"\b{old_top}\b", new_top, line) for line in old["header"] if not line.startswith("SIZE")]
    new_header = [line for line in new["header"] if not line.startswith("SIZE")]
    if old_header != new_header:
        print(f"compare lef: listed: header {' '.join(old_header)} -> {' '.join(new_header)}")
    if old.get("obstructions") != new.get("obstructions"):
        print(f"compare lef: listed: the obstructions differ, {len(old.get('obstructions', []))} lines -> "
              f"{len(new.get('obstructions', []))}")

    old_pins = {key[4:]: read_pin(lines) for key, lines in old.items() if key.startswith("pin ")}
    new_pins = {key[4:]: read_pin(lines) for key, lines in new.items() if key.startswith("pin ")}
    for name in sorted(set(old_pins) ^ set(new_pins)):
        fail(f"lef pin {name} only in the {'new' if name in new_pins else 'old'} views")

    # supply pins
    for name in SUPPLIES:
        if name not in old_pins or name not in new_pins:
            fail(f"lef supply pin {name} missing")
            continue
        old_pin, new_pin = old_pins[name], new_pins[name]
        old_layers = sorted({shape[0] for shape in old_pin["shapes"]})
        new_layers = sorted({shape[0] for shape in new_pin["shapes"]})
        if (old_pin["direction"], old_pin["use"], old_layers) != (new_pin["direction"], new_pin["use"], new_layers):
            fail(f"lef supply pin {name}: {old_pin['direction']} {old_pin['use']} on {old_layers} against "
                 f"{new_pin['direction']} {new_pin['use']} on {new_layers}")
        print(f"compare lef: supply pin {name} {new_pin['use']} on {', '.join(new_layers)}, "
              f"{len(old_pin['shapes'])} shapes -> {len(new_pin['shapes'])}")

    # signal pins, their buses and shapes
    signals = sorted(name for name in set(old_pins) & set(new_pins) if name not in SUPPLIES)
    old_buses = buses(name for name in old_pins if name not in SUPPLIES)
    new_buses = buses(name for name in new_pins if name not in SUPPLIES)
    for base in sorted(set(old_buses) & set(new_buses)):
        if old_buses[base] != new_buses[base]:
            fail(f"lef port {base}: {old_buses[base][0]} bits [{old_buses[base][2]}:{old_buses[base][1]}] against "
                 f"{new_buses[base][0]} bits [{new_buses[base][2]}:{new_buses[base][1]}]")
    moves = []
    for name in signals:
        old_pin, new_pin = old_pins[name], new_pins[name]
        for field in ("direction", "use", "other"):
            if old_pin[field] != new_pin[field]:
                fail(f"lef pin {name} {field}: {old_pin[field]} against {new_pin[field]}")
        old_shapes = sorted(shape[:3] for shape in old_pin["shapes"])
        new_shapes = sorted(shape[:3] for shape in new_pin["shapes"])
        if not new_shapes or old_shapes != new_shapes:
            fail(f"lef pin {name} shapes (layer, width, height): {old_shapes} against {new_shapes}")
            continue
        old_centre = old_pin["shapes"][0][3:]
        new_centre = new_pin["shapes"][0][3:]
        if old_centre != new_centre:
            moves.append((name, edge(*old_centre, *old_size), old_centre, edge(*new_centre, *new_size), new_centre))
    print(f"compare lef: {len(signals)} signal pins in {len(new_buses)} ports equal in name, direction, use, "
          f"width, layer and shape size")

    # outline and pin positions, listed
    if old_size != new_size:
        print(f"compare lef: listed: outline {old_size[0]:g} x {old_size[1]:g} -> {new_size[0]:g} x {new_size[1]:g} um")
    listing = os.path.join(out_folder, "pins.txt")
    groups = {}
    with open(listing, "w") as file:
        file.write("# pin old_edge old_x old_y new_edge new_x new_y (um, shape centre)\n")
        for name, old_edge, old_centre, new_edge, new_centre in moves:
            file.write(f"{name} {old_edge} {old_centre[0]:.3f} {old_centre[1]:.3f} "
                       f"{new_edge} {new_centre[0]:.3f} {new_centre[1]:.3f}\n")
            found = bit_re.match(name)
            base = found.group(1) if found else name
            groups.setdefault((base, old_edge, new_edge), []).append((old_centre, new_centre))
    if not moves:
        print("compare lef: every signal pin in the same place")
        return old_size, new_size, len(signals), moves
    edges_changed = sum(len(entries) for (base, old_edge, new_edge), entries in groups.items() if old_edge != new_edge)
    print(f"compare lef: listed: {len(moves)} of {len(signals)} signal pins moved, {edges_changed} of them to "
          f"another edge, each in {listing}")
    print(f"compare lef: listed: {'port':<12} {'pins':>4} {'edge':<10} {'old span um':>21} {'new span um':>21}")
    for (base, old_edge, new_edge), entries in sorted(groups.items()):
        axis = 1 if old_edge in ("west", "east") else 0
        old_span = [entry[0][axis] for entry in entries]
        new_span = [entry[1][axis] for entry in entries]
        edges = old_edge if old_edge == new_edge else f"{old_edge}->{new_edge}"
        print(f"compare lef: listed: {base:<12} {len(entries):>4} {edges:<10} "
              f"{'xy'[axis]} {min(old_span):>9.2f} {max(old_span):>9.2f} {'xy'[axis]} {min(new_span):>9.2f} "
              f"{max(new_span):>9.2f}")
    return old_size, new_size, len(signals), moves


# SDC
def compare_sdc(old_path, old_top, new_path, new_top, label):
    """Constraints must match apart from their values and reference pins. Each change of value is listed once
    for the ports that share it."""
    old, new = grade.sdc_lines(old_path), grade.sdc_lines(new_path)
    if len(old) != len(new):
        fail(f"sdc {label}: {len(old)} constraints against {len(new)}")
        return
    references = 0
    values = {}
    for old_line, new_line in zip(old, new):
        old_bare = re.sub(rf"\b{old_top}\b", new_top, grade.reference_re.sub("-reference_pin REF", old_line))
        new_bare = grade.reference_re.sub("-reference_pin REF", new_line)
        if old_bare == new_bare:
            references += old_line != new_line and old_bare != old_line
            continue
        if grade.number_re.sub("#", old_bare) != grade.number_re.sub("#", new_bare):
            fail(f"sdc {label}: a constraint that differs in more than its values")
            print(f"  old: {old_line}\n  new: {new_line}")
            continue
        old_numbers, new_numbers = grade.number_re.findall(old_bare), grade.number_re.findall(new_bare)
        changed = tuple((old_number, new_number) for old_number, new_number in zip(old_numbers, new_numbers)
                        if old_number != new_number)
        form = re.sub(r"\[\d+\]", "[*]", grade.number_re.sub("#", new_bare))
        entry = values.setdefault((form, changed), [0, new_line])
        entry[0] += 1
    count = sum(entry[0] for entry in values.values())
    print(f"compare sdc: {label}: {len(new)} constraints, {count} with other values, {references} others differ in "
          f"their reference pin alone")
    for (form, changed), (lines, example) in values.items():
        print(f"compare sdc: {label}: listed: {', '.join(f'{old} -> {new}' for old, new in changed)} "
              f"in {lines} constraint{'s' if lines > 1 else ''} like")
        print(f"  {example}")


def main(old_folder, old_top, new_folder, new_top, out_folder):
    os.makedirs(out_folder, exist_ok=True)
    compare_lef(f"{old_folder}/{old_top}.lef", old_top, f"{new_folder}/{new_top}.lef", new_top, out_folder)
    for mode in ("func", "shift"):
        compare_sdc(f"{old_folder}/{old_top}_{mode}.sdc", old_top, f"{new_folder}/{new_top}_{mode}.sdc", new_top, mode)
    for corner in ("slow", "fast"):
        old_path, new_path = f"{old_folder}/{old_top}_{corner}.lib", f"{new_folder}/{new_top}_{corner}.lib"
        for path, top in ((old_path, old_top), (new_path, new_top)):
            check_name("liberty cell", path, r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', top)
        grade.compare_liberty(old_path, new_path, out_folder, corner)
    return grade.verdict("pins and supply pins equal, and the constraints and Liberty arcs the same (any outline, "
                         "pin position or SDC value that differs is listed above)")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:6]))
