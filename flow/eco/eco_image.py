import argparse

import odb
import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("start_odb")
parser.add_argument("final_odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


start_database, start = load(args.start_odb)
final_database, final = load(args.final_odb)
die = final.getDieArea()
before = {instance.getName(): instance.getMaster().getName() for instance in start.getInsts()}
after = {instance.getName() for instance in final.getInsts()}
logic_before = {instance.getName() for instance in start.getInsts() if instance.getMaster().getType() == "CORE"}
logic_after = {instance.getName() for instance in final.getInsts() if instance.getMaster().getType() == "CORE"}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview_index = view.create_layout(False)
layout = view.cellview(cellview_index).layout()
layout.dbu = 1.0 / final.getDefUnits()
top = layout.create_cell("chest")
view.select_cell(top.cell_index(), cellview_index)
layer_number = iter(range(1, 100))


def add_layer(colour, hollow=False, width=1):
    number = next(layer_number)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{cellview_index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return layout.layer(number, 0)


def box(rectangle):
    return kdb.Box(rectangle.xMin(), rectangle.yMin(), rectangle.xMax(), rectangle.yMax())


# the view draws the last layer of its list on top
kept_layer = add_layer(0xdddddd)
macro_layer = add_layer(0x808080, hollow=True, width=2)
removed_layer = add_layer(0x1f77b4, width=3)
added_layer = add_layer(0xd62728, width=3)
die_layer = add_layer(0x303030, hollow=True)
top.shapes(die_layer).insert(box(die))

# cells as small as a site vanish at this scale, so changed cells are drawn
# as squares of 2 um at least
grow = final.getDefUnits()
for instance in final.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        top.shapes(macro_layer).insert(box(instance.getBBox()))
    elif master.getType() != "CORE":
        continue
    elif instance.getName() in before:
        top.shapes(kept_layer).insert(box(instance.getBBox()))
    else:
        top.shapes(added_layer).insert(box(instance.getBBox()).enlarged(grow, grow))
for instance in start.getInsts():
    if instance.getName() not in after and instance.getMaster().getType() == "CORE":
        top.shapes(removed_layer).insert(box(instance.getBBox()).enlarged(grow, grow))

picture = top.bbox().enlarged(2 * grow, 2 * grow)
view.max_hier()
height = round(args.width * picture.height() / picture.width())
view.save_image_with_options(args.png, args.width, height, 0, 3, 0, picture.to_dtype(layout.dbu), False)
print(f"{args.png}: {len(logic_after - logic_before)} cells added, {len(logic_before - logic_after)} removed, "
      "fillers and decaps aside")
