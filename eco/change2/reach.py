"""Measures how far each register of the block lies from the nearest spare cell of each type of the mix.

usage: reach.py LAYOUT.def CELLS.lef LIMIT_UM [TYPE=PATTERN ...] [--used-spares LIST] [--inventory FILE]

Registers are the placed flip-flops that are not spares. Spares are the cells named spare_<cluster>_<kind>_<n>;
a type of the mix is met by a spare whose cell matches its pattern. Distances run from cell centre to cell
centre, in x plus y, since a wire to a spare and back runs along the routing grid. The check fails if a
register has no spare of some type within LIMIT_UM, or if any type has no spare at all.

A fix in metal lists the spares that it uses (LIST). They leave the supply, and a used flop counts as a
register. With --inventory the measurement is a figure, not a check: it prints and writes to FILE the reach
of the unused spares, the unused spares of each cluster by type, and the registers that lost a type within
LIMIT_UM against the supply without the fix, and fails only when it cannot run.
"""
import argparse
import os
import re
import sys
from fnmatch import fnmatch

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import spares as used_spares  # noqa: E402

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
                if not match:
                    sys.exit(f"reach: FAIL component not read in {def_path}: {text}")
                yield units, match.groups()


# registers and spares with their centres, each spare with its cluster
def read_layout(def_path, lef_path):
    for path in (def_path, lef_path):
        if not os.path.isfile(path):
            sys.exit(f"reach: FAIL no file {path}")
    sizes = cell_sizes(lef_path)
    registers = []
    spares = []
    masters = {}
    read = 0
    for units, (name, master, x, y, orient) in components(def_path):
        read += 1
        spare = name.startswith("spare_")
        register = any(fnmatch(master, pattern) for pattern in REGISTER_CELLS)
        if not spare and not register:
            continue
        if master not in sizes:
            sys.exit(f"reach: no size for {master} in {lef_path}")
        masters[name] = master
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (int(x) / units + width / 2, int(y) / units + height / 2)
        if spare:
            spares.append((centre, name, master, name[len("spare_"):].split("_")[0]))
        else:
            registers.append((centre, name))
    if not read or not registers:
        sys.exit(f"reach: no placed components or no registers read from {def_path}")
    return registers, spares, masters


# the supply of each type, and the registers, once the used spares are taken out
def supply(registers, spares, types, used):
    cells = {kind: [] for kind in types}
    for centre, name, master, cluster in spares:
        if name in used:
            continue
        for kind, pattern in types.items():
            if fnmatch(master, pattern):
                cells[kind].append((centre, name))
    added = [(centre, name) for centre, name, master, cluster in spares
             if name in used and any(fnmatch(master, pattern) for pattern in REGISTER_CELLS)]
    return cells, registers + added


# a used spare flop is a register, never its own nearest spare
def nearest(registers, cells):
    return {register: min(((abs(rx - sx) + abs(ry - sy), spare) for (sx, sy), spare in cells if spare != register),
                          default=(float("inf"), None))
            for (rx, ry), register in registers}


