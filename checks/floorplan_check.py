#!/usr/bin/env python3
import argparse
import os
import re
import sys

import scan_chains
import spares

# targets of the floorplan and scan
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
PIN_HALO = 40.0
SIDE_HALO = 10.0
CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SCAN_FLOP = scan_chains.SCAN_FLOP
LOCKUP_LATCH = scan_chains.LOCKUP_LATCH

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("design", help="DEF")
parser.add_argument("--override", action="append", default=[],
                    help="a speed grade's settings, read after the flow's and taking their place")
parser.add_argument("--used-spares", default="", help="spares that a fix uses, as its plan step lists them")
parser.add_argument("--scan-log", help="log whose line 'scan: N chains of ...' gives the stitched lengths")
parser.add_argument("--lanes", type=int, choices=(2, 4),
                    help="lanes of the design; without it, two when a bank's upper macro is found, else four")
parser.add_argument("--utilization", type=float, default=UTILIZATION,
                    help="a release's own utilization target, for an outline other than the frozen one")
parser.add_argument("--pin-halo", type=float, default=PIN_HALO, help="a release's own macro pin halo in um")
args = parser.parse_args()
UTILIZATION, PIN_HALO = args.utilization, args.pin_halo
settings_path, def_path = args.settings, args.design
failures = []
try:
    used_spares = spares.read_used(args.used_spares)
    stitched = scan_chains.stitched_lengths(args.scan_log) if args.scan_log else None
except (OSError, ValueError, spares.UsedSparesError) as error:
    sys.exit(f"floorplan check: FAIL {error}")


def fail(message):
    failures.append(message)
    print(f"floorplan check: FAIL {message}")


def note(message):
    print(f"floorplan check: {message}")


# flow settings
settings = {}
for path in [settings_path] + args.override:
    settings.update(re.findall(r"^set (\w+) (.+?)\s*$", open(path).read(), re.M))
expected = {
    "utilization": UTILIZATION, "aspect": ASPECT, "pin_halo": PIN_HALO,
    "side_halo": SIDE_HALO, "scan_chains": CHAINS,
}
for name, value in expected.items():
    if name not in settings or float(settings[name]) != value:
        fail(f"setting {name} is {settings.get(name)}, not {value}")
if settings.get("signal_layers") != f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}":
    fail(f"setting signal_layers is {settings.get('signal_layers')}")
if settings.get("scan_flop") != SCAN_FLOP or settings.get("lockup_latch") != LOCKUP_LATCH:
    fail("scan flop or lockup latch setting differs")

# cell sizes from the kit's LEF
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sizes = {}
for lef in (f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef", f"{kit}/sg13g2_sram/lef/{SRAM}.lef"):
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))

# design
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = [(int(x) / units, int(y) / units, int(n), int(step) / units)
        for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
core = (min(r[0] for r in rows), min(r[1] for r in rows),
        max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows))
row_height = sizes[SCAN_FLOP][1]
core = (core[0], core[1], core[2], core[3] + row_height)


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        sys.exit(f"floorplan check: no {name} in {def_path}")
    return found.group(1)


components = []
for name, master, status, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section("COMPONENTS"), re.M):
    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))

# outline and utilization
width, height = die[2] - die[0], die[3] - die[1]
aspect = width / height
note(f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
    fail(f"aspect {aspect:.3f} is not {ASPECT}")
core_area = (core[2] - core[0]) * (core[3] - core[1])
unknown = sorted({c[1] for c in components if c[1] not in sizes})
if unknown:
    fail(f"no size for {unknown}")
used = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components if c[1] in sizes and not c[1].startswith("sg13g2_fill"))
utilization = used / core_area
note(f"utilization {100 * utilization:.1f}% of a {core_area:.0f} um2 core")
if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    fail(f"utilization {100 * utilization:.1f}% is not {100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")

# Macros stand in four rows of two, bank 0 west, with pins toward their lane's band. With four lanes
# lane l owns row l. With two, lane l owns rows 2l (its banks' lower macros) and 2l + 1 (the upper ones).
found_macros = []
for name, master, x, y, orient in components:
    if master != SRAM:
        continue
    found = re.match(r"g_lane\[(\d)\]\.u_lane\.(?:g_\w+\.)?u_bank(\d)(_upper)?\.", name)
    if not found:
        fail(f"macro {name} belongs to no lane")
        continue
    found_macros.append((name, int(found.group(1)), int(found.group(2)), bool(found.group(3)), x, y, orient))
lanes = args.lanes or (2 if any(macro[3] for macro in found_macros) else 4)
if lanes == 2:
    note("two lanes, lane l in macro rows 2l (lower macros) and 2l + 1 (upper macros)")
macros = {}
for name, lane, bank, upper, x, y, orient in found_macros:
    if lane >= lanes or (upper and lanes == 4):
        fail(f"macro {name} has no row with {lanes} lanes")
        continue
    row = lane if lanes == 4 else 2 * lane + upper
    macros[(row, bank)] = (x, y, orient)
if len(macros) != 8:
    fail(f"{len(macros)} macros, not 8")
sram_width, sram_height = sizes[SRAM]
pins_north = {0: True, 1: False, 2: True, 3: False}
for (row, bank), (x, y, orient) in sorted(macros.items()):
    facing_north = orient in ("FS", "S")
    place = f"lane {row} bank {bank}" if lanes == 4 else f"row {row} bank {bank}"
    if facing_north != pins_north[row]:
        fail(f"{place} faces {'north' if facing_north else 'south'} ({orient})")
    if bank == 1 and (row, 0) in macros and macros[(row, 0)][0] >= x:
        fail(f"{place} is not east of bank 0")
