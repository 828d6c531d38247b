"""Compares the hand-off views of release 2.1 with those of release 2.0, which they replace file for file.

usage: compare_views.py [--moves] OLD_FOLDER NEW_FOLDER OUT_FOLDER

The LEF outline, pins and supply pins must be equal, and so must both SDC files but for the reference pin of a
port budget, which each layout picks from its own clock arrival and which is only counted. The Liberty views must
have the same arcs. Each arc is listed with its change in OUT_FOLDER/liberty_CORNER.txt, and every arc that moves by
more than 2% in OUT_FOLDER/moved_arcs.txt, the largest also below.

With --moves, for a release laid out anew with the same pins (4.0 against 1.3), the outline and the pin positions
are listed rather than failed, each pin in OUT_FOLDER/pins.txt, by the derivative's comparison of the LEF: pin names,
directions, uses, layers and shape sizes and the supply pins must still be equal.
"""
import importlib.util
import math
import os
import sys

MOVE = 0.02

# The 2.0 comparison is loaded by path, since both scripts share one name.
here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("grade133_views", os.path.join(here, "..", "grade133", "compare_views.py"))
views = importlib.util.module_from_spec(spec)
spec.loader.exec_module(views)
spec = importlib.util.spec_from_file_location("derivative_views", os.path.join(here, "..", "x2", "compare_views.py"))
derivative = importlib.util.module_from_spec(spec)
spec.loader.exec_module(derivative)
# The derivative's comparison loads a copy of 2.0's of its own, so its failures are sent to the one that the
# verdict counts.
derivative.grade = views
derivative.fail = views.fail


def arc_name(key):
    return " ".join(part for part in key if part)


def list_moved(old_path, new_path, corner, listing, shown=10):
    old = views.read_arcs(old_path)
    new = views.read_arcs(new_path)
    moved = []
    for key in sorted(set(old) & set(new)):
        old_value, new_value = old[key], new[key]
        if old_value is not None and new_value is not None and abs(new_value - old_value) > MOVE * abs(old_value):
            moved.append((key, old_value, new_value))

    # largest relative change first; an arc that leaves zero counts as the largest
    def change(item):
        key, old_value, new_value = item
        return abs(new_value - old_value) / abs(old_value) if old_value else float("inf")

    lines = []
    for key, old_value, new_value in sorted(moved, key=change, reverse=True):
        percent = f"{100 * (new_value - old_value) / abs(old_value):+.1f}%" if old_value else "from zero"
        lines.append(f"{arc_name(key)} {corner} {old_value:.5f} {new_value:.5f} {new_value - old_value:+.5f} {percent}")
    listing.writelines(line + "\n" for line in lines)
    print(f"compare liberty: {corner}: {len(moved)} of {len(set(old) & set(new))} arcs moved by more than {MOVE:.0%}, "
          f"listed in {listing.name}{f', the {shown} largest here' if len(moved) > shown else ''}")
    for line in lines[:shown]:
        print(f"compare liberty: moved {line}")
    return len(moved), len(set(old) & set(new))


def list_pin_moves(placed, shown=10):
    """The largest pin moves, and the summary of the outline and the pins."""
    old_size, new_size, signals, moves = placed
    distances = sorted(((math.dist(old_centre, new_centre), name, old_edge, old_centre, new_edge, new_centre)
                        for name, old_edge, old_centre, new_edge, new_centre in moves),
                       key=lambda entry: (-entry[0], entry[1]))
    for distance, name, old_edge, old_centre, new_edge, new_centre in distances[:shown]:
        print(f"compare lef: moved {name} {old_edge} {old_centre[0]:.3f} {old_centre[1]:.3f} -> {new_edge} "
              f"{new_centre[0]:.3f} {new_centre[1]:.3f} by {distance:.3f} um")
    largest = f", the largest by {distances[0][0]:.3f} um ({distances[0][1]})" if distances else ""
    return (f"outline {old_size[0]:g} x {old_size[1]:g} -> {new_size[0]:g} x {new_size[1]:g} um, "
            f"{len(moves)} of {signals} signal pins moved{largest}")


def main(old_folder, new_folder, out_folder, pin_moves=False):
    os.makedirs(out_folder, exist_ok=True)
    if pin_moves:
        pins = list_pin_moves(derivative.compare_lef(f"{old_folder}/pxc.lef", "pxc", f"{new_folder}/pxc.lef", "pxc",
                                                     out_folder))
    else:
        views.compare_lef(old_folder, new_folder)

    # both SDC files against the period of 2.0, so that every value must stay as it was
    old_func = f"{old_folder}/pxc_func.sdc"
    period = views.core_period(views.sdc_lines(old_func), old_func)
    views.compare_sdc(old_func, f"{new_folder}/pxc_func.sdc", "func", periods=(period, period))
    views.compare_sdc(f"{old_folder}/pxc_shift.sdc", f"{new_folder}/pxc_shift.sdc", "shift", periods=(50.0, 50.0))

    # every arc with its change by the 2.0 comparison, then those that move by more than 2%
    moved = compared = 0
    with open(os.path.join(out_folder, "moved_arcs.txt"), "w") as listing:
        listing.write("# pin related type sense early, corner, old, new, change (ns, largest first table entry)\n")
        for corner in ("slow", "fast"):
            old_view, new_view = f"{old_folder}/pxc_{corner}.lib", f"{new_folder}/pxc_{corner}.lib"
            views.compare_liberty(old_view, new_view, out_folder, corner)
            corner_moved, corner_compared = list_moved(old_view, new_view, corner, listing)
            moved, compared = moved + corner_moved, compared + corner_compared
    if not pin_moves:
        return views.verdict(f"outline, pins, supply pins and SDC equal, the same Liberty arcs, {moved} of them moved "
                             f"by more than {MOVE:.0%}")
    return views.verdict(f"pin names, directions and layers, supply pins and SDC equal, the same Liberty arcs, "
                         f"{moved} of {compared} moved by more than {MOVE:.0%}, {pins}")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    pin_moves = arguments[:1] == ["--moves"]
    if pin_moves:
        arguments = arguments[1:]
    if len(arguments) != 3:
        sys.exit(__doc__)
    sys.exit(main(*arguments, pin_moves=pin_moves))
