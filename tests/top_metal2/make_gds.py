#!/usr/bin/env python3
import sys

import klayout.db as db

# A block with a cell placed twice. The strapped copy adds one TopMetal2 box to that cell.
folder = sys.argv[1]
for name, strap in (("clean", False), ("strapped", True)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pxc")
    leaf = layout.create_cell("leaf")
    leaf.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 2000, 400))
    leaf.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 1640, 20000))
    if strap:
        leaf.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 5000, 60000))
    for x in (0, 100000):
        top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(x, 0)))
    layout.write(f"{folder}/{name}.gds")
