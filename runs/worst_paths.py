#!/usr/bin/env python3
"""Writes runs/worst_paths.rst, an excerpt of the worst paths from a whole sign-off run's timing reports.

With --lanes 2 it reads the two-lane layout of pxc_x2, sorts every path of the reports that it reads into a
class and fails on a path that fits none. --class-list writes the worst setup path of each class at slow and
the worst hold path at fast, one a line, for runs/path_detail.tcl. With --compare it sorts the paths of two
runs of the four-lane layout into its classes in the same way, sets the worst slack of each class in the
second run against the first, and follows with the excerpt of the second run.

usage: runs/worst_paths.py [--lanes 2 [--class-list LIST]] SIGNOFF_OUT RUN COMMIT OUTPUT.rst
       runs/worst_paths.py --compare BASE_OUT BASE_RUN BASE_COMMIT SIGNOFF_OUT RUN COMMIT OUTPUT.rst
"""
import json
import re
import sys

USAGE = __doc__[__doc__.index("usage:"):].strip()

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"

LANE = r"^g_lane\[(?P<lane>\d)\]\.u_lane\."
MACRO = LANE + r"(?:g_upper\.)?u_bank(?P<bank>\d)(?P<upper>_upper)?\.u_macro/"
REGISTER_DOMAIN = r"^u_(?:reg_port|reg_reset_sync)\."

# rows of the two-lane floorplan: lane 0 takes rows 0 and 1, lane 1 rows 2 and 3, the lower macro to the south
TWO_LANE_ROWS = {(0, False): 0, (0, True): 1, (1, False): 2, (1, True): 3}

# Classes of the two-lane layout, in the order of the data flow. A path takes the first class whose
# checks, startpoint and endpoint all match, so the port, reset and scan classes come first.
TWO_LANE_CLASSES = [
    ("reset pins", None, r"^rst_(?:core|reg)_n$", None),
    ("core reset release", {"recovery", "removal"}, r"^u_core_reset_sync\.second\$\w+/Q$", None),
    ("register reset release", {"recovery", "removal"}, r"^u_reg_reset_sync\.second\$\w+/Q$", None),
    ("scan", None, r"^scan_in\[\d+\]$", None),
    ("scan", None, None, r"^scan_out\[\d+\]$|^scan_lockup/D$|/SCD$"),
    ("pixel inputs", None, r"^pix_(?:valid|sof|sol|data\[\d+\])$", None),
    ("result ready", None, r"^res_ready$", None),
    ("stream outputs", None, None, r"^(?:pix_ready|res_valid|res_sof|res_sol|res_data\[\d+\])$"),
    ("register port inputs", None, r"^reg_(?:req|we|addr\[\d+\]|wdata\[\d+\])$", None),
    ("register port outputs", None, None, r"^reg_(?:ack|err|rdata\[\d+\])$"),
    ("half-select and issue", None, r"^u_input\.g_half_beat\.port_half\$\w+/Q$", None),
    ("half-select and issue", None, None, r"^u_input\.g_half_beat\.port_half\$\w+/D$"),
    ("half-select and issue", None, r"^u_input\.", LANE + r"(?:g_beat_right\.)?stage1_\w+(?:\[\d+\])?\$\w+/D$"),
    ("SRAM read", {"setup", "hold"}, MACRO + r"A_DOUT\[\d+\]$", LANE + r"capture_bank\d(?:_upper)?\[\d+\]\$\w+/D$"),
    ("SRAM write-back", None, LANE + r"write_\w+(?:\[\d+\])?\$\w+/Q$", MACRO + r"A_\w+(?:\[\d+\])?$"),
    ("calibration access", None, r"^u_(?:regs|control)\.", MACRO + r"A_\w+(?:\[\d+\])?$"),
    ("read issue", None, r"^u_input\.", MACRO + r"A_\w+(?:\[\d+\])?$"),
    ("lane clock gates", None, None, LANE + r"u_(?:memory|pipeline)_gate\.u_cell/GATE$"),
    ("macro and bank select", None, None, LANE + r"stage3_(?:charge|pedestal|gain|track)(?:\[\d+\])?\$\w+/D$"),
    ("half configuration", None, None, LANE + r"g_half_config\.\w+(?:\[\d+\])?\$\w+/D$"),
    ("line buffer write", None, None, LANE + r"u_line_buffer\.entry\[\d+\]\$\w+/D$"),
    ("line buffer read and votes", None, None,
     LANE + r"u_resolver\.g_(?:beat|late)_right\.stage3_\w+\$\w+/D$"),
    ("resolver choice", None, None, LANE + r"u_resolver\.stage[34]_\w+(?:\[\d+\])?\$\w+/D$"),
    ("count x Q", None, None, LANE + r"u_combiner\.(?:stage5_product_(?:high|low)|stage6_product)\[\d+\]\$\w+/D$"),
    ("sum S", None, None, LANE + r"u_combiner\.(?:stage[56]_offset|stage7_sum)\[\d+\]\$\w+/D$"),
    ("S x G", None, None, LANE + r"u_combiner\.(?:stage8_product_(?:high|low)|stage9_product)\[\d+\]\$\w+/D$"),
    ("round and clamp", None, None, LANE + r"u_combiner\.stage10_\w+(?:\[\d+\])?\$\w+/D$"),
    ("combiner pipeline", None, None, LANE + r"u_combiner\.stage\d+_(?:gain|sof|sol|valid|wrap)(?:\[\d+\])?\$\w+/D$"),
    ("write registers", None, None, LANE + r"write_\w+(?:\[\d+\])?\$\w+/D$"),
    ("lane pipeline", None, None, LANE + r"(?:g_beat_right\.)?stage[1-4]_\w+(?:\[\d+\])?\$\w+/D$"),
    ("output merge of halves", None, None, r"^u_output\.[\w.]+(?:\[\d+\])?\$\w+/D$"),
    ("clock crossings", None, REGISTER_DOMAIN, r"^(?!u_reg_port\.|u_reg_reset_sync\.)u_\w+\."),
    ("clock crossings", None, r"^(?!u_reg_port\.|u_reg_reset_sync\.)u_\w+\.", REGISTER_DOMAIN),
    ("register port", None, REGISTER_DOMAIN, REGISTER_DOMAIN),
    ("input control", None, None, r"^u_input\.\w+(?:\[\d+\])?\$\w+/D$"),
    ("control", None, None, r"^u_control\.\w+(?:\[\d+\])?\$\w+/D$"),
    ("register file", None, None, r"^u_regs\.[\w.]+(?:\[\d+\])?\$\w+/D$"),
    ("reset synchronizers", None, None, r"^u_core_reset_sync\.\w+\$\w+/D$"),
]

