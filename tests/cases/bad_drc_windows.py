#!/usr/bin/env python3
# Writes a die of 3 x 3 windows of 10 um and the window files of three drc
# runs: one of four windows, one with a file whose shapes sit on the line
# between two windows, and one of all nine windows and a stray filler.
import os
import sys

import klayout.db as db

BOUNDARY = (235, 0)
METAL = (20, 0)
FILLER = (1, 0)


def write(path, boxes, copies=100):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gmm_top")
    top.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0, 0, 30, 30))
    for layer, box in boxes:
        step = min(box.width(), box.height()) / 2 / copies
        for copy in range(copies):
            top.shapes(layout.layer(*layer)).insert(box.enlarged(-copy * step, -copy * step))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    layout.write(path)


# Each window holds 100 nested boxes in its middle, and the filler 31, as
# many shapes as in the files that sign-off writes.
def window(column, row):
    return (METAL, db.DBox(column * 10 + 2, row * 10 + 2, column * 10 + 8, row * 10 + 8))


folder = sys.argv[1]
write(os.path.join(folder, "die.gds"), [window(column, row) for column in range(3) for row in range(3)])
for index, (column, row) in enumerate([(0, 0), (1, 0), (0, 1), (1, 1)]):
    write(os.path.join(folder, "partial", "drc", f"window{index}.gds"), [window(column, row)])
write(os.path.join(folder, "ambiguous", "drc", "window0.gds"), [(METAL, db.DBox(9.8, 2, 10.2, 8))])
for index in range(9):
    write(os.path.join(folder, "full", "drc", f"window{index}.gds"), [window(index % 3, index // 3)])
write(os.path.join(folder, "full", "drc", "window9.gds"), [(FILLER, db.DBox(25, 25, 25.108, 25.27))], 31)
