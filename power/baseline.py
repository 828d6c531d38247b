import csv
import json
import re
import sys
from collections import defaultdict

from records import table
from unit_names import unit_of

signoff_folder, flow_folder, trial_folder, activity, target = sys.argv[1:6]
period_ns = float(sys.argv[6])
trial_text = sys.argv[7]


def fail(message):
    sys.exit(f"grade133lp-baseline: FAIL {message}")


def read_tsv(path, header):
    with open(path) as file:
        reader = csv.reader(file, delimiter="\t")
        if next(reader)[:len(header)] != header:
            fail(f"{path} has an unknown header")
        rows = list(reader)
    if not rows:
        fail(f"{path} is empty")
    return rows


def milliwatts(text, where):
    try:
        return float(text) * 1e3
    except ValueError:
        fail(f"{where}: '{text}' is no figure")


# sign-off figures and instances, with the group of each instance from the flow's report of the same layout
report = json.load(open(f"{signoff_folder}/report.json"))["figures"]
names = ["power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw",
         "leakage_power_mw"]
for name in names:
    if name not in report or report[name] is None:
        fail(f"sign-off report has no {name}")
signoff = {}
for row in read_tsv(f"{signoff_folder}/power/instances.tsv", ["instance", "cell", "internal_w"]):
    if len(row) != 6:
        fail(f"unparsed line in sign-off instances: {row}")
    signoff[row[0].replace("\\", "")] = (row[1], milliwatts(row[5], row[0]), milliwatts(row[2], row[0]))
flow = {}
for folder in (flow_folder, trial_folder):
    flow[folder] = {}
    for row in read_tsv(f"{folder}/instances.tsv", ["instance", "cell", "group"]):
        if len(row) != 7:
            fail(f"unparsed line in {folder}/instances.tsv: {row}")
        flow[folder][row[0].replace("\\", "")] = (row[2], milliwatts(row[6], row[0]), milliwatts(row[4], row[0]))
if set(flow[flow_folder]) != set(signoff):
    fail("the flow's report and sign-off name different instances")
groups_flow = {row[0]: milliwatts(row[4], row[0]) for row in read_tsv(f"{flow_folder}/groups.tsv", ["group"])}
groups_trial = {row[0]: milliwatts(row[4], row[0]) for row in read_tsv(f"{trial_folder}/groups.tsv", ["group"])}

# Q toggles of every register over the window
duration = None
q_toggles = {}
instance = None
with open(activity) as file:
    for line in file:
        match = re.match(r"\s*\(DURATION (\d+)\)", line)
        if match:
            duration = int(match.group(1))
        match = re.match(r"\s*\(INSTANCE (\S+)", line)
        if match:
            instance = match.group(1)
            continue
        match = re.match(r"\s*\(Q \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)", line)
        if match and instance:
            q_toggles[instance] = int(match.group(1))
if not duration or not q_toggles:
    fail(f"no duration or no Q pins in {activity}")
cycles = duration / (period_ns * 1000)

REGISTER_GROUPS = [
    ("line buffer, lane {lane}", r"g_lane\[(?P<lane>\d)\]\.u_lane\.u_line_buffer\."),
    ("register file (u_regs)", r"u_regs\."),
    ("input port registers", r"u_input\.(port_|last_count)"),
    ("right-neighbour registers", r"u_input\.right_"),
    ("row and group counters", r"u_input\.(expected_|aligned)"),
    ("control (u_control, input flow control)", r"u_control\.|u_input\.(phase|window|stopped|pix_ready)"),
    ("output queue (u_output)", r"u_output\."),
    ("SRAM capture rows", r"g_lane\[\d\]\.u_lane\.capture_bank"),
    ("lane pipeline", r"g_lane\[\d\]\.u_lane\."),
    ("register port, reset synchronizers, lockup latch", r"u_reg_port\.|u_(core|reg)_reset_sync\.|scan_lockup"),
    ("spare flops", r"spare_"),
]
registers = defaultdict(lambda: [0, 0.0, 0, 0.0])
for name, (group, _, _) in flow[flow_folder].items():
    if group != "sequential":
        continue
    for label, pattern in REGISTER_GROUPS:
        match = re.match(pattern, name)
        if match:
            label = label.format(**match.groupdict())
            break
    else:
        fail(f"register {name} is in no register group")
    entry = registers[label]
    entry[0] += 1
    entry[1] += signoff[name][1]
    if name not in q_toggles:
        fail(f"register {name} has no Q activity")
    entry[2] += q_toggles[name]
    entry[3] += flow[flow_folder][name][1]