# The four-lane layout has one macro a bank, so lane N reads row N. It has no halves: its input registers issue
# straight into the lanes and its output queue holds whole beats. The gates that synthesis infers in the line
# buffers and the register file come first, so that every check at their enables falls in their class whatever
# drives it. The calibration data stands apart from the rest of the calibration access because it holds the
# worst hold path of release 2.0.
FOUR_LANE_ROWS = {(lane, False): lane for lane in range(4)}
FOUR_LANE_NAMES = {"half-select and issue": "input into the lanes", "macro and bank select": "bank select",
                   "output merge of halves": "output queue"}
FOUR_LANE_CLASSES = [(FOUR_LANE_NAMES.get(label, label), checks, start, end)
                     for label, checks, start, end in TWO_LANE_CLASSES if label != "half configuration"]
FOUR_LANE_CLASSES.insert([label for label, _, _, _ in FOUR_LANE_CLASSES].index("calibration access"),
                         ("calibration data into the SRAM data pins", None, r"^u_regs\.cal_data\[\d+\]\$\w+/Q$",
                          MACRO + r"A_DIN\[\d+\]$"))
FOUR_LANE_CLASSES.insert(0, ("clock-gating checks of the inferred gates", None, None, r"^clockgate\$_\d+/GATE$"))
# Release 1.3 holds the pedestal in a spare flop that its metal edit wired in, with its enable from the register file.
FOUR_LANE_CLASSES.append(("spare flop of the pedestal hold", None, None, r"^spare_\w+_flop_\d+/D$"))
LAYOUTS = {2: (TWO_LANE_CLASSES, TWO_LANE_ROWS), 4: (FOUR_LANE_CLASSES, FOUR_LANE_ROWS)}


