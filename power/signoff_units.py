"""Writes units.tsv, the power of a sign-off run by unit, from the run's own instance power and clock groups.

usage: signoff_units.py SIGNOFF_OUT OUTPUT_FOLDER

The instances come from power/instances.tsv, the clock tree and register groups from power/clocks.log and the
macros from their cell, as the sign-off power check counts them. Each group must add up to the run's own group
figure in report.json, and every line must be read.
"""
import csv
import json
import os
import sys

from records import figure
from unit_names import unit_of

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
FIGURES = {"sequential": "sequential_power_mw", "clock": "clock_power_mw",
           "combinational": "combinational_power_mw", "macro": "macro_power_mw"}


def fail(message):
    sys.exit(f"signoff units: FAIL {message}")


if len(sys.argv) != 3:
    sys.exit(__doc__.strip().splitlines()[2])
signoff, output = sys.argv[1:]
for path in ("report.json", "power/instances.tsv", "power/clocks.log"):
    if not os.path.exists(f"{signoff}/{path}"):
        fail(f"no {signoff}/{path}")
figures = json.load(open(f"{signoff}/report.json")).get("figures", {})
missing = [key for key in list(FIGURES.values()) + ["power_mw"] if key not in figures]
if missing:
    fail(f"{signoff}/report.json has no " + ", ".join(missing))

# groups of the clock tree and the registers
grouped = {}
for line in open(f"{signoff}/power/clocks.log"):
    words = line.split()
    if not words or words[0] in ("CLOCK", "SCRIPT"):
        continue
    if words[0] != "GROUP" or len(words) != 3 or words[1] not in ("clock", "sequential"):
        fail(f"clocks.log: unparsed line {line.strip()}")
    grouped[words[2].replace("\\", "")] = words[1]
if not any(group == "clock" for group in grouped.values()):
    fail("clocks.log names no clock tree instance")

units = {}
sums = dict.fromkeys(FIGURES, 0.0)
others = []
with open(f"{signoff}/power/instances.tsv") as file:
    reader = csv.reader(file, delimiter="\t")
    if next(reader) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv has an unknown header")
    for row in reader:
        if len(row) != 6:
            fail(f"instances.tsv: unparsed line {row}")
        name, cell = row[0].replace("\\", ""), row[1]
        values = [figure(value, name, "signoff units") for value in row[2:]]
        group = "macro" if cell == SRAM else grouped.get(name, "combinational")
        unit = unit_of(name, cell, group)
        if unit is None:
            others.append(name)
            unit = "other"
        kind = {"sequential": "registers", "clock": "clock", "macro": "macros"}.get(group, "logic")
        entry = units.setdefault((unit, kind), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
        sums[group] += values[3]

# the units must add up to the run's own groups
for group, key in FIGURES.items():
    expected, found = float(figures[key]), sums[group] * 1e3
    if abs(found - expected) > 1e-3 * max(expected, 1e-6):
        fail(f"instances of group {group} add up to {found:.4f} mW, the run gives {expected:.4f} mW")
total = sum(entry[4] for entry in units.values()) * 1e3
if abs(total - float(figures["power_mw"])) > 1e-3 * float(figures["power_mw"]):
    fail(f"instances add up to {total:.4f} mW, the run gives {float(figures['power_mw']):.4f} mW")
if others:
    share = sum(units[key][4] for key in units if key[0] == "other") * 1e3 / total
    print(f"signoff units: {len(others)} instances in no unit ({100 * share:.2f} % of power), first {others[0]}")
    if share > 0.01:
        fail("instances in no unit draw over 1 % of the power")

os.makedirs(output, exist_ok=True)
with open(f"{output}/units.tsv", "w") as file:
    file.write("unit\tkind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
    for (unit, kind), entry in sorted(units.items()):
        file.write(f"{unit}\t{kind}\t{entry[0]}\t" + "\t".join(f"{value * 1e3:.4f}" for value in entry[1:]) + "\n")
print(f"signoff units: {len(units)} units, {total:.3f} mW, from {signoff}")
