#!/usr/bin/env python3
"""Compares the flow's parasitics and late slacks on a routed layout with sign-off's.

usage: correlation.py FOLDER DEF SIGNOFF_SPEF SIGNOFF_TIMING_TSV [SIGNOFF_SPEF_ENDPOINTS]

FOLDER holds what grade133/correlation.tcl wrote (flow.spef, endpoints.tsv, estimates.txt and,
when run with the global route, groute_slow.spef). SIGNOFF_SPEF_ENDPOINTS, if given, is the
endpoints.tsv of the same script run on sign-off's SPEF, which separates wires from the timer.
"""
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
MOSTLY = 0.85
LEAST_LENGTH = 20.0
OPTIMISTIC_SHARE = 0.05
WORST = 100


def fail(message):
    print(f"correlation: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Routed length per layer (um) and via count per cut layer of every net."""
    nets = {}
    units = None
    inside = False
    name = None
    with open(path) as file:
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name = plain(words[1])
                nets[name] = {"length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0),
                              "clock": "USE CLOCK" in line}
                continue
            if "USE CLOCK" in line:
                nets[name]["clock"] = True
            if words[0] in ("+", "NEW") and len(words) > 1 and words[1] == "ROUTED":
                words = words[2:]
            elif words[0] == "NEW":
                words = words[1:]
            else:
                continue
            layer = words[0]
            points = []
            index = 1
            while index < len(words):
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (None, None)
                    points.append((float(last[0]) if x == "*" else float(x), float(last[1]) if y == "*" else float(y)))
                    index = words.index(")", index) + 1
                elif words[index] == "RECT":
                    break
                else:
                    via = re.match(r"(Via\d)_", words[index])
                    if via and via.group(1) in CUTS:
                        nets[name]["vias"][via.group(1)] += 1
                    index += 1
            if layer in LAYERS:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    nets[name]["length"][layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    if not nets:
        fail(f"{path}: no routed nets")
    return nets


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    net = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                net = plain(names.get(key[1:], key) if key.startswith("*") else key)
                nets[net] = [float(words[2]) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    nets[net][1] += float(words[3]) * r_scale
            elif line.startswith("*") and net is None and len(line.split()) == 2 and line[1].isdigit():
                key, value = line.split()
                names[key[1:]] = value
    if c_scale is None or r_scale is None or not nets:
        fail(f"{path}: no units or no nets")
    return nets


def long_nets(nets, routes):
    """The routed nets of both sides with at least LEAST_LENGTH um of wire, with their length."""
    for name, route in routes.items():
        if name not in nets:
            continue
        length = sum(route["length"].values())
        if length >= LEAST_LENGTH:
            yield name, route, length


def fit(nets, routes, index, columns):
    """Least squares of a net's C or R over its length per layer (and vias per cut for R)."""
    rows = []
    values = []
    for name, route, _ in long_nets(nets, routes):
        row = [route["length"][layer] for layer in LAYERS]
        if columns == "vias":
            row += [route["vias"][cut] for cut in CUTS]
        rows.append(row)
        values.append(nets[name][index])
    solution, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)
    return solution


def mostly_one_layer(nets, routes, index):
    ratios = {layer: [] for layer in LAYERS}
    for name, route, length in long_nets(nets, routes):
        layer = max(LAYERS, key=lambda each: route["length"][each])
        if route["length"][layer] >= MOSTLY * length:
            ratios[layer].append(nets[name][index] / length)
    return {layer: (float(numpy.median(values)), len(values)) if values else (float("nan"), 0)
            for layer, values in ratios.items()}


def read_endpoints(path):
    ends = {}
    with open(path) as file:
        for line in file:
            pin, slack, data = line.rstrip("\n").split("\t")
            ends[plain(pin)] = (float(slack), float(data))
    if not ends:
        fail(f"{path}: no endpoints")
    return ends


def read_signoff_slacks(path):
    ends = {}
    with open(path) as file:
        for line in file:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and words[1] == "max":
                ends[plain(words[5])] = (words[2], float(words[4]))
    if not ends:
        fail(f"{path}: no late slacks")
    return ends


def compare_slacks(label, chosen, signoff, flow):
    differences = []
    optimistic = 0
    missing = [pin for pin in chosen if pin not in flow]
    if missing:
        fail(f"{label}: {len(missing)} endpoints not timed by the flow, first {missing[0]}")
    for pin in chosen:
        slack, data = flow[pin]
        difference = slack - signoff[pin][1]
        differences.append(difference)
        if difference > OPTIMISTIC_SHARE * data:
            optimistic += 1
    worst = max(differences)
    print(f"{label}: {len(chosen)} endpoints, flow minus sign-off mean {numpy.mean(differences):+.3f} ns, "
          f"most optimistic {worst:+.3f} ns, least {min(differences):+.3f} ns, "
          f"optimistic by over 5% of the data path {optimistic}")


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: correlation.py FOLDER DEF SIGNOFF_SPEF SIGNOFF_TIMING_TSV [SIGNOFF_SPEF_ENDPOINTS]")
    folder, def_path, signoff_spef, signoff_timing = sys.argv[1:5]

    routes = read_def(def_path)
    signoff = read_spef(signoff_spef)
    flow = read_spef(f"{folder}/flow.spef")
    unmatched = [name for name in routes if sum(routes[name]["length"].values()) > 0 and
                 (name not in signoff or name not in flow)]
    if unmatched:
        fail(f"{len(unmatched)} routed nets missing from a SPEF, first {unmatched[0]}")

    # per layer
    print("per layer, least squares over nets of 20 um or more (C in fF/um, R in ohm/um, vias in ohm)")
    print(f"{'layer':8} {'C flow':>8} {'C signoff':>9} {'ratio':>6} {'R flow':>8} {'R signoff':>9} {'ratio':>6}")
    fits = {}
    for label, nets in (("flow", flow), ("signoff", signoff)):
        fits[label] = (fit(nets, routes, 0, "layers"), fit(nets, routes, 1, "vias"))
    for index, layer in enumerate(LAYERS + CUTS):
        c_flow = fits["flow"][0][index] if index < len(LAYERS) else float("nan")
        c_signoff = fits["signoff"][0][index] if index < len(LAYERS) else float("nan")
        r_flow, r_signoff = fits["flow"][1][index], fits["signoff"][1][index]
        print(f"{layer:8} {c_flow:8.4f} {c_signoff:9.4f} {c_flow / c_signoff:6.3f} "
              f"{r_flow:8.3f} {r_signoff:9.3f} {r_flow / r_signoff:6.3f}")

    print(f"per layer, median over nets with {MOSTLY:.0%} or more of their length on it")
    single = {label: (mostly_one_layer(nets, routes, 0), mostly_one_layer(nets, routes, 1))
              for label, nets in (("flow", flow), ("signoff", signoff))}
    for layer in LAYERS:
        (c_flow, count), (r_flow, _) = single["flow"][0][layer], single["flow"][1][layer]
        c_signoff, r_signoff = single["signoff"][0][layer][0], single["signoff"][1][layer][0]
        print(f"{layer:8} {c_flow:8.4f} {c_signoff:9.4f} {c_flow / c_signoff:6.3f} "
              f"{r_flow:8.3f} {r_signoff:9.3f} {r_flow / r_signoff:6.3f}  {count} nets")

    # whole nets
    routed = [name for name in routes if sum(routes[name]["length"].values()) >= LEAST_LENGTH]
    for index, quantity in ((0, "C"), (1, "R")):
        ratios = numpy.array([flow[name][index] / signoff[name][index] for name in routed if signoff[name][index] > 0])
        percentiles = numpy.percentile(ratios, [5, 25, 50, 75, 95])
        total = sum(flow[name][index] for name in routed) / sum(signoff[name][index] for name in routed)
        print(f"net {quantity} flow/sign-off over {len(ratios)} nets: total {total:.3f}, percentiles 5 25 50 75 95: "
              + " ".join(f"{value:.3f}" for value in percentiles))
    length = sum(sum(routes[name]["length"].values()) for name in routed)
    print(f"mean C per um of routed length: flow {sum(flow[name][0] for name in routed) / length:.4f}, "
          f"sign-off {sum(signoff[name][0] for name in routed) / length:.4f}")

    # estimates before routing
    with open(f"{folder}/estimates.txt") as file:
        for line in file:
            words = line.split()
            if words[:3] == ["estimate", "signal", "slow"]:
                print(f"placement estimate (signal wires, slow): {float(words[3]):.4f} fF/um, {float(words[4]):.3f} ohm/um")
    placed = read_spef(f"{folder}/placed.spef")
    placement = read_spef(f"{folder}/placement_slow.spef")
    try:
        groute = read_spef(f"{folder}/groute_slow.spef")
    except FileNotFoundError:
        groute = None
        print("global-route estimate: not run")
    for label, estimate in (("placement (no rules)", placed), ("placement (with rules)", placement),
                            ("global-route", groute)):
        if estimate is None:
            continue
        for kind in ("signal", "clock"):
            common = [name for name in routed if name in estimate and estimate[name][0] > 0
                      and routes[name]["clock"] == (kind == "clock")]
            if not common:
                print(f"{label} estimate of {kind} nets: none estimated")
                continue
            for index, quantity in ((0, "C"), (1, "R")):
                ratios = numpy.array([estimate[name][index] / signoff[name][index] for name in common
                                      if signoff[name][index] > 0])
                total = sum(estimate[name][index] for name in common) / sum(signoff[name][index] for name in common)
                print(f"{label} estimate of {kind} nets, {quantity} / sign-off over {len(ratios)} nets: total "
                      f"{total:.3f}, percentiles 5 50 95: "
                      + " ".join(f"{value:.3f}" for value in numpy.percentile(ratios, [5, 50, 95])))

    # late slacks at the slow corner, functional mode
    signoff_ends = read_signoff_slacks(signoff_timing)
    flow_ends = read_endpoints(f"{folder}/endpoints.tsv")
    groups = (("setup", ("setup", "output setup")), ("recovery", ("recovery",)))
    for label, roles in groups:
        chosen = sorted((pin for pin, (role, _) in signoff_ends.items() if role in roles),
                        key=lambda pin: signoff_ends[pin][1])[:WORST]
        compare_slacks(f"worst {WORST} {label}, flow", chosen, signoff_ends, flow_ends)
        if len(sys.argv) == 6:
            compare_slacks(f"worst {WORST} {label}, sign-off SPEF in the flow's timer", chosen, signoff_ends,
                           read_endpoints(sys.argv[5]))
    pin = "u_regs.response_data[1]$_DFFE_PP_/D"
    if pin in flow_ends and pin in signoff_ends:
        print(f"read-back path {pin}: flow {flow_ends[pin][0]:+.3f} ns, sign-off {signoff_ends[pin][1]:+.3f} ns")


if __name__ == "__main__":
    main()