def slacks(folder, mode, corner):
    rows = []
    path = f"{folder}/timing/{mode}/{corner}/sta.tsv"
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"worst paths: unparsed slack line in {path}: {line.strip()}")
        rows.append({"kind": fields[1], "check": fields[2], "slack": float(fields[4]),
                     "end": fields[5], "start": fields[6]})
    if not rows:
        sys.exit(f"worst paths: no slack lines in {path}")
    return rows


def worst(rows, kind, checks, count, start=None, end=None):
    chosen = [row for row in rows if row["kind"] == kind and row["check"] in checks
              and (start is None or re.search(start, row["start"]))
              and (end is None or re.search(end, row["end"]))]
    return sorted(chosen, key=lambda row: row["slack"])[:count]


def table(rows, first_columns=()):
    head = [name for name, _ in first_columns] + ["Slack (ns)", "Check", "Startpoint", "Endpoint"]
    lines = [[str(values[index]) for _, values in first_columns]
             + [f"{row['slack']:.3f}", row["check"], row["start"], row["end"]] for index, row in enumerate(rows)]
    return simple_table(head, lines)


def simple_table(head, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(head, *lines)]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(item.ljust(width) for item, width in zip(head, widths)).rstrip(), rule]
    text += [" ".join(item.ljust(width) for item, width in zip(line, widths)).rstrip() for line in lines]
    return text + [rule, ""]


def path_report(folder, mode, corner, report, group):
    path = f"{folder}/timing/{mode}/{corner}/{report}"
    text = open(path).read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if re.search(rf"^Path Group: {re.escape(group)}$", block, re.M):
            lines = block.strip("\n").splitlines()
            end = next((index for index, line in enumerate(lines) if "slack (" in line), None)
            if end is None:
                sys.exit(f"worst paths: a path of group {group} in {path} has no slack line")
            return ["::", ""] + ["    " + line.rstrip() for line in lines[:end + 1]] + [""]
    sys.exit(f"worst paths: no path of group {group} in {path}")


def sram_class(row, rows):
    macro = re.search(MACRO + r"A_DOUT\[\d+\]$", row["start"])
    capture = re.search(LANE + r"capture_bank(?P<bank>\d)(?P<upper>_upper)?\[", row["end"])
    if not macro or not capture or capture.group("lane", "bank", "upper") != macro.group("lane", "bank", "upper"):
        return None
    lane, bank, upper = int(macro.group("lane")), int(macro.group("bank")), bool(macro.group("upper"))
    if (lane, upper) not in rows:
        return None
    return f"SRAM read, row {rows[(lane, upper)]} bank {bank}"


def classify(rows, where, lanes=2):
    patterns, macro_rows = LAYOUTS[lanes]
    classes = {}
    unknown = []
    for row in rows:
        for label, checks, start, end in patterns:
            if checks is not None and row["check"] not in checks:
                continue
            if start is not None and not re.search(start, row["start"]):
                continue
            if end is not None and not re.search(end, row["end"]):
                continue
            if label == "SRAM read":
                label = sram_class(row, macro_rows)
                if label is None:
                    continue
            classes.setdefault(label, []).append(row)
            break
        else:
            unknown.append(row)
    if unknown:
        for row in unknown[:10]:
            print(f"worst paths: no class for {row['check']} path {row['start']} -> {row['end']} in {where}",
                  file=sys.stderr)
        sys.exit(f"worst paths: {len(unknown)} of {len(rows)} paths in {where} fit no class")
    print(f"worst paths: {len(rows)} paths in {where} sorted into {len(classes)} classes")
    return classes


def class_order(lanes=2):
    order = []
    for label, _, _, _ in LAYOUTS[lanes][0]:
        if label == "SRAM read":
            order += [f"SRAM read, row {row} bank {bank}" for row in range(4) for bank in range(2)]
        elif label not in order:
            order.append(label)
    return order


def class_worst(classes, kind, lanes=2, keep=None):
    found = []
    for label in class_order(lanes):
        members = [row for row in classes.get(label, []) if row["kind"] == kind and (keep is None or keep(row))]
        if members:
            found.append((label, len(members), min(members, key=lambda row: row["slack"])))
    return found


def class_table(classes, kind):
    found = class_worst(classes, kind)
    return table([row for _, _, row in found], [("Class", [label for label, _, _ in found]),
                                                ("Paths", [count for _, count, _ in found])])


