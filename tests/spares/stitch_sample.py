#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import scan_chains  # noqa: E402

if len(sys.argv) < 6 or len(sys.argv) % 2:
    sys.exit("usage: stitch_sample.py DEF NETLIST SPARE_FLOP OUT.def OUT.v [SPEF OUT.spef ...]")
def_path, netlist_path, spare, def_out, netlist_out = sys.argv[1:6]
spef_paths = sys.argv[6:]
MAX_LOADS = 7
CHAINS = 8

def_text = open(def_path).read()
design = scan_chains.from_def(def_text)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
places = {scan_chains.unescape(name): (int(x) / units, int(y) / units) for name, x, y in re.findall(
    r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", def_text, re.M)}
if design.masters.get(spare) != scan_chains.SCAN_FLOP:
    sys.exit(f"stitch sample: no spare flop {spare}")
home = places[spare]


def distance(inst):
    x, y = places[inst]
    return abs(x - home[0]) + abs(y - home[1])


def nearest_net(nets, label, limit=MAX_LOADS):
    best = None
    for net in nets:
        cells = [inst for inst, pin in design.nets[net] if inst in places]
        if len(design.nets[net]) - 1 > limit or not cells:
            continue
        far = min(distance(inst) for inst in cells)
        if best is None or far < best[0]:
            best = (far, net)
    if best is None:
        sys.exit(f"stitch sample: no {label} net with at most {limit} loads")
    print(f"stitch sample: {label} {best[1]}, {best[0]:.0f} um")
    return best[1]


def nets_on(pattern, pin):
    return {design.pin_net[(inst, p)] for (inst, p) in design.pin_net
            if p == pin and re.match(pattern, inst) and not inst.startswith("spare_")}


# A net that gains a pin keeps at most 7 loads, except the clock leaf: the leaves of 1.2 carry 29 to
# 156 sinks each.
clock = nearest_net({net for net in nets_on(r".", "CLK") if re.match(r"clknet_leaf_\d+_clk_core$", net)},
                    "clock leaf", limit=10**6)
resets = {net for net in nets_on(r"u_regs\.", "RESET_B")
          if any(design.masters.get(inst, "").startswith("sg13g2_buf") for inst, pin in design.nets[net])}
reset = nearest_net(resets, "register file reset")
enable = nearest_net(nets_on(r".", "SCE"), "scan enable")

# the chain flop nearest the spare whose Q drives the next flop's SCD directly, on clk_core
best = None
for flops, ends in scan_chains.trace(design, CHAINS):
    for before, after in zip(flops, flops[1:]):
        net = design.pin_net.get((before, "Q"))
        if (after, "SCD") in design.nets.get(net, []) and "clk_core" in design.pin_net.get((before, "CLK"), ""):
            if best is None or distance(before) < best[0]:
                best = (distance(before), before, after, net)
_, before, after, link = best
print(f"stitch sample: between {before} and {after} ({link}), {best[0]:.0f} um")
spare_q = f"{spare}_q"
moves = {"CLK": clock, "RESET_B": reset, "SCE": enable, "SCD": link}


# DEF: pins move between the nets' pin lists
def def_name(inst):
    return re.sub(r"([\[\]])", r"\\\1", inst)


def def_pins(body, remove, add):
    for inst, pin in remove:
        body, count = re.subn(rf" \( {re.escape(def_name(inst))} {pin} \)", "", body, count=1)
        if count != 1:
            sys.exit(f"stitch sample: no pin {inst} {pin} in the DEF")
    return body + "".join(f" ( {def_name(inst)} {pin} )" for inst, pin in add)


removed = {}
added = {}
for pin, net in moves.items():
    removed.setdefault(design.pin_net[(spare, pin)], []).append((spare, pin))
    added.setdefault(net, []).append((spare, pin))
removed.setdefault(link, []).append((after, "SCD"))


def edit_net(found):
    name = found.group(1)
    head = found.group(2)
    return f"    - {name}{def_pins(head, removed.get(name, []), added.get(name, []))}"


nets_section = re.search(r"^NETS (\d+) ;.*?^END NETS", def_text, re.S | re.M)
section = re.sub(r"^    - (\S+)((?: \( \S+ \S+ \))+)", lambda found: edit_net(found)
                 if found.group(1) in removed or found.group(1) in added else found.group(0),
                 nets_section.group(0), flags=re.M)
section = section.replace(f"NETS {nets_section.group(1)} ;", f"NETS {int(nets_section.group(1)) + 1} ;", 1)
section = section.replace("\nEND NETS", f"\n    - {spare_q} ( {spare} Q ) ( {def_name(after)} SCD ) + USE SIGNAL ;\nEND NETS")
open(def_out, "w").write(def_text[:nets_section.start()] + section + def_text[nets_section.end():])


# netlist: the pins of the spare and of the next chain flop
def verilog_name(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


netlist = open(netlist_path).read()
cell = re.search(rf"^ {scan_chains.SCAN_FLOP} {re.escape(verilog_name(spare))}\s*\((.*?)\);", netlist, re.S | re.M)
pins = ",\n    ".join(f".{pin}({verilog_name(scan_chains.unescape(net))})" for pin, net in
                     [("CLK", clock), ("D", design.pin_net[(spare, "D")]), ("Q", spare_q), ("RESET_B", reset),
                      ("SCD", link), ("SCE", enable)])
netlist = netlist[:cell.start(1)] + pins + netlist[cell.end(1):]
cell = re.search(rf"^ \S+ {re.escape(verilog_name(after))}\s*\((.*?)\);", netlist, re.S | re.M)
body, count = re.subn(rf"\.SCD\({re.escape(verilog_name(scan_chains.unescape(link)))}\)", f".SCD({spare_q})", cell.group(1))
if count != 1:
    sys.exit(f"stitch sample: no SCD pin of {after} on {link}")
netlist = netlist[:cell.start(1)] + body + netlist[cell.end(1):]
netlist = netlist.replace("\n wire ", f"\n wire {spare_q};\n wire ", 1)
open(netlist_out, "w").write(netlist)


# Parasitics: the clock leaf gains the spare's clock pin, joined to the leaf's first wire node by a
# short wire, so that the clock tree check can time the sample with sign-off's extraction of 1.2.
for spef_in, spef_out in zip(spef_paths[0::2], spef_paths[1::2]):
    text = open(spef_in).read()
    index = {name: number for number, name in re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS", 1)[0], re.M)}
    net_index, spare_index = index[scan_chains.unescape(clock)], index[spare]
    found = re.search(rf"^\*D_NET \*{net_index} .*?^\*END$", text, re.S | re.M)
    block = found.group(0)
    node = re.search(rf"^\d+ \*\S+ (\*{net_index}:\d+) ", block.split("*RES", 1)[1], re.M).group(1)
    pin = f"*{spare_index}:CLK"
    caps = block.split("*CAP", 1)[1].split("*RES", 1)[0].count("\n") - 1
    resistors = block.split("*RES", 1)[1].count("\n") - 1
    block = block.replace("*CAP\n", f"*I {pin} I *D {scan_chains.SCAN_FLOP}\n*CAP\n", 1)
    block = block.replace("*RES\n", f"{caps + 1} {pin} 0.0002\n*RES\n", 1)
    block = block.replace("*END", f"{resistors + 1} {node} {pin} 20\n*END")
    open(spef_out, "w").write(text[:found.start()] + block + text[found.end():])
