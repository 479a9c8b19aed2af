import argparse
import collections
import re

import odb
import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--fanout-limit", type=int, default=64,
                    help="nets with more instances than this carry no unit")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb_file)
block = database.getChip().getBlock()
die = block.getDieArea()

# units from the hierarchical names
unit_pattern = re.compile(r"(u_[a-z0-9_]+)\.")
instances = []
unit_of = {}
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance)
    elif master.getType() != "CORE":
        continue
    index = len(instances)
    instances.append(instance)
    match = unit_pattern.match(instance.getName())
    if match:
        unit_of[index] = match.group(1)

unit_sizes = collections.Counter(unit_of.values())
units = sorted(unit for unit, size in unit_sizes.items() if size >= 20)
if not units or not macros:
    raise SystemExit(f"{args.odb_file}: no unit or no macro found by instance name")

# clock tree cells stay grey
index_of = {instance.getName(): index for index, instance in enumerate(instances)}
clock_cells = set()
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    for iterm in net.getITerms():
        index = index_of.get(iterm.getInst().getName())
        if index is not None and index not in unit_of:
            clock_cells.add(index)

# signal connectivity
members = []
nets_of = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    connected = {index_of[iterm.getInst().getName()] for iterm in net.getITerms()
                 if iterm.getInst().getName() in index_of}
    if len(connected) < 2 or len(connected) > args.fanout_limit:
        continue
    net_index = len(members)
    members.append(sorted(connected))
    for index in connected:
        nets_of[index].append(net_index)

# A flat cell takes the unit of the registers nearest to it in the netlist,
# by majority where several are equally near, so the waves below start from
# every hierarchical cell at once.
label = dict(unit_of)
frontier = sorted(unit_of)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for index in frontier:
        for net_index in nets_of[index]:
            for other in members[net_index]:
                if other not in label and other not in clock_cells:
                    votes[other][label[index]] += 1
    for other, count in votes.items():
        label[other] = min(count.items(), key=lambda item: (-item[1], item[0]))[0]
    frontier = sorted(votes)

unlabelled = sum(1 for index in range(len(instances)) if index not in label and index not in clock_cells)
print(f"cells {len(instances)}  hierarchical {len(unit_of)}  clock {len(clock_cells)}  without unit {unlabelled}")
for unit in units:
    print(f"{unit:14s} {sum(1 for value in label.values() if value == unit)}")

# drawing in die coordinates, sized in pixels of the picture
margin = 4
pixel = die.dx() / (args.width - 2 * margin)

# The view writes text in a fixed bitmap font of about 7.7 by 12 pixels at
# any zoom, so label boxes are sized from the character count.
line_height = round(12 * pixel)
character_width = 7.7 * pixel

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
cellview_index = view.create_layout(False)
layout = view.cellview(cellview_index).layout()
layout.dbu = 1.0 / block.getDefUnits()
top = layout.create_cell("chest")
view.select_cell(top.cell_index(), cellview_index)

palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]
colour_of = {unit: palette[number % len(palette)] for number, unit in enumerate(units)}
layer_number = iter(range(1, 1000))


def add_layer(colour, frame=None, hollow=False, width=1):
    number = next(layer_number)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{cellview_index + 1}"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return layout.layer(number, 0)


def box(rectangle):
    return kdb.Box(rectangle.xMin(), rectangle.yMin(), rectangle.xMax(), rectangle.yMax())


def label_box(lines, x, y):
    width = round(max(len(line) for line in lines) * character_width + 6 * pixel)
    height = len(lines) * line_height + round(2 * pixel)
    return kdb.Box(x - width // 2, y - height // 2, x + width - width // 2, y + height - height // 2)


def add_text(string, x, y, alignment):
    text = kdb.Text(string, kdb.Trans(x, y))
    text.halign = alignment
    text.valign = kdb.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)


def add_label(lines, area):
    top.shapes(backing_layer).insert(area)
    for number, line in enumerate(lines):
        y = area.top - round(pixel) - line_height // 2 - number * line_height
        add_text(line, area.center().x, y, kdb.HAlign.HAlignCenter)