def required(classes, labels, where):
    missing = [label for label in labels if not any(row["kind"] == "max" for row in classes.get(label, []))]
    if missing:
        sys.exit(f"worst paths: no setup path in {where} for " + ", ".join(missing))


CONDITIONS = "with extracted parasitics, 5% derates and the specification's uncertainty (250 ps setup, 50 ps hold)."


def excerpt(folder, slow, fast_func, fast_shift, lanes):
    out = ["Setup at slow in func", "---------------------", ""]
    out += table(worst(slow, "max", {"setup"}, 5))
    out += ["The worst of these, stage by stage:", ""]
    out += path_report(folder, "func", SLOW, "setup.rpt", "clk_core")

    out += ["Recovery at slow in func", "------------------------", ""]
    out += table(worst(slow, "max", {"recovery"}, 5))
    out += path_report(folder, "func", SLOW, "setup.rpt", "asynchronous")

    for mode, fast in (("func", fast_func), ("shift", fast_shift)):
        title = f"Hold at fast in {mode}"
        out += [title, "-" * len(title), ""]
        out += table(worst(fast, "min", {"hold", "removal", "output hold"}, 5))
    scan = worst(fast_shift, "min", {"hold"}, 5, end=r"/SCD$")
    if not scan:
        sys.exit("worst paths: no scan input hold in shift")
    out += ["The worst scan-input hold endpoints in shift:", ""]
    out += table(scan)

    if lanes == 4:
        out += ["SRAM read to capture register at slow in func", "---------------------------------------------", ""]
        rows = []
        labels = []
        for lane in range(4):
            found = worst(slow, "max", {"setup"}, 1, start=rf"^g_lane\[{lane}\]\.u_lane\.u_bank\d\.u_macro/A_DOUT")
            if not found:
                sys.exit(f"worst paths: no SRAM read path of row {lane}")
            rows += found
            labels.append(str(lane))
        out += table(rows, [("Row", labels)])
    return out


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--compare"]:
        compare(arguments[1:])
        return
    lanes = 4
    class_list = None
    if arguments[:1] == ["--lanes"]:
        if len(arguments) < 2 or arguments[1] not in ("2", "4"):
            sys.exit("worst paths: --lanes takes 2 or 4")
        lanes = int(arguments[1])
        arguments = arguments[2:]
    if lanes == 2 and arguments[:1] == ["--class-list"] and len(arguments) > 1:
        class_list = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 4:
        sys.exit(USAGE)
    folder, run, commit, output = arguments
    title = "Worst paths" if lanes == 4 else "Worst paths of pxc_x2"
    out = [".. generated by runs/worst_paths.py from the timing reports of run "
           f"{run} (commit {commit}); do not edit", "",
           title, "=" * len(title), "",
           f"Excerpt of the sign-off command's timing reports of run {run} on commit ``{commit}``, {CONDITIONS}", ""]

    slow = slacks(folder, "func", SLOW)
    fast_func = slacks(folder, "func", FAST)
    fast_shift = slacks(folder, "shift", FAST)
    if lanes == 2:
        slow_classes = classify(slow, f"func at {SLOW}")
        fast_classes = classify(fast_func, f"func at {FAST}")
        shift_classes = classify(fast_shift, f"shift at {FAST}")
        required(slow_classes, [f"SRAM read, row {row} bank {bank}" for row in range(4) for bank in range(2)]
                 + ["half-select and issue", "line buffer write", "line buffer read and votes", "count x Q",
                    "S x G", "output merge of halves", "core reset release", "pixel inputs", "stream outputs"],
                 f"func at {SLOW}")
        out += ["Every path of the reports below, one for each endpoint, falls in exactly one class. Each row "
                "gives the worst path of a class and the number of its endpoints.", ""]
        if class_list:
            with open(class_list, "w") as listing:
                for kind, corner, classes in (("max", SLOW, slow_classes), ("min", FAST, fast_classes)):
                    for label, _, row in class_worst(classes, kind):
                        listing.write("\t".join([kind, corner, label, row["start"], row["end"]]) + "\n")
        for text, classes, kind in (("Setup at slow in func, by class", slow_classes, "max"),
                                    ("Hold at fast in func, by class", fast_classes, "min"),
                                    ("Hold at fast in shift, by class", shift_classes, "min")):
            out += [text, "-" * len(text), ""]
            out += class_table(classes, kind)

    out += excerpt(folder, slow, fast_func, fast_shift, lanes)
    open(output, "w").write("\n".join(out).rstrip("\n") + "\n")
    print(f"worst paths: {output} written from {folder}")


