import re
import sys

source, target, scope = sys.argv[1], sys.argv[2], sys.argv[3]

# Gives every internal_power group without a "when" a "when" that always holds, inside each pin
# where some other internal_power group has one. The sign-off power check charges such a default
# table in every state, on top of the state tables, while the flow's timer charges it only in the
# states that those leave out. Scope "inputs" treats groups without a related pin alone.
lines = open(source).read().split("\n")
out = []
pin_start = None
groups = []
depth = 0
pins = 0
changed = 0


def flush_pin(start, pin_groups):
    global changed
    has_when = any(group["when"] for group in pin_groups)
    for group in pin_groups:
        if not has_when or group["when"]:
            continue
        if scope == "inputs" and group["related"]:
            continue
        out[group["line"]] += '\n        when : "1";'
        changed += 1


for line in lines:
    opens = line.count("{")
    closes = line.count("}")
    if re.match(r"\s*pin\s*\(", line) and opens:
        pin_start = depth
        groups = []
        pins += 1
    elif pin_start is not None and re.match(r"\s*internal_power\s*\(\s*\)\s*\{", line):
        groups.append({"line": len(out), "when": False, "related": False, "depth": depth})
    elif pin_start is not None and groups and depth == groups[-1]["depth"] + 1:
        if re.match(r"\s*when\s*:", line):
            groups[-1]["when"] = True
        if re.match(r"\s*related_pin\s*:", line):
            groups[-1]["related"] = True
    out.append(line)
    depth += opens - closes
    if pin_start is not None and depth == pin_start:
        flush_pin(pin_start, groups)
        pin_start = None

if depth != 0 or pins == 0:
    sys.exit(f"liberty_when: FAIL {source} does not parse ({pins} pins, depth {depth} at the end)")
open(target, "w").write("\n".join(out))
print(f"liberty_when: {changed} default tables in {pins} pins of {source} charged in every state")
