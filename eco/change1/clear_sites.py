"""Lists the stretches of each cell row that signal wiring on Metal1 and Via1 keeps from a new cell.

usage: clear_sites.py ROUTED.def OUT.txt [--metal2]

A new cell's pins and inner shapes are on Metal1, so a wire of another net there, or a Via1 landing
on it, has to be rerouted. With --metal2, other nets' Metal2 and Via2 count too, since the wires to a
new cell's pins come up on Metal2. Each output line is "row_y x_start x_end" in database units, the
wires' extent widened by the Metal1 spacing.
"""
import re
import sys

M1_HALF_WIDTH = 80
M2_HALF_WIDTH = 100
VIA1_HALF_SIZE = 155
SPACING = 180
ROW_HEIGHT = 3780

point_re = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def shapes(statement, metal2=False):
    """Metal1 and Via1 boxes of one routing statement of a net, and Metal2 and Via2 ones if asked."""
    layer_match = re.match(r"\s*(?:\+\s*ROUTED|NEW)\s+(\S+)", statement)
    if not layer_match:
        return
    layer = layer_match.group(1)
    points = []
    for x, y in point_re.findall(statement.split("RECT")[0]):
        last_x, last_y = points[-1] if points else (None, None)
        points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
    if not points:
        return
    via = re.search(r"\)\s+(Via\w+)", statement)
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
    checked = [("Metal1", M1_HALF_WIDTH, "Via1", ("Metal1", "Metal2"))]
    if metal2:
        checked.append(("Metal2", M2_HALF_WIDTH, "Via2", ("Metal2", "Metal3")))
    for metal, half_width, cut, cut_layers in checked:
        if layer == metal and rect:
            x, y = points[0]
            left, bottom, right, top = map(int, rect.groups())
            yield (x + left, y + bottom, x + right, y + top)
        elif layer == metal and len(points) >= 2:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            yield (min(xs) - half_width, min(ys) - half_width, max(xs) + half_width, max(ys) + half_width)
        if via and via.group(1).startswith(cut) and layer in cut_layers:
            x, y = points[-1]
            yield (x - VIA1_HALF_SIZE, y - VIA1_HALF_SIZE, x + VIA1_HALF_SIZE, y + VIA1_HALF_SIZE)


def main(def_path, out_path, *options):
    metal2 = "--metal2" in options
    row_ys = set()
    blocked = []
    in_nets = False
    with open(def_path) as file:
        for line in file:
            if line.startswith("ROW "):
                row_ys.add(int(line.split()[4]))
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("+ ROUTED") or text.startswith("NEW"):
                    blocked.extend(shapes(text, metal2))
    if not row_ys or not blocked:
        sys.exit(f"clear sites: no rows or no wiring read from {def_path}")

    rows = sorted(row_ys)
    lines = []
    for left, bottom, right, top in blocked:
        for row_y in rows:
            if row_y < top + SPACING and row_y + ROW_HEIGHT > bottom - SPACING:
                lines.append(f"{row_y} {left - SPACING} {right + SPACING}")
    with open(out_path, "w") as file:
        file.write("\n".join(sorted(set(lines), key=lambda text: tuple(map(int, text.split())))) + "\n")
    print(f"clear sites: {len(blocked)} wiring shapes, {len(set(lines))} blocked stretches in {len(rows)} rows")


if __name__ == "__main__":
    main(*sys.argv[1:])