units = defaultdict(lambda: [0, 0.0])
tree = defaultdict(lambda: [0, 0.0])
for name, (cell, power, _) in signoff.items():
    group = flow[flow_folder][name][0]
    unit = unit_of(name, cell, group) or "other"
    units[unit][0] += 1
    units[unit][1] += power
    if group == "clock":
        tree[cell][0] += 1
        tree[cell][1] += power


def sum_units(pattern):
    return sum(power for unit, (_, power) in units.items() if re.match(pattern, unit))


# the gating trial in the flow, carried over to sign-off's terms by the ratio of the two for the same registers
def trial_gain(prefixes):
    selected = [name for name in signoff if name.startswith(prefixes) and flow[flow_folder][name][0] == "sequential"]
    flow_before = sum(flow[flow_folder][name][1] for name in selected)
    flow_after = sum(flow[trial_folder][name][1] for name in selected)
    signoff_before = sum(signoff[name][1] for name in selected)
    return len(selected), signoff_before, (flow_before - flow_after) * signoff_before / flow_before


line_buffer_count, line_buffer_power, line_buffer_gain = trial_gain(
    tuple(f"g_lane[{lane}].u_lane.u_line_buffer." for lane in range(4)))
gated_registers = tuple(f"u_regs.{name}" for name in
                        ("cal_data", "command_data", "response_data", "frames", "cal_pixel", "thresh", "guard", "dark_max"))
# The register file's gated registers change in almost no cycle, so their power is nearly all that of
# their clock pins, which a closed gate saves.
gated = [name for name in signoff if name.startswith(gated_registers) and flow[flow_folder][name][0] == "sequential"]
regs_count = len(gated)
regs_power = sum(signoff[name][1] for name in gated)
regs_changes = sum(q_toggles[name] for name in gated) / regs_count / cycles
regs_gain = regs_power * (1 - regs_changes)

# each sink's share of the switching power of the leaf nets, from the leaf buffers of the flow's report
leaf_power = sum(switching for name, (_, _, switching) in flow[flow_folder].items() if name.startswith("clkbuf_leaf"))
macros = sum(1 for group, _, _ in flow[flow_folder].values() if group == "macro")
sinks = sum(entry[0] for key, entry in registers.items() if key != "spare flops") + macros
leaf_per_sink = leaf_power / sinks
leaf_gain = leaf_per_sink * (line_buffer_count * 15 / 16 + regs_count)
gates = [name for name, (cell, _, _) in signoff.items() if cell == "sg13g2_slgcp_1"]
gate_internal = sum(signoff[name][2] for name in gates) / max(len(gates), 1)

out = [".. Generated by power/baseline.py (make grade133lp-baseline); do not edit.", "",
       "Power baseline of release 2.0", "=============================", "",
       "Release 2.0 is measured while all four lanes stream at 7.5 ns, the case that the power goal of release 2.1 "
       "judges. Power is that of the sign-off power check of the 2.0 layout, read from its output folder "
       f"(``{signoff_folder}``). The group of each instance and the flow's own figures come from the flow's power "
       f"report of the same layout with sign-off's typical extraction (``{flow_folder}``), and the registers' "
       f"changes from the workload's activity on the final netlist over the stream window ({cycles:.0f} cycles, "
       f"``{activity}``).", "",
       "Groups", "------", ""]
rows = []
for label, name, key in [("sequential", "sequential_power_mw", "sequential"), ("clock network", "clock_power_mw", "clock"),
                         ("combinational", "combinational_power_mw", "combinational"), ("macros", "macro_power_mw", "macro"),
                         ("leakage", "leakage_power_mw", None), ("total", "power_mw", "total")]:
    flow_value = groups_flow[key] if key else None
    rows.append([label, f"{report[name]:.2f}", f"{flow_value:.2f}" if key else "",
                 f"{100 * (flow_value / report[name] - 1):+.1f} %" if key else ""])
