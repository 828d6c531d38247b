"""Measures how far each register of the block lies from the nearest spare cell of each type of the mix.

usage: reach.py LAYOUT.def CELLS.lef LIMIT_UM [TYPE=PATTERN ...]

Registers are the placed flip-flops that are not spares. Spares are the cells named spare_<cluster>_<kind>_<n>;
a type of the mix is met by a spare whose cell matches its pattern. Distances run from cell centre to cell
centre, in x plus y, since a wire to a spare and back runs along the routing grid. The check fails if a
register has no spare of some type within LIMIT_UM, or if any type has no spare at all.
"""
import re
import sys
from fnmatch import fnmatch

REGISTER_CELLS = ("sg13g2_sdfrbp_*", "sg13g2_dfrbp_*", "sg13g2_sdfbbp_*", "sg13g2_dfrbpq_*")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def cell_sizes(lef_path):
    sizes = {}
    name = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path):
    units = None
    inside = False
    with open(def_path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                inside = True
            elif text.startswith("END COMPONENTS"):
                return
            elif inside and text.startswith("-"):
                match = COMPONENT.match(text)
                if match:
                    yield units, match.groups()


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    def_path, lef_path, limit = argv[0], argv[1], float(argv[2])
    types = dict(item.split("=", 1) for item in argv[3:])
    if not types:
        sys.exit("reach: no types of the mix given")
    sizes = cell_sizes(lef_path)

    registers = []
    spares = {kind: [] for kind in types}
    clusters = set()
    read = 0
    for units, (name, master, x, y, orient) in components(def_path):
        read += 1
        spare = name.startswith("spare_")
        register = any(fnmatch(master, pattern) for pattern in REGISTER_CELLS)
        if not spare and not register:
            continue
        if master not in sizes:
            sys.exit(f"reach: no size for {master} in {lef_path}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (int(x) / units + width / 2, int(y) / units + height / 2)
        if spare:
            cluster = name[len("spare_"):].split("_")[0]
            clusters.add(cluster)
            for kind, pattern in types.items():
                if fnmatch(master, pattern):
                    spares[kind].append((centre, name))
        else:
            registers.append((centre, name))
    if not read or not registers:
        sys.exit(f"reach: no placed components or no registers read from {def_path}")

    failed = 0
    for kind, cells in spares.items():
        if not cells:
            print(f"reach: FAIL no spare of type {kind} ({types[kind]})")
            failed += 1
            continue
        worst = (0.0, None, None)
        beyond = 0
        for (rx, ry), register in registers:
            distance, spare = min((abs(rx - sx) + abs(ry - sy), spare) for (sx, sy), spare in cells)
            if distance > worst[0]:
                worst = (distance, register, spare)
            if distance > limit:
                beyond += 1
        verdict = "FAIL" if beyond else "pass"
        failed += bool(beyond)
        print(f"reach: {verdict} {kind}: {len(cells)} spares, worst {worst[0]:.1f} um from {worst[1]} to {worst[2]}, "
              f"{beyond} registers beyond {limit:g} um")
    print(f"reach: {len(registers)} registers, {len(clusters)} clusters, limit {limit:g} um, "
          f"{'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
