#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: slice_check.py SITES DEF TOLERANCE_UM")
sites_path, def_path, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])

sites = {}
with open(sites_path) as sites_file:
    for line in sites_file:
        name, x, y = line.split()
        sites[name] = (float(x), float(y))
if not sites:
    sys.exit(f"slice check: no sites in {sites_path}")

with open(def_path) as def_file:
    text = def_file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not components:
    sys.exit(f"slice check: no components in {def_path}")

placed = {}
pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
for name, master, x, y in pattern.findall(components.group(1)):
    if "dfrbp" not in master:
        continue
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name.replace("\\", ""))
    placed[name] = (int(x) / units, int(y) / units)

missing = sorted(set(sites) - set(placed))
moved = []
for name, (x, y) in sites.items():
    if name in placed:
        distance = ((placed[name][0] - x) ** 2 + (placed[name][1] - y) ** 2) ** 0.5
        if distance > tolerance:
            moved.append((distance, name))

worst = max((d for d, _ in moved), default=0.0)
for name in missing[:10]:
    print(f"slice check: {name} is not placed in {def_path}")
for distance, name in sorted(moved, reverse=True)[:10]:
    print(f"slice check: {name} lies {distance:.2f} um from its site")
print(f"slice check: {len(sites)} registers, {len(missing)} missing, {len(moved)} beyond {tolerance} um")
sys.exit(1 if missing or moved else 0)
