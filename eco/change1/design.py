"""Writes the design file of the patched copy: every source under rtl/, model/ and tb/ is named in
the copy, the specification too where the copy holds one, the rest as in the project."""
import json
import os
import sys

source, copy, target = sys.argv[1:4]
design = json.load(open(source))
patched = ("rtl/", "model/", "tb/")


def relocate(path):
    return f"{copy}/{path}" if path.startswith(patched) else path


design["files"] = [relocate(path) for path in design["files"]]
design["model"] = relocate(design["model"])
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
if os.path.exists(f"{copy}/{design['spec']}"):
    design["spec"] = f"{copy}/{design['spec']}"
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
