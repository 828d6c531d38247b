"""Maps change 3 onto the spare cells of the routed 1.2 layout.

usage: plan.py NETLIST_1_2 DEF_1_2 NETLIST_1_3 OUT_FOLDER LEF...

Writes mapping.txt (the used spares, the tie wires cut, the pins reconnected and the existing nets that
gain a pin), used_spares.txt (read by the project's own checks) and edits.txt (read by the edit script).
"""
import re
import sys

netlist_path, def_path, netlist_13_path, out = sys.argv[1:5]
lef_paths = sys.argv[5:]

MAX_LOADS = 7
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
HOLD_FLOP = "spare_control_flop_0"
HOLD_REGISTER = "u_regs.pedestal_hold"
LANES = 4
LANE_CLUSTER = {0: "lane1pedestal", 1: "lane1pedestal", 2: "lane3pedestal", 3: "lane3pedestal"}
REGISTER_CLUSTERS = ["control", "inputnorth"]


def fail(message):
    print(f"change3 plan: {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    nets = {}
    for cell, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        name = name.lstrip("\\")
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if net:
                nets.setdefault(net, []).append((name, pin))
    if not cells:
        fail(f"no cells read from {path}")
    return cells, nets


def read_sizes(paths):
    sizes = {}
    macro = None
    for line in (line for path in paths for line in open(path)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_places(path, cells, sizes):
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    units = None
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = pattern.match(line)
        if match and units:
            name = match.group(1).replace("\\", "")
            if name in cells:
                width, height = sizes[match.group(2)]
                places[name] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2)
    missing = [name for name in cells if name not in places]
    if missing:
        fail(f"{len(missing)} cells without a place in {path}, such as {missing[0]}")
    return places


cells, nets = read_netlist(netlist_path)
cells_13, nets_13 = read_netlist(netlist_13_path)
places = read_places(def_path, cells, read_sizes(lef_paths))


def distance(a, b):
    return abs(places[a][0] - places[b][0]) + abs(places[a][1] - places[b][1])


def driver(net):
    for name, pin in nets.get(net, []):
        if pin in OUTPUTS:
            return name, pin
    fail(f"net {net} has no driver")


def loads(net):
    return [(name, pin) for name, pin in nets.get(net, []) if pin not in OUTPUTS]


def pin_net(name, pin):
    if name not in cells or pin not in cells[name][1]:
        fail(f"no pin {name}/{pin}")
    return cells[name][1][pin]


def cell_type(name):
    return cells[name][0]


def is_register(name):
    return cell_type(name).startswith("sg13g2_sdf")


# registers of 1.3 that 1.2 lacks: only the hold register, which the spare flop becomes
def register_names(netlist_cells):
    names = set()
    for name, (cell, connections) in netlist_cells.items():
        if cell.startswith(("sg13g2_sdf", "sg13g2_df")):
            names.add(re.sub(r"\$.*$", "", name))
    return names


new_registers = sorted(register_names(cells_13) - register_names(cells))
if new_registers != [HOLD_REGISTER]:
    fail(f"the 1.3 netlist adds registers {new_registers}, where the plan expects {HOLD_REGISTER} alone")
print(f"change3 plan: the 1.3 netlist adds one register, {HOLD_REGISTER}")

# connection points in the 1.2 netlist, found from the registers around them
enable_register = next((name for name in cells if name.startswith("u_regs.enable$")), None)
if not enable_register:
    fail("no enable register")


def single_driver(net, cell_prefix):
    name, pin = driver(net)
    if not cell_type(name).startswith(cell_prefix):
        fail(f"net {net} is driven by {cell_type(name)}, where the plan expects {cell_prefix}")
    return name


# The enable register loads command_data[0] through an AND-OR whose pair beside command_data[0] is the
# CONTROL write select; the new register loads command_data[1] under the same select.
enable_inverter = single_driver(pin_net(enable_register, "D"), "sg13g2_inv")
enable_gate = single_driver(pin_net(enable_inverter, "A"), "sg13g2_a22oi")
gate_pins = cells[enable_gate][1]
pairs = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}
data_pin = next((pin for pin in pairs if gate_pins.get(pin) == "u_regs.command_data[0]"), None)
hold_pin = next((pin for pin in pairs if gate_pins.get(pin) == "u_regs.enable"), None)
if not data_pin or not hold_pin or pairs[data_pin][0] == hold_pin[0]:
    fail(f"{enable_gate} does not select between command_data[0] and enable")