out += table(["group", "sign-off mW", "flow mW", "flow against sign-off"], rows)
out += ["The leakage is part of each group. The flow's sequential figure is higher because the flow's timer treats "
        "the Q_N pin of a flop as the inverse of Q when it weighs the clock pin's state tables, where sign-off "
        "takes the two pins as independent.", "",
        "Units", "-----", ""]
rows = [[unit, count, f"{power:.3f}"] for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1])
        if power >= 0.01]
out += table(["unit", "cells", "mW"], rows)
out += ["Units under 0.01 mW are left out. Unnamed logic is the logic that synthesis flattened without a unit name.",
        "", "Clock tree", "----------", ""]
rows = [[cell, count, f"{power:.3f}"] for cell, (count, power) in sorted(tree.items())]
rows.append(["total", sum(entry[0] for entry in tree.values()), f"{sum(entry[1] for entry in tree.values()):.3f}"])
out += table(["cell", "count", "mW"], rows)
out += ["Register groups", "---------------", "",
        "Changes are toggles of the Q pins per register and per clock cycle over the stream window, so a register that "
        "loads new data in every cycle at random shows 0.5.", ""]
rows = []
for label, _ in REGISTER_GROUPS:
    for key in sorted(registers):
        if key == label or (("{lane}" in label) and key.startswith(label.split("{")[0])):
            count, power, toggles, _ = registers[key]
            rows.append([key, count, f"{power:.3f}", f"{1e3 * power / count:.2f}", f"{toggles / count / cycles:.4f}"])
out += table(["registers", "flops", "mW", "uW a flop", "changes a flop a cycle"], rows)
out += ["Plan against measurement", "------------------------", "",
        f"The register file's gain is the power of its registers behind enables of 8 or more, less their share of "
        f"cycles with a change ({regs_changes:.4f}). "
        f"The gating trial reran the flow's report with the clock pins of the gated registers at a share of the clock's "
        f"edges ({trial_text}). Its gain is carried over to sign-off's terms by the ratio of sign-off's power to the "
        f"flow's for the same registers. The trial's total is {groups_trial['total']:.2f} mW against "
        f"{groups_flow['total']:.2f} mW.", ""]
line_buffer = [entry for key, entry in registers.items() if key.startswith("line buffer")]
regs = registers["register file (u_regs)"]
rows = [["line buffer registers", "896 flops, 3.95 mW",
         f"{sum(entry[0] for entry in line_buffer)} flops, {sum(entry[1] for entry in line_buffer):.2f} mW"],
        ["register file registers", "212 flops, 1.25 mW", f"{regs[0]} flops, {regs[1]:.2f} mW"],
        ["gain in the line buffer registers", "3.7 mW", f"{line_buffer_gain:.2f} mW"],
        ["gain in the register file registers", "about 1.0 mW",
         f"{regs_gain:.2f} mW ({regs_count} registers behind enables of 8 or more)"],
        ["gain in the leaf nets", "about 0.85 mW",
         f"{leaf_gain:.2f} mW ({1e3 * leaf_per_sink:.2f} uW a sink: the leaf nets' {leaf_power:.2f} mW over {sinks} sinks)"],
        ["cost of about 150 gates", "about 0.4 mW",
         f"{150 * gate_internal:.2f} mW at the lane gates' own {1e3 * gate_internal:.1f} uW a gate "
         "(high, since each lane gate drives a whole lane)"],
        ["gating in all", "about 5.2 mW",
         f"{line_buffer_gain + regs_gain + leaf_gain - 150 * gate_internal:.2f} mW"],
        ["clock tree", "0.5 to 1.0 mW", f"not measured: the tree of 2.0 draws {sum(e[1] for e in tree.values()):.2f} mW, "
         f"{tree.get('sg13g2_buf_8', [0, 0.0])[1]:.2f} mW of it in {tree.get('sg13g2_buf_8', [0])[0]} buf_8"]]
out += table(["item", "plan", "measured"], rows)
open(target, "w").write("\n".join(out))
print(f"grade133lp-baseline: wrote {target}")
