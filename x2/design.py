"""Makes the two-lane copy from the generalized one and writes its design file: LANES = 2 in the package,
the top module and its file named pxc_x2, and the bench's dut of that module."""
import json
import os
import sys

source, general, copy, target = sys.argv[1:5]
design = json.load(open(source))


def replace_once(path, old, new):
    with open(path) as file:
        text = file.read()
    if text.count(old) != 1:
        sys.exit(f"design: {path} holds '{old.strip()}' {text.count(old)} times, not once")
    with open(path, "w") as file:
        file.write(text.replace(old, new))


replace_once(f"{copy}/rtl/pxc_pkg.sv", "localparam int LANES = 4;", "localparam int LANES = 2;")
replace_once(f"{copy}/rtl/pxc.sv", "module pxc\n", "module pxc_x2\n")
os.rename(f"{copy}/rtl/pxc.sv", f"{copy}/rtl/pxc_x2.sv")
replace_once(f"{copy}/tb/pxc_tb.sv", "  pxc dut (", "  pxc_x2 dut (")


def relocate(path):
    if not path.startswith(general + "/"):
        return path
    path = copy + path[len(general):]
    return path.replace("/rtl/pxc.sv", "/rtl/pxc_x2.sv")


design["top"] = "pxc_x2"
design["files"] = [relocate(path) for path in design["files"]]
design["model"] = relocate(design["model"])
design["spec"] = relocate(design["spec"])
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
