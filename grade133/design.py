"""Writes the grade's design file from the copy's, with clk_core at the grade's period and target."""
import json
import sys

source, target, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
design = json.load(open(source))
core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(core) != 1:
    sys.exit(f"design: {source} has {len(core)} entries for clk_core")
core[0]["period_ns"] = period
core[0]["target_ns"] = period
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