# Recovery is kept apart from setup, and removal is read with hold.
COMPARED = [("Setup at slow in func", "slow", "max", lambda row: row["check"] != "recovery"),
            ("Hold at slow in func", "slow", "min", None),
            ("Hold at fast in func", "fast func", "min", None),
            ("Hold at fast in shift", "fast shift", "min", None),
            ("Recovery at slow in func", "slow", "max", lambda row: row["check"] == "recovery")]
FOUR_LANE_REQUIRED = ([f"SRAM read, row {row} bank {bank}" for row in range(4) for bank in range(2)]
                      + ["input into the lanes", "line buffer write", "line buffer read and votes", "count x Q",
                         "S x G", "result ready", "core reset release", "pixel inputs", "stream outputs"])


def verdict(folder):
    path = f"{folder}/report.json"
    try:
        found = json.load(open(path)).get("verdict")
    except (OSError, ValueError):
        found = None
    if not found:
        sys.exit(f"worst paths: {path} is missing or has no verdict, so its run has not finished")
    return found


def four_lane_run(folder, run):
    reports = {"slow": slacks(folder, "func", SLOW), "fast func": slacks(folder, "func", FAST),
               "fast shift": slacks(folder, "shift", FAST)}
    classes = {"slow": classify(reports["slow"], f"func at {SLOW} of run {run}", 4),
               "fast func": classify(reports["fast func"], f"func at {FAST} of run {run}", 4),
               "fast shift": classify(reports["fast shift"], f"shift at {FAST} of run {run}", 4)}
    required(classes["slow"], FOUR_LANE_REQUIRED, f"func at {SLOW} of run {run}")
    return reports, classes


def compare(arguments):
    if len(arguments) != 7:
        sys.exit(USAGE)
    base_folder, base_run, base_commit, folder, run, commit, output = arguments
    base_verdict = verdict(base_folder)
    current_verdict = verdict(folder)
    _, base_classes = four_lane_run(base_folder, base_run)
    reports, classes = four_lane_run(folder, run)

    title = f"Worst paths of run {run} against run {base_run}"
    out = [".. generated by runs/worst_paths.py --compare from the timing reports of runs "
           f"{base_run} (commit {base_commit}) and {run} (commit {commit}); do not edit", "",
           title, "=" * len(title), "",
           f"Excerpt of the sign-off command's timing reports of run {run} on commit ``{commit}`` (verdict "
           f"{current_verdict}), class by class against run {base_run} on commit ``{base_commit}`` (verdict "
           f"{base_verdict}), {CONDITIONS}", "",
           "Every path of the reports, one for each endpoint, falls in exactly one class in both runs. Each row "
           "gives the worst slack of a class in each run, the change from the first run to the second, and the "
           "number of endpoints in the class. A blank means that the run has no endpoint of the class.", ""]

    head = ["Class", f"{base_run} (ns)", f"{base_run} paths", f"{run} (ns)", f"{run} paths", "Change (ns)"]
    for text, report, kind, keep in COMPARED:
        before = {label: (count, row["slack"]) for label, count, row in
                  class_worst(base_classes[report], kind, 4, keep)}
        after = {label: (count, row["slack"]) for label, count, row in class_worst(classes[report], kind, 4, keep)}
        lines = []
        for label in class_order(4):
            if label not in before and label not in after:
                continue
            line = [label]
            for found in (before, after):
                line += [f"{found[label][1]:.3f}", str(found[label][0])] if label in found else ["", "0"]
            change = ""
            if label in before and label in after:
                change = f"{round(round(after[label][1], 3) - round(before[label][1], 3), 3) + 0.0:+.3f}"
            lines.append(line + [change])
        title = f"{text}, by class"
        out += [title, "-" * len(title), ""]
        out += simple_table(head, lines)

    title = f"The worst paths of run {run}"
    out += [title, "=" * len(title), ""]
    out += excerpt(folder, reports["slow"], reports["fast func"], reports["fast shift"], 4)
    open(output, "w").write("\n".join(out).rstrip("\n") + "\n")
    print(f"worst paths: {output} written from {base_folder} and {folder}")


if __name__ == "__main__":
    main()
