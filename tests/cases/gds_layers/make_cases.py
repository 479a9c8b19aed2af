#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db


def layout_with(extra):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("chest")
    cell = layout.create_cell("strap")
    cell.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 10, 0.5))
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 100, 60))
    top.shapes(layout.layer(70, 0)).insert(db.DBox(5, 5, 6, 55))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(10, 30))))
    # a cell that touches the corner of the keep-out without entering it
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(70, 20))))
    for layer, box in extra:
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(*box))
    return layout


# one clean layout and two that the layer check must fail
cases = {
    "clean": [],
    "m8_strap": [((80, 0), (20, 40, 60, 41))],
    "m2_in_keepout": [((20, 0), (85, 5, 86, 10))],
}

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for name, extra in cases.items():
    shapes = [(layer[0], box) for layer, box in extra]
    layout_with(shapes).write(str(out / f"{name}.gds"))
    print(out / f"{name}.gds")