load_select = gate_pins[pairs[data_pin]]

# The read-back AND-OR of the enable register pairs it with the CONTROL address decode.
decode = None
for name, pin in loads("u_regs.enable"):
    if name == enable_gate or not re.match(r"sg13g2_a2\d*oi", cell_type(name)) or pin not in pairs:
        continue
    decode = cells[name][1][pairs[pin]]
if not decode:
    fail("no read-back gate of the enable register")

# Read data bit 1 reaches its response register as an OR of AND terms (a NAND of AOIs); the hold term
# joins that OR.
response_register = next((name for name in cells if name.startswith("u_regs.response_data[1]$")), None)
if not response_register:
    fail("no response_data[1] register")
read_or = None
frontier = [pin_net(response_register, "D")]
for depth in range(3):
    following = []
    for net in frontier:
        name, pin = driver(net)
        for input_pin, input_net in cells[name][1].items():
            if input_pin in OUTPUTS:
                continue
            source, source_pin = driver(input_net)
            inputs = [p for p in cells[source][1] if p not in OUTPUTS]
            if cell_type(source).startswith("sg13g2_nand4") and all(
                    cell_type(driver(cells[source][1][p])[0]).startswith("sg13g2_a22oi") for p in inputs):
                read_or = (name, input_pin, input_net)
            following.append(input_net)
    if read_or:
        break
    frontier = following
if not read_or:
    fail("no OR of read terms in the cone of response_data[1]")

# tracking terms at each lane's stage3_track register, where change 1 put PREV_VALID
track_registers = {}
for lane in range(LANES):
    name = next((n for n in cells if n.startswith(f"g_lane[{lane}].u_lane.stage3_track$")), None)
    if not name:
        fail(f"no stage3_track register in lane {lane}")
    track_registers[lane] = name

# scan: the chain link nearest the flop whose first flop is on an ungated clk_core leaf with room for one
# more sink, so that the new flop shares its clock and the shift path into it sees no skew
core_leaf = re.compile(r"clknet_leaf_\d+_clk_core$")
links = []
for name, (cell, connections) in cells.items():
    if not is_register(name) or name.startswith("spare_"):
        continue
    previous_q = connections.get("SCD", "")
    if not previous_q or not nets.get(previous_q):
        continue
    previous, previous_pin = driver(previous_q)
    if previous_pin != "Q" or not is_register(previous):
        continue
    leaf = pin_net(previous, "CLK")
    if not core_leaf.match(leaf) or not core_leaf.match(pin_net(name, "CLK")):
        continue
    if len(loads(leaf)) + 1 > MAX_LOADS:
        continue
    cost = distance(HOLD_FLOP, previous) + distance(HOLD_FLOP, name) - distance(previous, name)
    links.append((cost, previous, name, leaf))
if not links:
    fail("no clk_core chain link with a leaf that takes one more sink")
links.sort()
cost, chain_previous, chain_next, clock_leaf = links[0]

# reset of the register file and scan enable, each the nearest net with room for one more pin
def nearest_net(candidates, what):
    best = None
    for net in candidates:
        if len(loads(net)) + 1 > MAX_LOADS:
            continue
        reach = min(distance(HOLD_FLOP, name) for name, pin in nets[net])
        if not best or reach < best[0]:
            best = (reach, net)
    if not best:
        fail(f"no {what} net takes one more pin")
    return best[1]


