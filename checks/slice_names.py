#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: slice_names.py LIST NETLIST.v|DESIGN.def")
list_path, design_path = sys.argv[1], sys.argv[2]

# register list
listed = []
with open(list_path) as list_file:
    for number, line in enumerate(list_file, 1):
        if re.match(r"\s*(#|$)", line):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"slice names: {list_path}:{number}: not 'lane group register'")
        listed.append(fields[2])
if not listed:
    sys.exit(f"slice names: no registers in {list_path}")
if len(set(listed)) != len(listed):
    sys.exit(f"slice names: {list_path} lists a register twice")

with open(design_path) as design_file:
    text = design_file.read()

# Flops are named as the placement script names them, without escapes and without the
# suffix that synthesis gives a mapped register. Every line that holds a flop must parse.
flop_master = re.compile(r"\bsg13g2_\w*dfrbp\w*\b")
if design_path.endswith(".def"):
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit(f"slice names: no components in {design_path}")
    instance = re.compile(r"^\s*- (\S+) (sg13g2_\w*dfrbp\w*) ")
    lines = components.group(1).splitlines()
elif design_path.endswith(".v"):
    instance = re.compile(r"^\s*(?:sg13g2_\w*dfrbp\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    lines = text.splitlines()
else:
    sys.exit(f"slice names: {design_path} is neither a Verilog netlist (.v) nor a DEF (.def)")

flops = {}
for line in lines:
    if not flop_master.search(line):
        continue
    match = instance.match(line)
    if not match:
        sys.exit(f"slice names: unparsed flop line in {design_path}: {line.strip()[:120]}")
    name = re.sub(r"\$_[A-Z0-9_]+$", "", match.group(1).replace("\\", ""))
    flops[name] = flops.get(name, 0) + 1
if not flops:
    sys.exit(f"slice names: no flops in {design_path}")

# listed names against flops, and lane registers that the list leaves out
unmatched = [name for name in listed if name not in flops]
repeated = [name for name in listed if flops.get(name, 0) > 1]
names = set(listed)
lane_register = re.compile(r"^g_lane\[\d+\]\.u_lane\.((\S+\.)?stage([1-9]|10)_|capture_bank|write_)")
unlisted = sorted(name for name in flops if lane_register.match(name) and name not in names)

for name in unmatched:
    print(f"slice names: unmatched {name}")
for name in repeated:
    print(f"slice names: matches more than one flop {name}")
for name in unlisted:
    print(f"slice names: unlisted lane register {name}")
failed = bool(unmatched or repeated or unlisted)
print(f"slice names: {design_path}: {len(listed)} listed, {len(listed) - len(unmatched)} matched, "
      f"{len(unmatched)} unmatched, {len(repeated)} repeated, {len(unlisted)} unlisted lane registers, "
      f"{'fail' if failed else 'pass'}")
sys.exit(1 if failed else 0)
