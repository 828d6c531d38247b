import csv
import sys

from records import figure
from unit_names import unit_of

folder = sys.argv[1]
title = sys.argv[2]

GROUPS = ["sequential", "clock", "combinational", "macro"]


def fail(message):
    sys.exit(f"power-report: FAIL {message}")


groups = {}
with open(f"{folder}/groups.tsv") as file:
    rows = list(csv.reader(file, delimiter="\t"))
if rows[0] != ["group", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{folder}/groups.tsv has an unknown header")
for row in rows[1:]:
    if len(row) != 5:
        fail(f"{folder}/groups.tsv: unparsed line {row}")
    groups[row[0]] = [figure(value, f"group {row[0]}", "power-report") for value in row[1:]]
for group in ["total", "sequential", "combinational", "macro"]:
    if group not in groups or groups[group][3] <= 0:
        fail(f"group {group} has no power")

units = {}
sums = {group: [0.0] * 4 for group in GROUPS + ["pad"]}
others = []
cells = 0
with open(f"{folder}/instances.tsv") as file:
    reader = csv.reader(file, delimiter="\t")
    if next(reader) != ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{folder}/instances.tsv has an unknown header")
    for row in reader:
        if len(row) != 7 or row[2] not in sums:
            fail(f"{folder}/instances.tsv: unparsed line {row}")
        name = row[0].replace("\\", "")
        values = [figure(value, name, "power-report") for value in row[3:]]
        unit = unit_of(name, row[1], row[2])
        if unit is None:
            others.append(name)
            unit = "other"
        kind = {"sequential": "registers", "clock": "clock", "macro": "macros"}.get(row[2], "logic")
        entry = units.setdefault((unit, kind), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
            sums[row[2]][index] += values[index]
        cells += 1

# the instances must add up to the timer's own groups
for group in GROUPS:
    expected = groups[group][3]
    found = sums[group][3]
    if abs(found - expected) > 1e-3 * max(expected, 1e-6):
        fail(f"instances of group {group} add up to {found * 1e3:.4f} mW, the timer gives {expected * 1e3:.4f} mW")
total = sum(entry[4] for entry in units.values())
if abs(total - groups["total"][3]) > 1e-3 * groups["total"][3]:
    fail(f"instances add up to {total * 1e3:.4f} mW, the timer gives {groups['total'][3] * 1e3:.4f} mW")
if others:
    share = sum(units[key][4] for key in units if key[0] == "other") / total
    print(f"power-report: {len(others)} instances in no unit ({100 * share:.2f} % of power), first {others[0]}")
    if share > 0.01:
        fail("instances in no unit draw over 1 % of the power")

with open(f"{folder}/units.tsv", "w") as file:
    file.write("unit\tkind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
    for (unit, kind), entry in sorted(units.items()):
        file.write(f"{unit}\t{kind}\t{entry[0]}\t" + "\t".join(f"{value * 1e3:.4f}" for value in entry[1:]) + "\n")

lines = [title, "", f"{'group':<16}{'internal':>10}{'switching':>11}{'leakage':>9}{'total mW':>10}"]
for group in ["sequential", "clock", "combinational", "macro", "total"]:
    values = groups[group]
    lines.append(f"{group:<16}" + "".join(f"{value * 1e3:>{width}.3f}" for value, width in zip(values, (10, 11, 9, 10))))
lines.append(f"{'leakage':<16}{groups['total'][2] * 1e3:>40.4f}")
lines += ["", f"{'unit':<40}{'kind':<11}{'cells':>7}{'total mW':>10}"]
for (unit, kind), entry in sorted(units.items(), key=lambda item: -item[1][4]):
    if entry[4] >= 0.05e-3:
        lines.append(f"{unit:<40}{kind:<11}{entry[0]:>7}{entry[4] * 1e3:>10.3f}")
lines.append(f"{cells} instances; units under 0.05 mW are in units.tsv alone")
open(f"{folder}/summary.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(lines[:8]))