reset_nets = set()
for name, (cell, connections) in cells.items():
    if name.startswith("u_regs.") and is_register(name):
        net = connections.get("RESET_B", "")
        if net and not cell_type(driver(net)[0]).startswith("sg13g2_tie"):
            reset_nets.add(net)
reset_net = nearest_net(reset_nets, "register file reset")
scan_enable_nets = {pin_net(chain_next, "SCE"), pin_net(chain_previous, "SCE")}
scan_enable = nearest_net(scan_enable_nets, "scan enable")

# spares
spares = {name: cell for name, (cell, connections) in cells.items()
          if name.startswith("spare_") and "_tie_" not in name}
used = {}


def take(kind, clusters, near):
    """the free spare of a kind in the given clusters nearest the cells it serves"""
    best = None
    for name in spares:
        match = re.match(r"spare_(\w+?)_(\w+?)_\d+$", name)
        if not match or match.group(2) != kind or match.group(1) not in clusters or name in used:
            continue
        reach = sum(distance(name, other) for other in near)
        if not best or reach < best[0]:
            best = (reach, name)
    if not best:
        fail(f"no free {kind} in {clusters}")
    return best[1]


edits = []       # (instance, pin, net)
new_nets = []


def connect(instance, pin, net):
    if net not in new_nets and net not in nets:
        fail(f"unknown net {net}")
    edits.append((instance, pin, net))


def net(name):
    new_nets.append(name)
    return name


def use(name, function):
    used[name] = function


# register, load mux and read-back
use(HOLD_FLOP, "PEDESTAL_HOLD register")
hold = net("change3_hold")
hold_n = net("change3_hold_n")
hold_next = net("change3_hold_next")
mux = take("mux2", ["control"], [HOLD_FLOP, driver("u_regs.command_data[1]")[0], driver(load_select)[0]])
use(mux, "load mux of PEDESTAL_HOLD")
read_gate = take("a21oi", REGISTER_CLUSTERS, [driver(decode)[0], driver(read_or[2])[0], read_or[0]])
use(read_gate, "read data bit 1, CONTROL decode AND PEDESTAL_HOLD OR the other read terms, inverted")
read_inverter = take("inv", REGISTER_CLUSTERS, [read_gate, read_or[0]])
use(read_inverter, "read data bit 1")
read_n = net("change3_read1_n")
read = net("change3_read1")

connect(HOLD_FLOP, "Q", hold)
connect(HOLD_FLOP, "Q_N", hold_n)
connect(HOLD_FLOP, "D", hold_next)
connect(HOLD_FLOP, "CLK", clock_leaf)
connect(HOLD_FLOP, "RESET_B", reset_net)
connect(HOLD_FLOP, "SCE", scan_enable)
connect(HOLD_FLOP, "SCD", pin_net(chain_next, "SCD"))
connect(chain_next, "SCD", hold)
connect(mux, "A0", hold)
connect(mux, "A1", "u_regs.command_data[1]")
connect(mux, "S", load_select)
connect(mux, "X", hold_next)
connect(read_gate, "A1", decode)
connect(read_gate, "A2", hold)
connect(read_gate, "B1", read_or[2])
connect(read_gate, "Y", read_n)
connect(read_inverter, "A", read_n)
connect(read_inverter, "Y", read)
connect(read_or[0], read_or[1], read)

# Each lane gets a NAND of its tracking term and the inverse of the hold bit, and an inverter into the
# register, from the pedestal cluster beside it.
lane_gates = {}
for lane in range(LANES):
    register = track_registers[lane]
    track = pin_net(register, "D")
    nand = take("nand2", [LANE_CLUSTER[lane]], [register, driver(track)[0]])
    use(nand, f"lane {lane} tracking term AND NOT PEDESTAL_HOLD, inverted")
    inverter = take("inv", [LANE_CLUSTER[lane]], [register, nand])
    use(inverter, f"lane {lane} tracking term into stage3_track")
    lane_gates[lane] = (nand, inverter)

