#!/usr/bin/env python3
"""Streams the final DEF to GDS with the layer map of the platform cut at M7.

The DEF is read with the technology, cell and macro LEFs; every cell but the
top and the vias is then emptied and filled again from the kit's cell GDS. The
memory macros have no GDS in the kit, so their cells stay empty, as in the
kit's own flow; any other empty cell is an error.
"""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds")
parser.add_argument("--top", default="chest")
parser.add_argument("--tech", required=True, help="KLayout .lyt of the platform, with its layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cells")
parser.add_argument("--empty", default=r"fake(ram|regfile)_.*", help="cells allowed to stay empty")
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
# a placement blockage is no mask shape; KLayout would give it a layer of its own
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.cells:
    layout.read(path)

# the top and what it uses, nothing else
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(args.top).copy_tree(top)

errors = 0
allowed = re.compile(args.empty)
empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty())
for name in empty:
    if allowed.fullmatch(name):
        print(f"gds: {name} has no GDS in the kit and stays empty")
    else:
        print(f"gds: ERROR {name} has no GDS")
        errors += 1
for cell in final.each_cell():
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, nothing written")
final.write(args.gds)
print(f"gds: {args.gds}, {final.cells()} cells")
