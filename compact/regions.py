#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "power"))
from records import table  # noqa: E402

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
FLOP = re.compile(r"dfrbp")
LANES = 4
SPACER_CLASSES = ("CORE SPACER", "CORE WELLTAP")
UNITS = ["u_input", "u_control", "u_regs", "u_reg_port", "u_output"]

# plan figures of 1.3: value, tolerance and the tolerance as written
BASELINE_PLAN = {
    "content": (1784860.0, 0.005, "0.5%"),
    "core area": (3268974.0, 0.0005, "0.05%"),
    "utilization": (0.546, 0.001, "0.1 point"),
    "between rows": (319.8, 0.1, "0.1 um"),
    "inside halos": (239.8, 0.1, "0.1 um"),
    "rows inside halos": (62, 0, "exactly"),
    "band area": (381800.0, 0.005, "0.5%"),
    "density before repair": (0.53, 0.02, "2 points"),
    "end column": (333.0, 1.0, "1 um"),
    "crossing width": (725.0, 1.0, "1 um"),
}
COMPACT_PLAN = {
    "utilization": 0.65,
    "between rows": 261.3,
    "inside halos": 221.3,
    "rows inside halos": 58,
    "band area": 357400.0,
    "density before repair": 0.56,
    "end column": 238.0,
    "crossing width": 535.0,
}
DENSITY_BOUND = 0.62

parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=("baseline", "bands"),
                    help="baseline: release 1.3 against the figures that the plan of 4.0 takes from it; "
                         "bands: a layout of release 4.0 against its plan")
parser.add_argument("design", help="DEF")
parser.add_argument("output", help="record to write (.rst)")
parser.add_argument("--lef", action="append", required=True, help="kit LEF with the cells and the SRAM")
parser.add_argument("--registers", required=True, help="slice register list (lane, group, name)")
parser.add_argument("--pin-halo", type=float, required=True, help="macro pin halo in um")
parser.add_argument("--run", default="", help="run whose layout the DEF is")
parser.add_argument("--stage", default="", help="stage of the 4.0 layout (detail, groute, final)")
args = parser.parse_args()