# The inverse of the hold bit runs to the lanes through one buffer at the register and one at each
# pedestal cluster, lane 3's cluster first, then lane 1's. A cluster's buffer is the one beside the NAND
# gates that it drives, so that its wire does not cross the tie cell of the spares left on the tie.
branch_source = hold_n
buffer = take("buf", ["control"], [HOLD_FLOP])
use(buffer, "inverse of PEDESTAL_HOLD, to the lanes")
connect(buffer, "A", branch_source)
branch_source = net("change3_hold_n_control")
connect(buffer, "X", branch_source)
chain = [buffer]
lane_sources = {}
lane_buffers = {}
for cluster in ["lane3pedestal", "lane1pedestal"]:
    served = [lane for lane in range(LANES) if LANE_CLUSTER[lane] == cluster]
    buffer = take("buf", [cluster], [lane_gates[lane][0] for lane in served])
    use(buffer, f"inverse of PEDESTAL_HOLD, to lanes {' and '.join(map(str, served))}")
    connect(buffer, "A", branch_source)
    branch_source = net(f"change3_hold_n_{cluster}")
    connect(buffer, "X", branch_source)
    chain.append(buffer)
    for lane in served:
        lane_sources[lane] = branch_source
        lane_buffers[lane] = list(chain)

for lane in range(LANES):
    register = track_registers[lane]
    nand, inverter = lane_gates[lane]
    track_n = net(f"change3_track_n_{lane}")
    gated = net(f"change3_track_{lane}")
    connect(nand, "A", pin_net(register, "D"))
    connect(nand, "B", lane_sources[lane])
    connect(nand, "Y", track_n)
    connect(inverter, "A", track_n)
    connect(inverter, "Y", gated)
    connect(register, "D", gated)

# the edited connections, and what they cut and join
after = {name: dict(connections) for name, (cell, connections) in cells.items()}
for instance, pin, target in edits:
    after[instance][pin] = target
after_nets = {}
for name, connections in after.items():
    for pin, target in connections.items():
        if target:
            after_nets.setdefault(target, []).append((name, pin))

cut_ties = []
reconnected = []
for instance, pin, target in edits:
    before = cells[instance][1].get(pin, "")
    if before.startswith("spare_") and "_low_" in before:
        cut_ties.append((before, instance, pin))
    elif not instance.startswith("spare_") or instance not in used:
        reconnected.append((instance, pin, before, target))

grown = []
for target in sorted(set(t for i, p, t in edits)):
    if target in new_nets:
        continue
    count = len([1 for name, pin in after_nets[target] if pin not in OUTPUTS])
    grown.append((target, len(loads(target)), count))
    if count > MAX_LOADS:
        fail(f"{target} would have {count} loads")
for target in new_nets:
    count = len([1 for name, pin in after_nets.get(target, []) if pin not in OUTPUTS])
    if count > MAX_LOADS or count == 0:
        fail(f"new net {target} has {count} loads")

for name in used:
    if name not in spares:
        fail(f"{name} is not a spare")
    unused_inputs = [pin for pin, target in after[name].items()
                     if pin not in OUTPUTS and target.startswith("spare_") and "_low_" in target]
    if unused_inputs:
        fail(f"{name} keeps tied inputs {unused_inputs}")

# planned wire of each new net, and of each branch from the hold register to a lane
PS_PER_UM = 0.66
planned = []
planned_by_net = {}
for target in new_nets:
    pins = after_nets[target]
    driver_name = next(name for name, pin in pins if pin in OUTPUTS)
    drive = int(re.search(r"_(\d+)$", cells[driver_name][0]).group(1))
    xs = [places[name][0] for name, pin in pins]
    ys = [places[name][1] for name, pin in pins]
    length = max(xs) - min(xs) + max(ys) - min(ys)
    planned.append((target, driver_name, drive, length))
    planned_by_net[target] = (length, length * PS_PER_UM / drive)
