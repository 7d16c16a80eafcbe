import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# DEF WITH THE PLATFORM'S LAYER MAP
# The .lyt names its LEF files relative to the DEF's folder, so they are given
# here by full path. Without them the DEF loses its vias with only a warning.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
# The notch's placement blockage is no drawn layer, so it stays out.
options.lefdef_config.produce_placement_blockages = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream_gds: no cell {arguments.top} in {arguments.def_file}")

# CELL LAYOUTS
# The cells that the DEF made from LEF are emptied and filled from the kit's
# GDS, except the vias that the DEF reader builds.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in arguments.gds:
    layout.read(gds)

stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(arguments.top)
stream_top.copy_tree(top)

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} left empty, a black box")
        else:
            print(f"stream_gds: {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} cells without layout")

stream.write(arguments.out)
print(f"stream_gds: {arguments.out}, {stream.cells()} cells")
