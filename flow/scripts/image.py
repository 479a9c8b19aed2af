#!/usr/bin/env python3
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--tech", required=True, help="KLayout .lyt of the platform")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--layers", default="235/0 60/0 70/0",
                    help="layer/datatype list to draw (default: outlines, M6, M7)")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.dbu = 0.00025

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(args.def_file, options, True)
view.max_hier()
layout = view.active_cellview().layout()
top = layout.top_cells()[0]
die = top.dbbox()

colors = {"235/0": 0x303030, "20/0": 0xb0b0b0, "30/0": 0xd9b38c, "40/0": 0xe6a040, "50/0": 0x9bbb59,
          "60/0": 0x4f81bd, "70/0": 0xc0504d}
view.clear_layers()
for spec in args.layers.split():
    number, datatype = (int(value) for value in spec.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{spec}@1"
    node.frame_color = node.fill_color = colors.get(spec, 0x808080)
    node.dither_pattern = 1 if spec == "235/0" else 0
    node.transparent = spec != "235/0"
    view.insert_layer(view.end_layers(), node)

# keep-out outline: south-east fifth of the width by third of the height
marker = lay.Marker(view)
marker.set_box(db.DBox(die.right - die.width() / 5, die.bottom, die.right, die.bottom + die.height() / 3))
marker.color = 0xe07000
marker.line_width = 3
marker.dither_pattern = 5

view.zoom_box(die.enlarged(2, 2))
height = int(args.width * die.height() / die.width())
view.save_image(args.png, args.width, height)
print(args.png)