def fail(message):
    sys.exit(f"regions: FAIL {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# cell sizes and classes
sizes = {}
spacers = set()
row_height = None
for path in args.lef:
    text = read(path)
    entries = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if not entries:
        fail(f"no MACRO in {path}")
    for name, body in entries:
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
        kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
        if not size or not kind:
            fail(f"macro {name} in {path} has no SIZE or CLASS")
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        if kind.group(1) in SPACER_CLASSES:
            spacers.add(name)
    site = re.search(r"^SITE\s+CoreSite\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S | re.M)
    if site:
        row_height = float(site.group(2))
if SRAM not in sizes or row_height is None:
    fail(f"the LEFs give no {SRAM} or no CoreSite")

# slice registers
listed = set()
for number, line in enumerate(read(args.registers).splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 3 or not fields[0].isdigit():
        fail(f"{args.registers} line {number} is not 'lane group register': {line}")
    listed.add(fields[2])
if not listed:
    fail(f"no registers in {args.registers}")

# design
text = read(args.design)
digest = hashlib.sha256(text.encode()).hexdigest()
found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not found:
    fail(f"no UNITS in {args.design}")
dbu = float(found.group(1))
if not re.search(r"^END DESIGN\s*$", text, re.M):
    fail(f"no END DESIGN in {args.design}")


def section(name):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.S | re.M)
    if not found:
        fail(f"no {name} section in {args.design}")
    statements = found.group(2).split(";")
    if statements[-1].strip():
        fail(f"unterminated statement in {name}: {statements[-1].strip()[:80]}")
    statements = [statement.strip() for statement in statements[:-1]]
    if len(statements) != int(found.group(1)):
        fail(f"{name} declares {found.group(1)} entries and holds {len(statements)}")
    return statements


rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
row_statements = len(re.findall(r"^ROW ", text, re.M))
if not rows or len(rows) != row_statements:
    fail(f"{row_statements} ROW statements in {args.design}, {len(rows)} of them horizontal rows")
row_ys = sorted({int(y) / dbu for x, y, count, step in rows})
core = (min(int(x) for x, y, count, step in rows) / dbu, row_ys[0],
        max(int(x) + int(count) * int(step) for x, y, count, step in rows) / dbu, row_ys[-1] + row_height)
core_area = (core[2] - core[0]) * (core[3] - core[1])

cells = []
macros = []
fills = 0
placement = re.compile(r"- (\S+) (\S+)\b.*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) ([NSEW]|F[NSEW])\b", re.S)
for statement in section("COMPONENTS"):
    found = placement.match(statement)
    if not found:
        fail(f"unplaced or unparsed component: {statement[:100]}")
    name, master, x, y, orient = found.groups()
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / dbu, int(y) / dbu
    cell = (name.replace("\\", ""), master, (x, y, x + width, y + height))
    if master in spacers:
        fills += 1
    elif master == SRAM:
        macros.append(cell + (orient,))
    else:
        cells.append(cell)

blockages = []
for statement in section("BLOCKAGES"):
    if not statement.startswith("- PLACEMENT"):
        continue
    found = re.fullmatch(r"- PLACEMENT(?: \+ \w+(?: [\d.]+)?)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                         statement)
    if not found:
        fail(f"unparsed placement blockage: {statement}")
    blockages.append(tuple(int(value) / dbu for value in found.groups()))

# macro rows, south to north, with their pin edges
by_y = defaultdict(list)
for macro in macros:
    by_y[round(macro[2][1], 3)].append(macro)
if len(macros) != 2 * LANES or len(by_y) != LANES:
    counts = ", ".join(f"{len(by_y[y])} at y {y:.2f} um" for y in sorted(by_y))
    fail(f"{len(macros)} macros ({counts}), not two in each of {LANES} rows")
macro_rows = []
for row, y in enumerate(sorted(by_y)):
    pair = sorted(by_y[y], key=lambda macro: macro[2][0])
    if len(pair) != 2:
        fail(f"macro row {row} at y {y:.2f} um holds {len(pair)} macros, not 2")
    north = [macro[3] in ("FS", "S") for macro in pair]
    if north != [row % 2 == 0] * 2:
        fail(f"macro row {row} has pins facing {north}, where rows 0 and 2 face north and rows 1 and 3 south")
    west, east = pair[0][2], pair[1][2]
    macro_rows.append({"west": west, "east": east, "north": row % 2 == 0,
                       "box": (west[0], west[1], east[2], max(west[3], east[3])), "names": [m[0] for m in pair]})
for row, (south, north) in enumerate(zip(macro_rows, macro_rows[1:])):
    if north["box"][1] < south["box"][3] - 1e-6:
        fail(f"macro rows {row} and {row + 1} overlap")

# The pin halo is a hard blockage on each pin edge, so the one given must be the one laid out.
for row, place in enumerate(macro_rows):
    for box, name in zip((place["west"], place["east"]), place["names"]):
        edge = box[3] if place["north"] else box[1]
        heights = [top - bottom for left, bottom, right, top in blockages
                   if left <= box[0] + 1e-6 and right >= box[2] - 1e-6
                   and abs((bottom if place["north"] else top) - edge) < 1e-6]
        if not any(abs(height - args.pin_halo) < 1e-3 for height in heights):
            fail(f"{name} in macro row {row} has a pin edge blockage of {heights or 'none'} um, "
                 f"not the pin halo of {args.pin_halo:g} um")

span = (min(place["box"][0] for place in macro_rows), max(place["box"][2] for place in macro_rows))


# content by kind
def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


def kind_of(name, master):
    flop = bool(FLOP.search(master))
    if flop and register_name(name) in listed:
        return "listed registers"
    if flop and re.match(r"g_lane\[\d+\]\.u_lane\.u_line_buffer\.", name):
        return "line buffer flops"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"hold\d+$", name):
        return "hold cells"
    if name.startswith(("clkbuf_", "sram_clock_", "sram_lead_")):
        return "clock tree buffers"
    if master.startswith("sg13g2_slgcp"):
        return "clock gates"
    if name.startswith("core_reset_tree"):
        return "reset tree"
    if name.startswith("accept_"):
        return "pix_valid tree"
    if re.match(r"(load_slew|fanout|rebuffer|max_cap|remap|wire|input|output)\d+$", name):
        return "repair and port buffers"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    lane = re.match(r"g_lane\[(\d+)\]\.", name)
    if lane:
        return f"lane {lane.group(1)} logic"
    unit = re.match(r"(u_\w+)\.", name)
    if unit:
        return unit.group(1)
    if re.match(r"_\d+_$|scan_lockup$|change\d+_gate_\d+$", name):
        return "top-level logic"
    fail(f"cell {name} ({master}) fits no kind")


# The flow adds these to the synthesized netlist. Tie cells are made one a load ahead of global placement
# and the rest after it. What synthesis made is the content before repair.
ADDED = {"tie cells", "spares", "hold cells", "clock tree buffers", "reset tree", "pix_valid tree",
         "repair and port buffers", "antenna diodes"}
GLOBAL_PLACEMENT = {"tie cells"}
kinds = defaultdict(lambda: [0, 0.0])
kinds["macros"] = [len(macros), sum((m[2][2] - m[2][0]) * (m[2][3] - m[2][1]) for m in macros)]
matched = defaultdict(int)
for index, (name, master, box) in enumerate(cells):
    kind = kind_of(name, master)
    if kind == "listed registers":
        matched[register_name(name)] += 1
    cells[index] = (name, master, box, kind)
    kinds[kind][0] += 1
    kinds[kind][1] += (box[2] - box[0]) * (box[3] - box[1])

missing = sorted(listed - set(matched))
doubled = sorted(name for name, count in matched.items() if count > 1)
if missing or doubled:
    fail(f"{len(missing)} listed registers missing from the layout ({', '.join(missing[:3])}) and "
         f"{len(doubled)} matched twice ({', '.join(doubled[:3])})")
required = ["line buffer flops"] + UNITS + ["top-level logic"]
for kind in required:
    if not kinds[kind][0]:
        fail(f"no cells of {kind} in {args.design}")
content = sum(area for count, area in kinds.values())
utilization = content / core_area


def clipped(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return width * height if width > 0 and height > 0 else 0.0


# cell area of each kind in a region, and the cells of each kind whose centre lies in it
def placed_in(region):
    areas = defaultdict(float)
    counts = defaultdict(int)
    for name, master, box, kind in cells:
        share = clipped(box, region)
        if not share:
            continue
        areas[kind] += share
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if region[0] <= centre[0] < region[2] and region[1] <= centre[1] < region[3]:
            counts[kind] += 1
    return areas, counts


# bands between macro rows 0 and 1 (A) and 2 and 3 (B)
bands = []
for label, south, north in (("A", macro_rows[0], macro_rows[1]), ("B", macro_rows[2], macro_rows[3])):
    low, high = south["box"][3], north["box"][1]
    inner = (low + args.pin_halo, high - args.pin_halo)
    between_rows = [y for y in row_ys if y >= low - 1e-6 and y + row_height <= high + 1e-6]
    inside_rows = [y for y in row_ys if y >= inner[0] - 1e-6 and y + row_height <= inner[1] + 1e-6]
    if not inside_rows:
        fail(f"band {label} has no row inside its pin halos")
    region = (span[0], inside_rows[0], span[1], inside_rows[-1] + row_height)
    area = (region[2] - region[0]) * (region[3] - region[1])
    areas, counts = placed_in(region)
    cell_area = sum(areas.values())
    synthesis = sum(value for kind, value in areas.items() if kind not in ADDED)
    placed = synthesis + sum(areas[kind] for kind in GLOBAL_PLACEMENT)
    bands.append({"label": label, "between rows": high - low, "rows between": len(between_rows),
                  "inside halos": inner[1] - inner[0], "rows inside halos": len(inside_rows),
                  "band area": area, "cells": cell_area, "global placement": placed, "synthesis": synthesis,
                  "registers": counts["listed registers"], "flops": counts["line buffer flops"],
                  "density": cell_area / area, "density at global placement": placed / area,
                  "density before repair": synthesis / area})

# end columns and the seam of the middle rows
columns = []
for label, region in (("west", (core[0], core[1], span[0], core[3])), ("east", (span[1], core[1], core[2], core[3]))):
    width = region[2] - region[0]
    if width <= 0:
        fail(f"no {label} end column: the macros reach the core edge")
    area = width * (region[3] - region[1])
    cell_area = sum(placed_in(region)[0].values())
    columns.append({"label": label, "width": width, "area": area, "cells": cell_area, "density": cell_area / area})
seam = min(place["east"][0] - place["west"][2] for place in macro_rows[1:3])
crossing = columns[0]["width"] + seam + columns[1]["width"]


# record
def um(value):
    return f"{value:.2f}"


def um2(value):
    return f"{value:,.0f}"


def percent(value):
    return f"{100 * value:.1f}%"


baseline = args.mode == "baseline"
plan = {} if baseline else COMPACT_PLAN
source = f"the layout of run {args.run}" if args.run else args.design
if baseline:
    target = "make compact-baseline"
    title = "Regions of release 1.3"
    opening = f"The layout of release 1.3{f' (run {args.run})' if args.run else ''} is measured here for the " \
              "figures that the plan of release 4.0 takes from it."
else:
    target = f"make compact-bands STAGE={args.stage}" if args.stage else "make compact-bands"
    title = f"Bands of release 4.0, stage {args.stage}" if args.stage else "Bands of release 4.0"
    opening = f"The layout of release 4.0{f' at stage {args.stage}' if args.stage else ''} is measured here " \
              "against the plan's figures for its bands and end columns."
out = [f".. Generated by {target} (compact/regions.py) from {source}; do not edit.", "",
       title, "=" * len(title), "",
       f"{opening} The DEF is ``{args.design}`` (SHA-256 ``{digest[:8]}...``), with cell sizes from the kit's LEF "
       f"files and a pin halo of {args.pin_halo:g} um. Content is the eight macros and every placed cell but the "
       f"fill cells ({f'{fills:,} of them' if fills else 'none in this layout'}), and utilization is content "
       f"over the core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um ({um2(core_area)} um2).", ""]

out += ["Macro rows", "----------", ""]
out += table(["row", "pins face", "x (um)", "y (um)", "seam (um)"],
             [[row, "north" if place["north"] else "south", f"{um(place['box'][0])} to {um(place['box'][2])}",
               f"{um(place['box'][1])} to {um(place['box'][3])}", um(place["east"][0] - place["west"][2])]
              for row, place in enumerate(macro_rows)])

out += ["Bands", "-----", "",
        "Band A lies between rows 0 and 1 and band B between rows 2 and 3. A band's area runs across the macro span "
        f"({um(span[0])} to {um(span[1])} um) over the whole rows of {row_height} um inside its pin halos, and its "
        "cells are the cell area placed there. The cells before repair are those that synthesis made (the listed "
        "registers, the line buffer flops and the other logic), without the cells that the flow adds. Global "
        "placement places these and the tie cells, and the repair and port buffers, trees, hold cells, antenna "
        "diodes and spares come after it. Registers and flops are counted where their centre lies.",
        ""]


def band_row(label, key, show, plan_text=None):
    row = [label] + [show(band[key]) for band in bands]
    if not baseline:
        row.append(plan_text if plan_text is not None else (show(plan[key]) if key in plan else ""))
    return row


band_rows = [band_row("between macro rows (um)", "between rows", um, f"{plan.get('between rows', '')}"),
             band_row("whole rows between macro rows", "rows between", str),
             band_row(f"inside the {args.pin_halo:g} um pin halos (um)", "inside halos", um,
                      f"{plan.get('inside halos', '')}"),
             band_row("whole rows inside the pin halos", "rows inside halos", str),
             band_row("area across the macro span (um2)", "band area", um2),
             band_row("listed registers there", "registers", "{:,}".format),
             band_row("line buffer flops there", "flops", "{:,}".format),
             band_row("cells there (um2)", "cells", um2),
             band_row("of them placed at global placement (um2)", "global placement", um2),
             band_row("of them before repair (um2)", "synthesis", um2),
             band_row("density, all cells", "density", percent),
             band_row("density at global placement", "density at global placement", percent,
                      f"at most {DENSITY_BOUND:.0%} (placer's target)"),
             band_row("density before repair", "density before repair", percent,
                      f"{plan.get('density before repair', 0):.0%}")]
band_table = table(["band figure"] + [f"band {band['label']}" for band in bands] + ([] if baseline else ["plan"]),
                   band_rows)
out += band_table

column_table = table(["end column", "width (um)", "area (um2)", "cells (um2)", "density"]
                     + ([] if baseline else ["plan width (um)"]),
                     [[column["label"], um(column["width"]), um2(column["area"]), um2(column["cells"]),
                       percent(column["density"])] + ([] if baseline else [f"{plan['end column']:.0f}"])
                      for column in columns])
out += ["End columns and crossing", "------------------------", "",
        "An end column runs from the core edge to the macro edge over the core's height. Every route between the "
        "bands passes an end column or the seam between the banks of rows 1 and 2, so the crossing width is the "
        f"two columns and the seam: {um(columns[0]['width'])} + {um(seam)} + {um(columns[1]['width'])} = "
        f"{um(crossing)} um" + ("." if baseline else f" (plan {plan['crossing width']:.0f} um)."), ""] + column_table

order = ["macros", "listed registers", "line buffer flops", "clock gates"] + UNITS
order += sorted(kind for kind in kinds if kind.startswith("u_") and kind not in UNITS)
order += [f"lane {lane} logic" for lane in range(LANES) if kinds[f"lane {lane} logic"][0]] + ["top-level logic"]
order += ["tie cells", "repair and port buffers", "antenna diodes", "hold cells", "clock tree buffers", "reset tree",
          "pix_valid tree", "spares"]
content_rows = [[kind, f"{kinds[kind][0]:,}", um2(kinds[kind][1]), percent(kinds[kind][1] / content)] for kind in order]
content_rows.append(["content", f"{sum(count for count, area in kinds.values()):,}", um2(content), "100.0%"])
absent = [kind for kind in order if not kinds[kind][0]]
out += ["Content", "-------", "",
        f"Listed registers are the {len(listed):,} of ``{args.registers}`` and line buffer flops the flops of "
        "``g_lane[*].u_lane.u_line_buffer``. The clock gates are every sg13g2_slgcp cell. The other cells of "
        "synthesis go by the unit of their instance name. Synthesis flattens the lanes' logic, so a lane keeps its "
        "name only on its macros, registers and gates, and the top level holds the rest (``_N_``) with the scan "
        "lockup latch and any gates of a metal fix. Below them come the cells that the flow "
        "adds: tie cells, the repair and port buffers, antenna diodes, the ``hold*`` cells of hold repair, the "
        "clock tree (``clkbuf_*`` and the SRAM clock buffers ``sram_clock_*`` and ``sram_lead_*``), the reset "
        "tree ``core_reset_tree*``, the ``pix_valid`` tree ``accept_*`` and the spares ``spare_*``. A cell that "
        "fits none of these fails the script.", ""]
out += table(["kind", "cells", "um2", "share"], content_rows)
if absent:
    out += [f"This layout has no {', '.join(absent[:-1])}{' or ' if len(absent) > 1 else ''}{absent[-1]}.", ""]
out += [f"Utilization is {percent(utilization)} of the core"
        + ("." if baseline else f" (plan about {plan['utilization']:.0%})."), ""]


def judged(name, measured, label, show):
    value, tolerance, tolerance_text = BASELINE_PLAN[name]
    if name in ("content", "core area", "band area"):
        good = abs(measured - value) <= tolerance * value
    else:
        good = abs(measured - value) <= tolerance + 1e-9
    return [label, show(value), show(measured), tolerance_text, "pass" if good else "FAIL"], good


failures = []
if baseline:
    checks = [("content", content, "content (um2)", um2), ("core area", core_area, "core area (um2)", um2),
              ("utilization", utilization, "utilization", percent)]
    for band in bands:
        label = f"band {band['label']}"
        checks += [("between rows", band["between rows"], f"{label} between macro rows (um)", um),
                   ("inside halos", band["inside halos"], f"{label} inside the pin halos (um)", um),
                   ("rows inside halos", band["rows inside halos"], f"{label} rows inside the pin halos", str),
                   ("band area", band["band area"], f"{label} area across the macro span (um2)", um2),
                   ("density before repair", band["density before repair"], f"{label} density before repair", percent)]
    for column in columns:
        checks.append(("end column", column["width"], f"{column['label']} end column (um)", um))
    checks.append(("crossing width", crossing, "crossing width (um)", um))
    judged_rows = []
    for name, measured, label, show in checks:
        row, good = judged(name, measured, label, show)
        judged_rows.append(row)
        if not good:
            failures.append(f"{label} is {row[2]}, plan {row[1]} within {row[3]}")
    plan_table = table(["figure", "plan", "measured", "within", "result"], judged_rows)
    out += ["Plan against measurement", "------------------------", "",
            "The plan of release 4.0 (architecture plan, section Area recovery of the 120 MHz part) takes these "
            "figures from release 1.3. Its band density counts the cells before repair."
            + (f" {len(failures)} of {len(judged_rows)} figures miss." if failures
               else f" All {len(judged_rows)} figures are met."), ""] + plan_table
    a, b = bands
    same = all(abs(a[key] - b[key]) < 1e-6 for key in ("between rows", "inside halos", "rows inside halos"))
    heights = (f"{a['between rows']:.1f} um between the macro rows and {a['inside halos']:.1f} um "
               f"({a['rows inside halos']} rows) inside the {args.pin_halo:g} um pin halos")
    if not same:
        heights = (f"{heights} for band A, and {b['between rows']:.1f} um and {b['inside halos']:.1f} um "
                   f"({b['rows inside halos']} rows) for band B")
    out += ["Floorplan document", "------------------", "",
            "The floorplan document (section Macro rows and bands) gives each band as about 290 um high after its "
            f"halos. Measured on this layout, {'each band is' if same else 'the bands are'} {heights}, which is "
            "what that sentence should read.", ""]
    printed = plan_table
else:
    key = "density at global placement"
    over = [band for band in bands if band[key] > DENSITY_BOUND]
    for band in over:
        failures.append(f"band {band['label']} density at global placement {percent(band[key])} is over the "
                        f"placer's target of {DENSITY_BOUND}")
    verdict = ", ".join(f"band {band['label']} {band[key]:.3f}" for band in bands)
    out += ["Density bound", "-------------", "",
            f"The cells that global placement places in a band must stay within the placer's target of "
            f"{DENSITY_BOUND}: {verdict}. "
            + ("Both pass." if not over else f"Band {' and band '.join(band['label'] for band in over)} "
               f"{'FAIL' if len(over) > 1 else 'FAILS'}.")
            + " They are read at their places in this layout. The density of all cells rises with each stage's "
            "repair and trees and is not held to the target. The plan's 56% counts the cells before repair. The "
            "other plan figures stand beside the measured ones and are not judged here.", ""]
    printed = band_table + column_table

with open(args.output, "w") as record:
    record.write("\n".join(out))
print("\n".join(printed).rstrip())
print(f"regions: wrote {args.output}")
if failures:
    for failure in failures:
        print(f"regions: FAIL {failure}")
    sys.exit(1)
print("regions: pass, " + ("every plan figure met" if baseline
                           else f"band density at global placement within {DENSITY_BOUND}"))
