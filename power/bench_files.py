import json
import sys

design = json.load(open(sys.argv[1]))
packages = [name for name in design["files"] if name.endswith("_pkg.sv")]
if not packages:
    sys.exit(f"power: no package among the sources of {sys.argv[1]}")
print(" ".join(packages + design["bench"]["files"]))
