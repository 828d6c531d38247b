"""Plans the spare clusters of the speed grade on its global placement.

usage: spare_clusters.py [--lane-span] [--final FINAL.def] PLACED.def REACH_UM SPREAD_UM LEF...

Every register must lie within REACH_UM of a spare of each type, and a cluster's spares lie up to
SPREAD_UM from its centre, so a register is planned within REACH_UM - SPREAD_UM of a centre. Centres
stand on tracks that follow the data flow: one along each lane's pipeline rows, one up the west end
column and one up the east end column. Each register is served by the track nearest it, and each
track gets the fewest centres that serve its registers (points covering intervals, taken from the
east or north end of each). A centre goes only where the four rows of its cluster exist, outside
every placement blockage and clear of the slice registers, which
placement has locked. The track positions are moved in steps of 5 um
while the count falls. It prints the table for the grade's settings; spares already in the DEF are
ignored, and eco/change2/reach.py judges the layout. With --lane-span each lane's track starts midway
between its lowest and highest register, for lanes with capture rows on both sides of their band, whose
stage columns leave no free centre at their own mean height. Registers still move after the global placement
(detailed placement, clock tree, repair), up to 64 um in the layouts of change 4. With --final, the table
planned on the global placement gets further centres on the same tracks for every register whose place in
FINAL.def, an earlier final layout of the release, lies beyond the radius from every centre, so that the
table holds where the layout put the registers as well. The other centres stay where they were, and with
them the rest of the layout.
"""
import math
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "change2"))
from reach import cell_sizes  # noqa: E402

ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)")
RECT = re.compile(r"^-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
REGISTER = re.compile(r"^sg13g2_(s?dfrbp|sdfbbp|dfrbpq)_")
# half the width of the widest block, and the height of the four rows
HALF_WIDTH = 14.0
ROWS = 4
STEP = 5.0


def read_layout(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        sizes.update(cell_sizes(path))
    units, rows, blockages, registers, macros = None, [], [], [], []
    section = None
    for line in open(def_path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("BLOCKAGES "):
            section = "blockages"
        elif text.startswith("COMPONENTS "):
            section = "components"
        elif text.startswith("END "):
            section = None
        elif text.startswith("ROW "):
            match = ROW.match(text)
            if not match:
                sys.exit(f"spare plan: row not read: {text}")
            x, y, count, step = (int(value) for value in match.groups())
            rows.append((x, y, x + count * step))
        elif section == "blockages" and text.startswith("- PLACEMENT"):
            match = RECT.match(text)
            if not match:
                sys.exit(f"spare plan: blockage not read: {text}")
            blockages.append(tuple(int(value) for value in match.groups()))
        elif section == "components" and text.startswith("-"):
            match = COMPONENT.match(text)
            if not match:
                continue
            name, master, status, x, y = match.groups()
            if master.startswith("RM_IHPSG13"):
                macros.append((int(x) / units, sizes[master][0]))
            if name.startswith("spare_") or not REGISTER.match(master):
                continue
            width, height = sizes[master]
            registers.append((name.replace("\\", ""), int(x) / units + width / 2, int(y) / units + height / 2,
                              status == "FIXED"))
    if not units or not rows or not registers or not macros:
        sys.exit(f"spare plan: no units, rows, registers or macros in {def_path}")
    rows = [(x / units, y / units, end / units) for x, y, end in rows]
    blockages = [tuple(value / units for value in rect) for rect in blockages]
    height = sizes["sg13g2_inv_1"][1]
    return rows, blockages, registers, macros, height


# the part of the data flow that a register belongs to
def group(name):
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.(.*)", name)
    if not lane:
        unit = name.split(".")[0]
        return None, {"u_input": "input", "u_control": "control", "u_output": "output"}.get(unit, "register")
    rest = lane.group(2)
    for pattern, label in (("u_combiner", "combiner"), ("u_line_buffer", "linebuffer"), ("u_resolver", "resolver"),
                           ("capture_", "capture"), ("write_", "writeback"), (r"stage[12]_", "entry"),
                           ("g_beat_right", "entry"), (r"stage[34]_", "resolver")):
        if re.match(pattern, rest):
            return int(lane.group(1)), label
    return int(lane.group(1)), "lane"


class Site:
    """Whether a cluster can stand at a centre: its rows there, no blockage, no register."""

    def __init__(self, rows, blockages, registers, height):
        self.rows = {}
        for x, y, end in rows:
            self.rows.setdefault(round(y, 3), []).append((x, end))
        self.row_ys = sorted(self.rows)
        self.blockages = blockages
        self.registers = {}
        for name, x, y, fixed in registers:
            if not fixed:
                continue
            self.registers.setdefault((int(x // 50), int(y // 50)), []).append((x, y))
        self.height = height

    def free(self, cx, cy):
        index = min(range(len(self.row_ys)), key=lambda i: abs(self.row_ys[i] - (cy - ROWS * self.height / 2)))
        ys = self.row_ys[index:index + ROWS]
        if len(ys) < ROWS:
            return False
        if any(abs(b - a - self.height) > 1e-3 for a, b in zip(ys, ys[1:])):
            return False
        left, right = cx - HALF_WIDTH, cx + HALF_WIDTH
        bottom, top = ys[0], ys[-1] + self.height
        for y in ys:
            if not any(start <= left and right <= end for start, end in self.rows[y]):
                return False
        for x1, y1, x2, y2 in self.blockages:
            if x1 < right and x2 > left and y1 < top and y2 > bottom:
                return False
        near = [point for i in range(int((left - 10) // 50), int((right + 10) // 50) + 1)
                for j in range(int((bottom - 2) // 50), int((top + 2) // 50) + 1) for point in self.registers.get((i, j), [])]
        return not any(left - 9.2 < x < right + 9.2 and bottom - 1.9 < y < top + 1.9 for x, y in near)


def cover(registers, tracks, spans, limit, site):
    """Centres on each track; None if some register cannot be served."""
    served = {key: [] for key in tracks}
    for name, x, y, fixed in registers:
        best = None
        for key, (axis, position) in tracks.items():
            low, high = spans[key]
            along, across = (x, y) if axis == "x" else (y, x)
            if not low <= along <= high:
                continue
            slack = limit - abs(across - position)
            if best is None or slack > best[0]:
                best = (slack, key, along)
        if best is None or best[0] < 0:
            cover.failure = f"{name} at {x:.0f}, {y:.0f} um is beyond every track"
            return None
        slack, key, along = best
        served[key].append((along - slack, along + slack))
    centres = {}
    for key, intervals in served.items():
        axis, position = tracks[key]
        points = []
        for low, high in sorted(intervals, key=lambda interval: interval[1]):
            if any(low <= point <= high for point in points):
                continue
            # whole um, as the table prints them, so that the flow places what was judged free
            point = math.floor(high)
            while point >= low:
                if site.free(point, position) if axis == "x" else site.free(position, point):
                    break
                point -= 1.0
            if point < low:
                cover.failure = f"no free centre on track {key} from {low:.0f} to {high:.0f} um"
                return None
            points.append(point)
        centres[key] = points
    return centres


def main(def_path, reach, spread, *lef_paths, lane_span=False, final_path=None):
    rows, blockages, registers, macros, height = read_layout(def_path, lef_paths)
    placed = len(registers)
    final = []
    if final_path:
        final = read_layout(final_path, lef_paths)[2]
        if {name for name, x, y, fixed in final} != {name for name, x, y, fixed in registers}:
            sys.exit(f"spare plan: the registers of {final_path} are not those of {def_path}")
    limit = float(reach) - float(spread)
    site = Site(rows, blockages, registers, height)
    west = min(x for x, width in macros)
    east = max(x + width for x, width in macros)

    # first tracks: the mean height of each lane's pipeline registers, the middle of each end column
    tracks, spans = {}, {}
    lanes = sorted({group(name)[0] for name, x, y, fixed in registers} - {None})
    for lane in lanes:
        if lane_span:
            ys = [y for name, x, y, fixed in registers if group(name)[0] == lane]
            ys = [min(ys), max(ys)]
        else:
            ys = [y for name, x, y, fixed in registers if group(name)[0] == lane and group(name)[1] in ("entry", "resolver", "combiner")]
        tracks[f"lane{lane}"] = ("x", round(sum(ys) / len(ys) / STEP) * STEP)
        spans[f"lane{lane}"] = (west, float("inf"))
    for key, side in (("west", [x for name, x, y, fixed in registers if x < west]),
                      ("east", [x for name, x, y, fixed in registers if x > east])):
        tracks[key] = ("y", round((min(side) + max(side)) / 2 / STEP) * STEP)
    spans["west"] = (float("-inf"), float("inf"))
    spans["east"] = (float("-inf"), float("inf"))

    def count(trial):
        centres = cover(registers, trial, spans, limit, site)
        return float("inf") if centres is None else sum(len(points) for points in centres.values())

    best = count(tracks)
    moved = True
    while moved:
        moved = False
        for key in tracks:
            for step in (-4 * STEP, -2 * STEP, -STEP, STEP, 2 * STEP, 4 * STEP):
                trial = dict(tracks)
                trial[key] = (tracks[key][0], tracks[key][1] + step)
                value = count(trial)
                if value < best:
                    best, tracks, moved = value, trial, True
    if best == float("inf"):
        sys.exit(f"spare plan: FAIL no cover within {limit:g} um: {cover.failure}")
    centres = cover(registers, tracks, spans, limit, site)

    # registers whose final place no centre serves, and the centres added for them
    def served(x, y):
        for key, points in centres.items():
            axis, position = tracks[key]
            for point in points:
                cx, cy = (point, position) if axis == "x" else (position, point)
                if abs(cx - x) + abs(cy - y) <= limit:
                    return True
        return False
    moved = [register for register in final if not served(register[1], register[2])]
    added = 0
    if moved:
        extra = cover(moved, tracks, spans, limit, site)
        if extra is None:
            sys.exit(f"spare plan: FAIL no cover of the final places within {limit:g} um: {cover.failure}")
        for key, points in extra.items():
            centres[key] = sorted(centres[key] + points)
            added += len(points)
    if final_path:
        print(f"spare plan: {len(moved)} registers of {final_path} beyond {limit:g} um from every centre, "
              f"{added} centres added for them")
    registers = registers + final

    # names from the registers that each centre serves
    table = []
    names = Counter()
    for key, points in centres.items():
        axis, position = tracks[key]
        for point in sorted(points):
            x, y = (point, position) if axis == "x" else (position, point)
            near = Counter(group(name)[1] for name, rx, ry, fixed in registers if abs(rx - x) + abs(ry - y) <= limit)
            labels = [label for label, number in near.most_common() if label != "capture"] or ["capture"]
            prefix = key if key.startswith("lane") else ""
            stem = prefix + labels[0]
            table.append((f"{stem}{names[stem]}", x, y))
            names[stem] += 1
    worst = max(min(abs(rx - x) + abs(ry - y) for name, x, y in table) for rname, rx, ry, fixed in registers)
    places = " at two places each" if final_path else ""
    print(f"spare plan: {len(table)} clusters for {placed} registers{places}, worst {worst:.1f} um from a "
          f"centre against {limit:g} um ({reach} um reach less {spread} um spread)")
    print("spare plan: tracks " + ", ".join(f"{key} {axis == 'x' and 'y' or 'x'} {position:g}"
                                            for key, (axis, position) in tracks.items()))
    print("set spare_clusters {")
    for name, x, y in table:
        print(f"    {name:<18} {x:6.0f} {y:6.0f}")
    print("}")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    lane_span = "--lane-span" in arguments
    arguments = [argument for argument in arguments if argument != "--lane-span"]
    final_path = None
    if "--final" in arguments:
        at = arguments.index("--final")
        if at + 1 >= len(arguments):
            sys.exit(__doc__)
        final_path = arguments[at + 1]
        del arguments[at:at + 2]
    if len(arguments) < 4:
        sys.exit(__doc__)
    main(*arguments, lane_span=lane_span, final_path=final_path)
