"""Nets whose routed wires or vias lie within MARGIN um of a router violation, on its layer or a metal
next to it.

usage: blockers.py DEF DRC_REPORT MARGIN

Prints one net name a line, sorted. Fails if the report names no violation box or the DEF no wire.
"""
import re
import sys

def_path, report_path, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])

boxes = []
for line in open(report_path):
    match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)"
                      r" on Layer (Metal|Via)(\d)", line)
    if match:
        x1, y1, x2, y2 = map(float, match.groups()[:4])
        level = int(match.group(6))
        metals = {level - 1, level, level + 1} if match.group(5) == "Metal" else {level, level + 1}
        boxes.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin, metals))
if not boxes:
    sys.exit(f"blockers: no violation box in {report_path}")

units = None
inside = False
net = None
segments = 0
found = set()
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
for line in open(def_path):
    if units is None and line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith("NETS "):
        inside = True
        continue
    if line.startswith("END NETS"):
        break
    if not inside:
        continue
    match = re.match(r"\s*- (\S+)", line)
    if match:
        net = match.group(1)
        continue
    match = re.match(r"\s*\+?\s*(?:ROUTED|NEW)\s+Metal(\d)\s+(.*)", line)
    if not match or not net:
        continue
    metal = int(match.group(1))
    # points of the path, without a RECT's offsets
    text = re.sub(r"RECT\s*\([^)]*\)", "", match.group(2))
    xs, ys = [], []
    x = y = None
    for raw_x, raw_y in point.findall(text):
        x = x if raw_x == "*" else int(raw_x) / units
        y = y if raw_y == "*" else int(raw_y) / units
        xs.append(x)
        ys.append(y)
    if not xs:
        continue
    segments += 1
    low_x, high_x, low_y, high_y = min(xs), max(xs), min(ys), max(ys)
    for x1, y1, x2, y2, metals in boxes:
        if metal in metals and low_x <= x2 and high_x >= x1 and low_y <= y2 and high_y >= y1:
            found.add(net)
if not units or not segments:
    sys.exit(f"blockers: no routed wire read from {def_path}")
for name in sorted(found):
    print(name)