def check(registers, cells, types, limit, clusters):
    failed = 0
    for kind, kind_cells in cells.items():
        if not kind_cells:
            print(f"reach: FAIL no spare of type {kind} ({types[kind]})")
            failed += 1
            continue
        worst = (0.0, None, None)
        beyond = 0
        for register, (distance, spare) in nearest(registers, kind_cells).items():
            if distance > worst[0]:
                worst = (distance, register, spare)
            if distance > limit:
                beyond += 1
        verdict = "FAIL" if beyond else "pass"
        failed += bool(beyond)
        print(f"reach: {verdict} {kind}: {len(kind_cells)} spares, worst {worst[0]:.1f} um from {worst[1]} to {worst[2]}, "
              f"{beyond} registers beyond {limit:g} um")
    print(f"reach: {len(registers)} registers, {len(clusters)} clusters, limit {limit:g} um, "
          f"{'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# what the fix leaves for the next one, against the supply before it
def inventory(registers, spares, types, limit, used, out_path):
    registers = [(centre, name.replace("\\", "")) for centre, name in registers]
    before, _ = supply(registers, spares, types, {})
    after, after_registers = supply(registers, spares, types, used)
    lines = [f"Spare inventory: {len(used)} spares used, {len(after_registers)} registers of which "
             f"{len(after_registers) - len(registers)} used spare flops, limit {limit:g} um", ""]

    reach_rows = []
    lost = []
    for kind in types:
        if not after[kind]:
            reach_rows.append((kind, f"0 of {len(before[kind])}", "--", "--", len(after_registers)))
            continue
        was = nearest(after_registers, before[kind]) if before[kind] else {}
        now = nearest(after_registers, after[kind])
        worst = max(now.items(), key=lambda item: item[1][0])
        beyond = sum(1 for distance, spare in now.values() if distance > limit)
        reach_rows.append((kind, f"{len(after[kind])} of {len(before[kind])}", f"{worst[1][0]:.1f}", worst[0], beyond))
        for register, (distance, spare) in now.items():
            if distance > limit and register in was and was[register][0] <= limit:
                lost.append((register, kind, f"{was[register][0]:.1f}", f"{distance:.1f}", spare))
    lines += ["Reach of the unused spares", ""]
    lines += table(("Type", "Unused", "Worst (um)", "Register", f"Beyond {limit:g} um"), reach_rows)

    cluster_names = sorted({cluster for centre, name, master, cluster in spares})
    cluster_rows = []
    for cluster in cluster_names:
        counts = []
        for kind, pattern in types.items():
            total = sum(1 for centre, name, master, owner in spares if owner == cluster and fnmatch(master, pattern))
            left = sum(1 for centre, name, master, owner in spares
                       if owner == cluster and fnmatch(master, pattern) and name not in used)
            counts.append(str(left) if left == total else f"{left} of {total}")
        cluster_rows.append((cluster, *counts))
    lines += ["", "Unused spares by cluster", ""]
    lines += table(("Cluster", *types), cluster_rows)

    groups = {}
    for register, kind, was_distance, now_distance, spare in lost:
        group = groups.setdefault(re.sub(r"\[\d+\]$", "[*]", register.split("$")[0]), [set(), set()])
        group[0].add(register)
        group[1].add(kind)
    group_rows = [(group, len(names), " ".join(kind for kind in types if kind in kinds))
                  for group, (names, kinds) in sorted(groups.items())]
    registers_lost = len({row[0] for row in lost})
    lines += ["", f"Registers that lost a type within {limit:g} um", ""]
    lines += table(("Registers", "Count", "Types lost"), group_rows) if lost else ["None."]
    lines += ["", f"{registers_lost} registers lost a type within {limit:g} um, {len(lost)} registers and types in all: "
              + (", ".join(f"{kind} {sum(1 for row in lost if row[1] == kind)}" for kind in types
                           if any(row[1] == kind for row in lost)) or "none")]
    summary = "\n".join(lines) + "\n"
    print(summary, end="")

    if lost:
        lines += ["", "Each register and type", ""]
        lines += table(("Register", "Type", "Before (um)", "After (um)", "Nearest unused"), sorted(lost))
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"reach: inventory written to {out_path}")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("design")
    parser.add_argument("cells")
    parser.add_argument("limit", type=float)
    parser.add_argument("types", nargs="*")
    parser.add_argument("--used-spares", default="")
    parser.add_argument("--inventory")
    args = parser.parse_args(argv)
    types = dict(item.split("=", 1) for item in args.types)
    if not types:
        sys.exit("reach: no types of the mix given")
    try:
        used = used_spares.read_used(args.used_spares)
    except used_spares.UsedSparesError as error:
        sys.exit(f"reach: FAIL {error}")
    if args.inventory and not used:
        sys.exit("reach: FAIL an inventory needs the list of used spares")

    registers, spares, masters = read_layout(args.design, args.cells)
    wrong = used_spares.check_cells(used, masters, args.design)
    if wrong:
        sys.exit("\n".join(f"reach: FAIL {line}" for line in wrong))
    if args.inventory:
        return inventory(registers, spares, types, args.limit, used, args.inventory)
    cells, registers = supply(registers, spares, types, used)
    clusters = {cluster for centre, name, master, cluster in spares}
    return check(registers, cells, types, args.limit, clusters)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
