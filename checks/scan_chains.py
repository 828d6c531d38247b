#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import spares

SCAN_FLOP = "sg13g2_sdfrbp_1"
LOCKUP_LATCH = "sg13g2_dllrq_1"
CLOCK_GATE = "sg13g2_slgcp_1"


class Connections:
    def __init__(self):
        self.nets = {}
        self.pin_net = {}
        self.masters = {}

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))
        self.pin_net[(inst, pin)] = net


def unescape(name):
    return name.replace("\\", "").strip()


# connections of a DEF, ports as instance PIN
def from_def(text):
    design = Connections()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not nets or not components:
        raise ValueError("no NETS or COMPONENTS section")
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        design.masters[unescape(name)] = master
    for net, body in re.findall(r"^\s*- (\S+)(.*?);", nets.group(1), re.S | re.M):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body.split(" + ", 1)[0]):
            design.connect(net, unescape(inst), pin)
    return design


# connections of a flat gate-level netlist, ports as instance PIN
def from_verilog(text):
    design = Connections()
    module = re.search(r"^\s*module\s+\w+\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise ValueError("no module")
    instance = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    declaration = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*$", re.S)
    for statement in module.group(1).split(";"):
        if not statement.strip():
            continue
        found = declaration.match(statement)
        if found:
            direction, high, low, name = found.groups()
            name = unescape(name)
            if high is None:
                bits = [name]
            else:
                step = 1 if int(low) <= int(high) else -1
                bits = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
            for bit in bits:
                design.connect(bit, "PIN", bit)
            continue
        if re.match(r"\s*wire\b", statement):
            continue
        found = instance.match(statement)
        if not found:
            raise ValueError(f"statement not read: {statement.strip()[:80]}")
        master, name, body = found.groups()
        name = unescape(name)
        design.masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net:
                design.connect(unescape(net), name, pin)
    return design


def read_design(path):
    text = open(path).read()
    if path.endswith(".def"):
        return from_def(text)
    if path.endswith(".v"):
        return from_verilog(text)
    raise ValueError(f"{path} is neither a DEF (.def) nor a Verilog netlist (.v)")


def loads_through_buffers(design, net):
    found = []
    pending = [(net, False)]
    while pending:
        net, inverted = pending.pop()
        for inst, pin in design.nets.get(net, []):
            master = design.masters.get(inst, "")
            if master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                pending.append((design.pin_net.get((inst, "X")), inverted))
            elif master.startswith("sg13g2_inv") and pin == "A":
                pending.append((design.pin_net.get((inst, "Y")), not inverted))
            elif not inverted:
                found.append((inst, pin))
    return found


# Each chain runs from scan_in to scan_out through the SCD pins, buffers, hold delay cells, the
# inverter pairs that timing repair leaves and the lockup latch. Returns the flops of each chain in
# order and whether the chain reaches its scan_out.
def trace(design, chains):
    traced = []
    for chain in range(chains):
        net = design.pin_net.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        seen = set()
        ends = False
        while net is not None and net not in seen:
            seen.add(net)
            loads = loads_through_buffers(design, net)
            if ("PIN", f"scan_out[{chain}]") in loads:
                ends = True
            links = [(inst, pin) for inst, pin in loads
                     if (pin == "SCD" and design.masters.get(inst) == SCAN_FLOP)
                     or (pin == "D" and design.masters.get(inst) == LOCKUP_LATCH)]
            if not links:
                break
            inst = links[0][0]
            if design.masters[inst] == SCAN_FLOP:
                flops.append(inst)
            net = design.pin_net.get((inst, "Q"))
        traced.append((flops, ends))
    return traced


# chain lengths as scan stitching printed them
def stitched_lengths(log_path):
    for line in open(log_path):
        found = re.match(r"scan: (\d+) chains of ([\d, ]+) flops", line)
        if found:
            lengths = [int(length) for length in found.group(2).split(",")]
            if len(lengths) != int(found.group(1)):
                raise ValueError(f"{log_path}: {line.strip()}")
            return lengths
    raise ValueError(f"{log_path} holds no line 'scan: N chains of ... flops'")


# A fix adds each used spare flop to one chain, so a chain's length must be its stitched length
# plus the used flops found in it.
def compare(traced, stitched, used_flops):
    failures = []
    where = {}
    for chain, (flops, ends) in enumerate(traced):
        for flop in flops:
            where[flop] = chain
    for flop in sorted(used_flops):
        if flop not in where:
            failures.append(f"used spare flop {flop} is in no chain")
    if len(stitched) != len(traced):
        failures.append(f"{len(stitched)} chains stitched, {len(traced)} traced")
        return failures
    for chain, (flops, ends) in enumerate(traced):
        added = sum(1 for flop in used_flops if where.get(flop) == chain)
        if len(flops) != stitched[chain] + added:
            failures.append(f"chain {chain} has {len(flops)} flops, stitched {stitched[chain]}"
                            + (f" and {added} used spare flops added" if added else ""))
    return failures


# Shift opens a clock gate only through its test enable, so each gate of the pattern must take scan_en
# there through buffers alone, and every flop behind it must stand in a chain.
def check_gates(design, pattern, traced):
    where = {flop: chain for chain, (flops, ends) in enumerate(traced) for flop in flops}
    enabled = set(loads_through_buffers(design, design.pin_net.get(("PIN", "scan_en"))))
    gates = sorted(name for name, master in design.masters.items()
                   if master == CLOCK_GATE and fnmatch.fnmatchcase(name, pattern))
    if not gates:
        return [f"no clock gate matches {pattern}"]
    failures = []
    behind = [0] * len(traced)
    for gate in gates:
        if (gate, "SCE") not in enabled:
            failures.append(f"clock gate {gate} takes {design.pin_net.get((gate, 'SCE'), 'nothing')} on SCE, "
                            "not scan_en")
        flops = [inst for inst, pin in loads_through_buffers(design, design.pin_net.get((gate, "GCLK")))
                 if pin == "CLK" and design.masters.get(inst) == SCAN_FLOP]
        if not flops:
            failures.append(f"clock gate {gate} clocks no scan flop")
        for flop in flops:
            if flop in where:
                behind[where[flop]] += 1
            else:
                failures.append(f"flop {flop} behind clock gate {gate} is in no chain")
    print(f"scan chains: {len(gates)} clock gates {pattern} with scan_en on SCE clock {sum(behind)} chain flops, "
          f"by chain {', '.join(map(str, behind))}")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Traces the scan chains of a netlist or DEF, compares their lengths with those "
        "that stitching printed and the used spare flops, and prints them as simulator plusargs.")
    parser.add_argument("design")
    parser.add_argument("scan_log")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--used-spares", default="")
    parser.add_argument("--gates", help="clock gates, by instance pattern, that shift must open")
    parser.add_argument("--plusargs", help="file for the +lengthN=... plusargs")
    args = parser.parse_args()

    try:
        used = spares.read_used(args.used_spares)
        design = read_design(args.design)
        stitched = stitched_lengths(args.scan_log)
    except (OSError, ValueError, spares.UsedSparesError) as error:
        sys.exit(f"scan chains: FAIL {error}")
    failures = spares.check_cells(used, design.masters, args.design)
    used_flops = {name for name, (cell, cluster, function) in used.items() if cell == SCAN_FLOP}

    traced = trace(design, args.chains)
    failures += compare(traced, stitched, used_flops)
    if args.gates:
        failures += check_gates(design, args.gates, traced)
    unused = {name for name, master in design.masters.items()
              if master == SCAN_FLOP and name.startswith("spare_") and name not in used}
    for chain, (flops, ends) in enumerate(traced):
        if not ends:
            failures.append(f"chain {chain} does not reach scan_out[{chain}]")
        for flop in flops:
            if flop in unused:
                failures.append(f"spare flop {flop} in chain {chain} is not in the used list")
            if flop in used_flops:
                print(f"scan chains: used spare flop {flop} in chain {chain} at place {flops.index(flop) + 1}")
    lengths = [len(flops) for flops, ends in traced]
    print(f"scan chains: {args.design} chains of {', '.join(map(str, lengths))} flops, "
          f"stitched {', '.join(map(str, stitched))}")
    for failure in failures:
        print(f"scan chains: FAIL {failure}")
    if failures:
        return 1
    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            plusargs.write(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)) + "\n")
    print("scan chains: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
