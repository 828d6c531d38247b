"""Compares the hand-off views of a speed grade with those of the release that it replaces.

usage: compare_views.py OLD_FOLDER NEW_FOLDER OUT_FOLDER

The LEF outline, pins and supply pins must be equal. The functional SDC may differ only in the period
of clk_core and in what the constraints derive from it (the scan port budget of 0.4 periods and the
set_max_delay bounds of one period), which must follow it, and the shift SDC not at all. The reference
pin of a port budget is chosen from each layout's own clock arrival and is only counted. The Liberty
views must have the same arcs, and each arc is listed with its change in OUT_FOLDER/liberty_CORNER.txt.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "change1"))
from compare_views import read_macro  # noqa: E402

SCAN_BUDGET = 0.4
number_re = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
reference_re = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")
failures = []


def fail(message):
    failures.append(message)
    print(f"compare views: FAIL {message}")


# LEF
def compare_lef(old_folder, new_folder):
    old = read_macro(f"{old_folder}/pxc.lef")
    new = read_macro(f"{new_folder}/pxc.lef")
    old_size = [line for line in old["header"] if line.startswith("SIZE")]
    new_size = [line for line in new["header"] if line.startswith("SIZE")]
    if not old_size or old_size != new_size:
        fail(f"lef outline {old_size} against {new_size}")
    antenna_changes = 0
    moved = []
    for key in sorted(set(old) | set(new)):
        if not key.startswith("pin "):
            continue
        if key not in old or key not in new:
            fail(f"lef {key} only in the {'new' if key in new else 'old'} views")
            continue
        old_shape = [line for line in old[key] if not line.startswith("ANTENNA")]
        new_shape = [line for line in new[key] if not line.startswith("ANTENNA")]
        if old_shape != new_shape:
            moved.append(key[4:])
            if len(moved) <= 10:
                fail(f"lef {key} differs: {len(old_shape)} lines against {len(new_shape)}")
                for old_line, new_line in zip(old_shape, new_shape):
                    if old_line != new_line:
                        print(f"  old: {old_line}\n  new: {new_line}")
                        break
        if [line for line in old[key] if line.startswith("ANTENNA")] != \
                [line for line in new[key] if line.startswith("ANTENNA")]:
            antenna_changes += 1
    if len(moved) > 10:
        fail(f"lef {len(moved)} pins differ in all, {len(moved) - 10} more than those above")
    pins = [key for key in new if key.startswith("pin ")]
    supplies = [key for key in pins if key in ("pin VDD", "pin VSS")]
    if len(supplies) != 2:
        fail(f"lef supply pins {supplies}, not VDD and VSS")
    print(f"compare lef: outline {new_size[0] if new_size else 'missing'}, {len(pins)} pins with "
          f"{len(supplies)} supply pins compared by shape, layer, direction and use")
    print(f"compare lef: {antenna_changes} pins with new antenna areas (their drivers and wires are the new layout's)")
    if old.get("obstructions") != new.get("obstructions"):
        print("compare lef: the obstructions differ")


# SDC
def sdc_lines(path):
    lines = []
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    for raw in text.splitlines():
        line = " ".join(raw.split())
        if line and not line.startswith("#"):
            lines.append(line)
    return lines


def core_period(lines, path):
    for line in lines:
        found = re.match(r"create_clock -name clk_core -period (\S+) ", line)
        if found:
            return float(found.group(1))
    sys.exit(f"compare views: no clk_core in {path}")


def close(value, target):
    return abs(value - target) < 6e-5


def derived(line, period):
    """What the constraint takes from the core period, and the value it takes, or None."""
    if line.startswith("create_clock -name clk_core "):
        return "period", period
    if re.match(r"set_(input|output)_delay \S+ -clock \[get_clocks \{clk_core\}\] -max .*"
                r"\[get_ports \{scan_(in|out)\[\d+\]\}\]$", line):
        return "scan budget", SCAN_BUDGET * period
    if line.startswith("set_max_delay ") and any(close(float(value), period) for value in number_re.findall(line)):
        return "max delay", period
    return None


def compare_sdc(old_path, new_path, label, periods=None):
    old, new = sdc_lines(old_path), sdc_lines(new_path)
    if periods is None:
        periods = core_period(old, old_path), core_period(new, new_path)
    old_period, new_period = periods
    if len(old) != len(new):
        fail(f"sdc {label}: {len(old)} constraints against {len(new)}")
        return periods
    kinds = {"period": 0, "scan budget": 0, "max delay": 0}
    references = 0
    for old_line, new_line in zip(old, new):
        old_bare = reference_re.sub("-reference_pin REF", old_line)
        new_bare = reference_re.sub("-reference_pin REF", new_line)
        if old_bare != old_line and old_bare == new_bare and old_line != new_line:
            references += 1
        rule = derived(old_bare, old_period)
        if rule is None:
            if old_bare != new_bare:
                fail(f"sdc {label}: a change that the period does not explain")
                print(f"  old: {old_line}\n  new: {new_line}")
            continue

        # each value taken from the period must follow it, and nothing else may change
        kind, old_value = rule
        new_value = derived(new_bare, new_period)
        old_numbers, new_numbers = number_re.findall(old_bare), number_re.findall(new_bare)
        followed = number_re.sub("#", old_bare) == number_re.sub("#", new_bare) and new_value is not None
        for old_number, new_number in zip(old_numbers, new_numbers) if followed else []:
            if close(float(old_number), old_value):
                followed = followed and close(float(new_number), new_value[1])
            else:
                followed = followed and old_number == new_number
        if not followed:
            fail(f"sdc {label}: a {kind} constraint that does not follow the period")
            print(f"  old: {old_line}\n  new: {new_line}")
            continue
        kinds[kind] += 1
    print(f"compare sdc: {label}: {len(new)} constraints; clk_core period {old_period:g} -> {new_period:g} ns in "
          f"{kinds['period']}; scan port budget {SCAN_BUDGET * old_period:.4f} -> {SCAN_BUDGET * new_period:.4f} ns in "
          f"{kinds['scan budget']}; set_max_delay of one core period in {kinds['max delay']}; "
          f"{references} others differ in their reference pin alone")
    return periods


# Liberty
pin_re = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
table_re = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")


def read_arcs(path):
    """Each arc's largest first table entry (smallest slew and load), keyed by pin, related pin, type, sense
    and whether it holds the early times (the groups with an sdf_cond)."""
    arcs = {}
    pin = None
    depth = 0
    timing = None
    table = None
    with open(path) as file:
        for line in file:
            named = pin_re.match(line)
            if named:
                pin = named.group(1)
            if re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
                timing = {"depth": depth, "related": "", "type": "combinational", "sense": "", "early": "",
                          "values": []}
            elif timing is not None:
                attribute = re.match(r'^\s*(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;', line)
                if attribute:
                    timing[{"related_pin": "related", "timing_type": "type", "timing_sense": "sense"}[
                        attribute.group(1)]] = attribute.group(2).strip()
                if re.match(r"^\s*sdf_cond\s*:", line):
                    timing["early"] = "early"
                if table_re.match(line):
                    table = True
                elif table and "values" in line:
                    found = number_re.findall(line.split("values", 1)[1])
                    if not found:
                        sys.exit(f"compare views: unparsed values in {path}: {line.strip()}")
                    timing["values"].append(float(found[0]))
                    table = False
            depth += line.count("{") - line.count("}")
            if timing is not None and depth <= timing["depth"]:
                key = (pin, timing["related"], timing["type"], timing["sense"], timing["early"])
                if key in arcs:
                    sys.exit(f"compare views: arc {key} twice in {path}")
                arcs[key] = max(timing["values"]) if timing["values"] else None
                timing = None
                table = None
    if not arcs:
        sys.exit(f"compare views: no timing arcs in {path}")
    return arcs


def compare_liberty(old_path, new_path, out_folder, corner):
    old = read_arcs(old_path)
    new = read_arcs(new_path)
    for key in sorted(set(old) ^ set(new)):
        fail(f"liberty {corner}: arc {' '.join(part for part in key if part)} only in the "
             f"{'new' if key in new else 'old'} view")
    groups = {}
    listing = os.path.join(out_folder, f"liberty_{corner}.txt")
    with open(listing, "w") as file:
        file.write(f"# {corner}: pin related type sense early old new change (ns, largest first table entry)\n")
        for key in sorted(set(old) & set(new)):
            old_value, new_value = old[key], new[key]
            if old_value is None or new_value is None:
                file.write(f"{' '.join(part or '-' for part in key)} no table\n")
                continue
            change = new_value - old_value
            file.write(f"{' '.join(part or '-' for part in key)} {old_value:.5f} {new_value:.5f} {change:+.5f}\n")
            group = (re.sub(r"\[\d+\]$", "", key[0]), key[1] or "-", key[2] + (" early" if key[4] else ""))
            entry = groups.setdefault(group, {"arcs": 0, "old": old_value, "new": new_value, "least": change,
                                              "most": change})
            entry["arcs"] += 1
            entry["old"], entry["new"] = max(entry["old"], old_value), max(entry["new"], new_value)
            entry["least"], entry["most"] = min(entry["least"], change), max(entry["most"], change)
    print(f"compare liberty: {corner}: {len(new)} arcs in both views, each with its change in {listing}")
    print(f"compare liberty: {corner}: {'pin':<14} {'related':<9} {'type':<20} {'arcs':>5} {'old':>9} {'new':>9} "
          f"{'change from':>12} {'to':>9}")
    for (pin, related, kind), entry in sorted(groups.items()):
        print(f"compare liberty: {corner}: {pin:<14} {related:<9} {kind:<20} {entry['arcs']:>5} {entry['old']:>9.4f} "
              f"{entry['new']:>9.4f} {entry['least']:>+12.4f} {entry['most']:>+9.4f}")


def main(old_folder, new_folder, out_folder):
    os.makedirs(out_folder, exist_ok=True)
    compare_lef(old_folder, new_folder)
    periods = compare_sdc(f"{old_folder}/pxc_func.sdc", f"{new_folder}/pxc_func.sdc", "func")
    compare_sdc(f"{old_folder}/pxc_shift.sdc", f"{new_folder}/pxc_shift.sdc", "shift", periods=(50.0, 50.0))
    for corner in ("slow", "fast"):
        compare_liberty(f"{old_folder}/pxc_{corner}.lib", f"{new_folder}/pxc_{corner}.lib", out_folder, corner)
    return verdict("outline, pins and supply pins equal, the SDC differs only by the period, and the Liberty "
                   "arcs are the same")


def verdict(passed):
    if failures:
        print(f"compare views: FAIL, {len(failures)} failures above")
        return 1
    print(f"compare views: pass, {passed}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:4]))
