"""Prints what a design file gives the bench: its sources, its runs one a line, or the core period."""
import json
import sys

design_file, what = sys.argv[1:3]
design = json.load(open(design_file))

if what == "sources":
    print(" ".join(design["files"] + design["bench"]["files"]))
elif what == "runs":
    print("\n".join(design["bench"]["plusargs"]))
elif what == "period":
    print(design["clocks"][0]["period_ns"])
else:
    sys.exit(f"design_list: no list named {what}")
