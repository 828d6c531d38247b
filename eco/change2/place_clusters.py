"""Searches cluster centres for the spare cells of change 2 that keep every register near each type of the mix.

usage: place_clusters.py ROUTED.def CLEAR_SITES.txt CHANGE2.tcl [ITERATIONS]

It reads the cluster table and the blocks of change2.tcl, places each block as that script does (the nearest
run of fill cells that holds it whole, clear of other nets' Metal1 and Via1), and moves one centre at a time
while the worst distance from a register to the nearest spare of some type does not grow. Each centre stays
in the part of the block that its name gives (lane band, west or east column). It prints the table to paste
into change2.tcl; the edit's own plan step and eco/change2/reach.py judge the result.
"""
import random
import re
import sys

ROW_HEIGHT = 3780
SITE = 480
WINDOW = 120000
WIDTHS = {"sg13g2_sdfrbp_1": 18240, "sg13g2_mux2_1": 4800, "sg13g2_inv_1": 1440, "sg13g2_buf_2": 2400,
          "sg13g2_nand2_1": 1920, "sg13g2_nor2_1": 1920, "sg13g2_a21oi_1": 2400, "sg13g2_o21ai_1": 2400,
          "sg13g2_xor2_1": 3840, "sg13g2_xnor2_1": 3840, "sg13g2_a22oi_1": 2880, "sg13g2_tielo": 1920}
FILL = re.compile(r"^-\s+\S+\s+(sg13g2_fill_\d+)\s.*\(\s*(\d+)\s+(\d+)\s*\)")
FLOP = re.compile(r"^-\s+\S+\s+sg13g2_sdfrbp_1\s.*\(\s*(\d+)\s+(\d+)\s*\)")
FILL_WIDTH = {"sg13g2_fill_1": 480, "sg13g2_fill_2": 960, "sg13g2_fill_4": 1920, "sg13g2_fill_8": 3840}
# x ranges of the west column, the lane span and the east column, in um
REGIONS = {"lane": (345, 1970), "band": (345, 1970), "input": (30, 345), "control": (30, 345), "output": (1970, 2285)}


def read_layout(def_path):
    fills, registers = {}, []
    with open(def_path) as file:
        for line in file:
            text = line.strip()
            match = FILL.match(text)
            if match:
                x, y = int(match.group(2)), int(match.group(3))
                fills.setdefault(y, []).append((x, x + FILL_WIDTH[match.group(1)]))
                continue
            match = FLOP.match(text)
            if match:
                registers.append((int(match.group(1)) + 9120, int(match.group(2)) + ROW_HEIGHT // 2))
    return fills, registers


def clear_segments(fills, clear_path):
    blocked = {}
    for line in open(clear_path):
        y, start, end = map(int, line.split())
        blocked.setdefault(y, []).append((start, end))
    segments = []
    for y, cells in fills.items():
        cells.sort()
        runs = []
        for start, end in cells:
            if runs and runs[-1][1] == start:
                runs[-1][1] = end
            else:
                runs.append([start, end])
        stops = sorted(blocked.get(y, []))
        for start, end in runs:
            # free stretches of the run, on the site grid
            cursor = start
            for stop_start, stop_end in stops:
                if stop_end <= cursor or stop_start >= end:
                    continue
                if stop_start > cursor:
                    last = cursor + (stop_start - cursor) // SITE * SITE
                    if last > cursor:
                        segments.append((y, cursor, last))
                cursor = max(cursor, start + -(-(stop_end - start) // SITE) * SITE)
            if cursor < end:
                segments.append((y, cursor, end))
    return segments


def read_plan(script):
    text = open(script).read()
    table = re.search(r"set clusters \{(.*?)\}", text, re.S).group(1).split()
    clusters = [[table[i], float(table[i + 1]), float(table[i + 2])] for i in range(0, len(table), 3)]
    blocks = []
    body = re.search(r"set blocks \{(.*?)\n\}", text, re.S).group(1)
    for line in body.strip().splitlines():
        words = line.strip().strip("{}").split()
        blocks.append((words[0::2], words[1::2]))
    return clusters, blocks


def place(segments, centre, width, taken):
    cx, cy = centre
    best = None
    for y, start, end in segments:
        dy = abs(y + ROW_HEIGHT // 2 - cy)
        if dy > WINDOW or end - start < width or end < cx - WINDOW or start > cx + WINDOW:
            continue
        # the site whose block centre is nearest cx, kept inside the segment
        x = start + max(0, min((end - width - start) // SITE, round((cx - width / 2 - start) / SITE))) * SITE
        for candidate in (x, x - SITE, x + SITE):
            if candidate < start or candidate + width > end:
                continue
            if any(s < candidate + width and e > candidate for s, e in taken.get(y, [])):
                continue
            distance = abs(candidate + width / 2 - cx) + dy
            if best is None or distance < best[0]:
                best = (distance, candidate, y)
    return best


def spares_of(segments, clusters, blocks):
    """Centres of each spare kind: {kind: [(x, y), ...]}."""
    taken = {}
    kinds = {}
    for name, x_um, y_um in clusters:
        centre = (x_um * 1000, y_um * 1000)
        for kind_names, cells in blocks:
            width = sum(WIDTHS[cell] for cell in cells) + WIDTHS["sg13g2_tielo"]
            spot = place(segments, centre, width, taken)
            if spot is None:
                return None
            _, x, y = spot
            taken.setdefault(y, []).append((x, x + width))
            for kind, cell in zip(kind_names, cells):
                kinds.setdefault(kind, []).append((x + width / 2, y + ROW_HEIGHT / 2))
    return kinds


def worst(registers, kinds):
    value = 0
    for spares in kinds.values():
        for rx, ry in registers:
            value = max(value, min(abs(rx - sx) + abs(ry - sy) for sx, sy in spares))
    return value


def allowed(name, x, y):
    for prefix, (low, high) in REGIONS.items():
        if name.startswith(prefix):
            return low <= x <= high and 30 <= y <= 1415
    return False


def main(def_path, clear_path, script, iterations="300"):
    fills, registers = read_layout(def_path)
    segments = clear_segments(fills, clear_path)
    clusters, blocks = read_plan(script)
    sample = registers
    best = worst(sample, spares_of(segments, clusters, blocks))
    print(f"place clusters: {len(segments)} clear stretches, start {best / 1000:.1f} um")
    random.seed(1)
    for _ in range(int(iterations)):
        index = random.randrange(len(clusters))
        name, x, y = clusters[index]
        x += random.choice((-40, -20, -10, 10, 20, 40))
        y += random.choice((-40, -20, -10, 0, 10, 20, 40))
        if not allowed(name, x, y):
            continue
        trial = [list(item) for item in clusters]
        trial[index] = [name, x, y]
        kinds = spares_of(segments, trial, blocks)
        if kinds is None:
            continue
        value = worst(sample, kinds)
        if value <= best:
            best, clusters = value, trial
    print(f"place clusters: worst {worst(registers, spares_of(segments, clusters, blocks)) / 1000:.1f} um over all registers")
    for name, x, y in clusters:
        print(f"    {name:<13} {x:5.0f} {y:5.0f}")


if __name__ == "__main__":
    main(*sys.argv[1:])