branches = {}
for lane in range(LANES):
    hops = [HOLD_FLOP] + lane_buffers[lane] + list(lane_gates[lane]) + [track_registers[lane]]
    length = sum(distance(a, b) for a, b in zip(hops, hops[1:]))
    delay = sum(distance(a, b) * PS_PER_UM / int(re.search(r"_(\d+)$", cells[a][0]).group(1))
                for a, b in zip(hops, hops[1:]))
    branches[lane] = (length, delay, hops)

# reports
with open(f"{out}/mapping.txt", "w") as file:
    file.write("# change 3 on the spares of release 1.2, written by eco/change3/plan.py\n")
    file.write(f"# chain link {chain_previous} -> {chain_next}, clock {clock_leaf}, reset {reset_net}, "
               f"scan enable {scan_enable}\n")
    file.write("\n# used spare, cell | function | pin, the driver or load it meets there, distance in um (centre to centre)\n")
    for name, function in used.items():
        served = []
        for pin, target in sorted(after[name].items()):
            if pin in OUTPUTS:
                others = [other for other, other_pin in after_nets.get(target, []) if other_pin not in OUTPUTS]
            else:
                others = [other for other, other_pin in after_nets[target] if other_pin in OUTPUTS]
            served += [f"{pin} {other} {distance(name, other):.0f}" for other in others]
        file.write(f"{name} {spares[name]} | {function} | {', '.join(served)}\n")
    file.write("\n# tie wire cut: tie net, spare pin\n")
    for tie, instance, pin in cut_ties:
        file.write(f"{tie} {instance}/{pin}\n")
    file.write("\n# existing pin reconnected: pin, from net, to net\n")
    for instance, pin, before, target in reconnected:
        file.write(f"{instance}/{pin} {before} -> {target}\n")
    file.write("\n# existing net that gains a pin: net, loads before, loads after\n")
    for target, before, count in grown:
        if count > before:
            file.write(f"{target} {before} {count}\n")
    file.write(f"\n# new net, driver, planned length in um (half perimeter of its cells), wire delay in ps at "
               f"{PS_PER_UM} ps per um for a drive of 1\n")
    for target, driver_name, drive, length in planned:
        file.write(f"{target} {driver_name} x{drive} {length:.0f} {length * PS_PER_UM / drive:.0f}\n")
    file.write("\n# branch of the inverse hold bit to each lane's tracking register: length in um, wire delay in ps\n")
    for lane, (length, delay, hops) in branches.items():
        file.write(f"lane {lane} {length:.0f} {delay:.0f} through {' '.join(hops[1:-1])}\n")

with open(f"{out}/used_spares.txt", "w") as file:
    file.write("# spares used by change 3 (instance, cell, cluster, function), written by eco/change3/plan.py\n")
    for name, function in used.items():
        cluster = re.match(r"spare_(\w+?)_", name).group(1)
        file.write(f"{name} {spares[name]} {cluster} {function}\n")

with open(f"{out}/edits.txt", "w") as file:
    file.write("# instance pin net; nets named change3_* are new\n")
    for instance, pin, target in edits:
        file.write(f"{instance} {pin} {target}\n")

print(f"change3 plan: {len(used)} spares used, {len(cut_ties)} tie wires cut, {len(reconnected)} pins "
      f"reconnected, {len([g for g in grown if g[2] > g[1]])} nets gain a pin, {len(new_nets)} new nets")
print(f"change3 plan: chain link {chain_previous} -> {chain_next} ({cost:.0f} um more), clock {clock_leaf}, "
      f"reset {reset_net}, scan enable {scan_enable}")
for target, before, count in grown:
    if count > before:
        print(f"change3 plan: {target} gains a pin, {before} -> {count} loads")
