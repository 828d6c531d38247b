"""Capacitance of routed wire per um, from a sign-off run's parasitics and the routed DEF.

usage: wire_capacitance.py ROUTED.def CORNER.spef [MIN_LENGTH_UM]

Fits each net's total capacitance against its routed length (segments of the DEF's NETS, vias not
counted) over the nets longer than MIN_LENGTH_UM (default 200), and prints the slope in fF per um. The
SPEF's C_UNIT is applied, so a corner's scaling is included.
"""
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routed_lengths(def_path):
    lengths = {}
    units = None
    inside = False
    net = None
    for line in open(def_path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("NETS "):
            inside = True
        elif text.startswith("END NETS"):
            break
        elif inside and text.startswith("- "):
            net = text.split()[1]
            lengths[net] = 0.0
        elif inside and net and (text.startswith("+ ROUTED") or text.startswith("NEW")):
            last = None
            for x, y in POINT.findall(text.split("RECT")[0]):
                if last is None:
                    last = (float(x), float(y))
                    continue
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                lengths[net] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
    if not units or not lengths:
        sys.exit(f"wire capacitance: no units or no routed nets in {def_path}")
    return {name: length / units for name, length in lengths.items()}


def net_capacitances(spef_path):
    names, caps = {}, {}
    scale = None
    for line in open(spef_path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
        elif line.startswith("*") and line[1:2].isdigit() and not caps:
            key, _, name = line.partition(" ")
            names[key] = name.strip()
        elif line.startswith("*D_NET"):
            _, key, value = line.split()[:3]
            caps[names.get(key, key)] = float(value)
    if scale is None or not caps:
        sys.exit(f"wire capacitance: no C_UNIT or no nets in {spef_path}")
    return {name: value * scale for name, value in caps.items()}


def main(def_path, spef_path, min_length="200"):
    lengths = routed_lengths(def_path)
    caps = net_capacitances(spef_path)
    pairs = [(lengths[name], cap) for name, cap in caps.items()
             if name in lengths and lengths[name] > float(min_length)]
    if len(pairs) < 10:
        sys.exit(f"wire capacitance: only {len(pairs)} nets longer than {min_length} um matched")
    mean_x = sum(x for x, _ in pairs) / len(pairs)
    mean_y = sum(y for _, y in pairs) / len(pairs)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in pairs) / sum((x - mean_x) ** 2 for x, _ in pairs)
    print(f"wire capacitance: {slope:.4f} fF per um over {len(pairs)} nets longer than {min_length} um "
          f"(mean {mean_x:.0f} um, {mean_y:.1f} fF)")


if __name__ == "__main__":
    main(*sys.argv[1:])
