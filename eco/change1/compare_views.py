"""Compares the hand-off views of two releases of the block.

usage: compare_views.py OLD_FOLDER NEW_FOLDER

Prints every part of the LEF macro that differs. The size, the pins (shapes, layers, directions and
antenna areas) and the obstructions must be equal, since the chip's layout stands on them; any
difference there fails. The Liberty views must have the same pins and arcs in the same order, and
the largest change of a table value is printed.
"""
import re
import sys


def read_macro(path):
    """The macro's lines grouped as size, each pin, the obstructions and the rest."""
    parts = {}
    current = None
    in_macro = False
    with open(path) as file:
        for raw in file:
            line = " ".join(raw.split())
            if not line:
                continue
            if line.startswith("MACRO "):
                in_macro = True
                parts["header"] = []
                current = "header"
                continue
            if not in_macro:
                continue
            if line.startswith("END ") and current == "header" and len(line.split()) == 2:
                break
            pin = re.match(r"PIN (\S+)$", line)
            if pin:
                current = f"pin {pin.group(1)}"
                parts[current] = []
                continue
            if line == "OBS":
                current = "obstructions"
                parts[current] = []
                continue
            if current.startswith("pin ") and line == f"END {current[4:]}":
                current = "header"
                continue
            if current == "obstructions" and line == "END":
                current = "header"
                continue
            parts[current].append(line)
    if not parts or not any(key.startswith("pin ") for key in parts):
        sys.exit(f"compare lef: no macro with pins in {path}")
    return parts


number_re = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
pin_re = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')


def compare_liberty(old_path, new_path):
    """The largest difference of a value in the tables, in ns or pF, or None if the structure differs, with
    the count of changed lines and the largest difference under each pin."""
    with open(old_path) as old_file, open(new_path) as new_file:
        old_lines = old_file.read().splitlines()
        new_lines = new_file.read().splitlines()
    if len(old_lines) != len(new_lines):
        return None, 0
    largest = 0.0
    changed = 0
    by_pin = {}
    pin = None
    for old_line, new_line in zip(old_lines, new_lines):
        named = pin_re.search(old_line)
        if named:
            pin = named.group(1)
        if old_line == new_line:
            continue
        if number_re.sub("#", old_line) != number_re.sub("#", new_line):
            return None, changed, by_pin
        changed += 1
        for old_value, new_value in zip(number_re.findall(old_line), number_re.findall(new_line)):
            change = abs(float(old_value) - float(new_value))
            largest = max(largest, change)
            by_pin[pin] = max(by_pin.get(pin, 0.0), change)
    return largest, changed, by_pin


def main(old_folder, new_folder):
    old = read_macro(f"{old_folder}/pxc.lef")
    new = read_macro(f"{new_folder}/pxc.lef")
    failed = False
    for key in sorted(set(old) | set(new)):
        if old.get(key) == new.get(key):
            continue
        fixed = key.startswith("pin ") or key == "obstructions" or any(
            line.startswith("SIZE") for line in old.get(key, []) + new.get(key, []))
        added = [line for line in new.get(key, []) if line not in old.get(key, [])]
        removed = [line for line in old.get(key, []) if line not in new.get(key, [])]
        print(f"compare lef: {key} differs: {len(removed)} lines only in the old, {len(added)} only in the new")
        for line in removed[:5]:
            print(f"  old: {line}")
        for line in added[:5]:
            print(f"  new: {line}")
        failed = failed or fixed
    pins = sum(1 for key in new if key.startswith("pin "))
    if failed:
        print("compare lef: FAIL, size, pins or obstructions differ")
    else:
        print(f"compare lef: pass, size, {pins} pins and the obstructions are equal")

    for corner in ("slow", "fast"):
        largest, changed, by_pin = compare_liberty(f"{old_folder}/pxc_{corner}.lib", f"{new_folder}/pxc_{corner}.lib")
        if largest is None:
            print(f"compare liberty: {corner} FAIL, pins or arcs differ")
            failed = True
        else:
            print(f"compare liberty: {corner} pass, same pins and arcs, {changed} lines with new values, "
                  f"largest change {largest:.5f}")
            ranked = sorted(by_pin.items(), key=lambda item: -item[1])[:4]
            if ranked:
                print(f"compare liberty: {corner} largest by pin: "
                      + ", ".join(f"{name} {value:.5f}" for name, value in ranked))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