# the view draws the last layer of its list on top
m7_layer = add_layer(0xd3dbe6)
cell_layers = {unit: add_layer(colour_of[unit]) for unit in units}
other_layer = add_layer(0xb0b0b0)
keepout_layer = add_layer(0x707070)
macro_fill = add_layer(0xf2f2f2)
macro_layers = {unit: add_layer(colour_of[unit], hollow=True, width=2) for unit in units}
macro_other = add_layer(0x404040, hollow=True, width=2)
backing_layer = add_layer(0xffffff, frame=0x909090)
text_layer = add_layer(0x000000)
die_layer = add_layer(0x303030, hollow=True)

top.shapes(die_layer).insert(box(die))

# standard cells by unit
for index, instance in enumerate(instances):
    if instance.getMaster().isBlock():
        continue
    top.shapes(cell_layers.get(label.get(index), other_layer)).insert(box(instance.getBBox()))

# power straps on M7
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for special_wire in net.getSWires():
        for wire in special_wire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "M7":
                top.shapes(m7_layer).insert(box(wire))
if top.shapes(m7_layer).is_empty():
    raise SystemExit(f"{args.odb_file}: no M7 strap found")

# Hatch lines are drawn as geometry, because a dither pattern shrinks with the oversampling.
if not block.getBlockages():
    raise SystemExit(f"{args.odb_file}: no placement blockage for the keep-out")
for blockage in block.getBlockages():
    area = box(blockage.getBBox())
    pitch = round(8 * pixel)
    thickness = round(1.5 * pixel)
    hatch = kdb.Region()
    for x in range(area.left - area.height(), area.right, pitch):
        hatch.insert(kdb.Polygon([kdb.Point(x, area.bottom), kdb.Point(x + thickness, area.bottom),
                                  kdb.Point(x + thickness + area.height(), area.top),
                                  kdb.Point(x + area.height(), area.top)]))
    hatch &= kdb.Region(area)
    hatch += kdb.Region(area) - kdb.Region(area.enlarged(-thickness, -thickness))
    top.shapes(keepout_layer).insert(hatch)
    add_label(["keep-out"], label_box(["keep-out"], area.center().x, area.center().y))

# Macro names are wider than the macros, so a label that would overlap an
# earlier one moves up or down by its own height.
placed = []
for macro in sorted(macros, key=lambda instance: instance.getBBox().xMin()):
    area = box(macro.getBBox())
    match = unit_pattern.match(macro.getName())
    unit = match.group(1) if match else None
    top.shapes(macro_fill).insert(area)
    top.shapes(macro_layers.get(unit, macro_other)).insert(area)
    lines = macro.getName().removesuffix(".u_macro").split(".")
    candidate = label_box(lines, area.center().x, area.center().y)
    for step in range(1, 20):
        if not any(candidate.overlaps(other) for other in placed):
            break
        shift = (step + 1) // 2 * (1 if step % 2 else -1) * candidate.height()
        candidate = label_box(lines, area.center().x, area.center().y + shift)
    placed.append(candidate)
    add_label(lines, candidate)

# legend below the die
entries = [(cell_layers[unit], unit) for unit in units]
entries += [(other_layer, "clock tree, other"), (m7_layer, "M7 strap"), (keepout_layer, "keep-out")]
per_row = 5
column_width = die.dx() // per_row
row_height = round(18 * pixel)
swatch = round(10 * pixel)
for number, (layer, name) in enumerate(entries):
    x = die.xMin() + (number % per_row) * column_width
    y = die.yMin() - (number // per_row + 1) * row_height
    top.shapes(layer).insert(kdb.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    add_text(name, x + swatch + round(5 * pixel), y, kdb.HAlign.HAlignLeft)

picture = top.bbox().enlarged(round(margin * pixel), round(margin * pixel))
view.max_hier()
height = round(args.width * picture.height() / picture.width())
view.save_image_with_options(args.png, args.width, height, 0, 3, 0, picture.to_dtype(layout.dbu), False)
print(args.png)