row_y = [macros[(row, 0)][1] for row in range(4) if (row, 0) in macros]
if row_y != sorted(row_y):
    fail("macro rows are not in lane order from south to north")
if (0, 0) in macros and (3, 0) in macros \
        and (macros[(0, 0)][1] > core[1] + 1.0 or macros[(3, 0)][1] + sram_height < core[3] - 1.0):
    fail("rows 0 and 3 do not stand on the south and north edges of the core")

# halos: no cell within the pin halo of a pin edge or the side halo of another edge
halo_hits = 0
keepouts = []
for (row, bank), (x, y, orient) in macros.items():
    north = pins_north[row]
    keepouts.append((x - SIDE_HALO, y - (SIDE_HALO if north else PIN_HALO),
                     x + sram_width + SIDE_HALO, y + sram_height + (PIN_HALO if north else SIDE_HALO)))
for name, master, x, y, orient in components:
    if master == SRAM or master not in sizes:
        continue
    w, h = sizes[master]
    for left, bottom, right, top in keepouts:
        if x < right - 1e-3 and x + w > left + 1e-3 and y < top - 1e-3 and y + h > bottom + 1e-3:
            halo_hits += 1
            if halo_hits <= 5:
                fail(f"{name} lies in a macro halo at ({x:.2f}, {y:.2f})")
            break
note(f"{halo_hits} cells in macro halos")

# pins by edge
edges = {}
for name, layer, x, y in re.findall(
        r"^\s*- (\S+) \+ NET \S+.*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section("PINS"), re.S | re.M):
    x, y = int(x) / units, int(y) / units
    edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
    edges[name] = (edge, layer, x, y)
    if name in ("VDD", "VSS"):
        if layer != SUPPLY_LAYER:
            fail(f"supply pin {name} on {layer}")
    elif layer not in SIGNAL_LAYERS:
        fail(f"pin {name} on {layer}")
rules = [(r"pix_|clk_core$|rst_core_n$", "west"), (r"res_", "east"),
         (r"reg_|clk_reg$|rst_reg_n$", "north"), (r"scan_", "south")]
for name, (edge, layer, x, y) in edges.items():
    for pattern, side in rules:
        if re.match(pattern, name) and edge != side:
            fail(f"pin {name} is on the {edge} edge, not the {side}")
for name in ("clk_core", "rst_core_n"):
    if name not in edges or edges[name][3] > die[1] + 0.1 * height:
        fail(f"pin {name} is not at the south end of the west edge")
# the register port above the west end column, where the register logic stands
if macros:
    west_end = min(x for x, y, orient in macros.values())
    astray = sorted(name for name, (edge, layer, x, y) in edges.items()
                    if re.match(r"reg_|clk_reg$|rst_reg_n$", name) and x > west_end)
    for name in astray[:5]:
        fail(f"pin {name} at x {edges[name][2]:.2f} um is east of the west end column ({west_end:.2f} um)")
    if len(astray) > 5:
        fail(f"{len(astray)} register port pins are east of the west end column")
signal_pins = [n for n in edges if n not in ("VDD", "VSS")]
note(f"{len(signal_pins)} signal pins checked by edge")

# nothing on TopMetal2, and grid wires (vias aside) on Metal1, Metal5 and TopMetal1 alone
special = section("SPECIALNETS")
wire_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) [1-9]\d* .*?\( -?\d+ -?\d+ \) \( ", special))
if re.search(r"\bTopMetal2\b", text.split("COMPONENTS", 1)[1]):
    fail("a shape on TopMetal2")
if not wire_layers <= {"Metal1", "Metal5", "TopMetal1"}:
    fail(f"grid wires on {sorted(wire_layers)}")
note(f"grid wires on {sorted(wire_layers)}, nothing on TopMetal2")

# scan chains, traced from scan_in to scan_out
design = scan_chains.from_def(text)
traced = scan_chains.trace(design, CHAINS)
lengths = [len(flops) for flops, ends in traced]
chained = {flop for flops, ends in traced for flop in flops}
for chain, (flops, ends) in enumerate(traced):
    if not ends:
        fail(f"chain {chain} does not reach scan_out[{chain}]")

# Spare flops (release 1.2 on) stay out of the chains with their scan inputs tied, until a fix uses
# one and stitches it into a chain.
for wrong in spares.check_cells(used_spares, design.masters, def_path):
    fail(wrong)
used_flops = {name for name, (cell, cluster, function) in used_spares.items() if cell == SCAN_FLOP}
unused = {c[0] for c in components if c[1] == SCAN_FLOP and c[0].startswith("spare_")} - used_flops
flops = sum(1 for c in components if c[1] == SCAN_FLOP) - len(unused)
note(f"scan chains of {lengths} flops, {flops} scan flops in all"
     + (f", {len(used_flops)} of them used spares" if used_flops else "")
     + (f", and {len(unused)} spare flops out of the chains" if unused else ""))
if unused & chained:
    fail(f"spare flops in a chain: {sorted(unused & chained)}")
if len(lengths) != CHAINS or sum(lengths) != flops or max(lengths) - min(lengths) > 2:
    fail(f"chains are not {CHAINS} balanced chains through every flop")
if args.scan_log:
    mismatches = scan_chains.compare(traced, stitched, used_flops)
    for mismatch in mismatches:
        fail(mismatch)
    if not mismatches:
        note(f"chain lengths as stitched ({', '.join(map(str, stitched))})"
             + (", with the used spare flops added" if used_flops else ""))

if failures:
    print(f"floorplan check: {len(failures)} failures")
    sys.exit(1)
print("floorplan check: pass")
