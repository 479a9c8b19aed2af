#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

REMOVED = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}

# outline layers mark the die and the cells, they are not drawn on a mask
OUTLINE = {100, 235}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--die", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="die area in um (default: the outline layer 235, else the top cell's box)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"gds-layers: no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"gds-layers: {len(tops)} top cells in {args.gds}, name one with --top")
        top = tops[0]

    if args.die:
        die = db.DBox(*args.die).to_itype(layout.dbu)
    else:
        outline = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == 235:
                outline += db.Region(top.begin_shapes_rec(index))
        die = outline.bbox() if not outline.is_empty() else top.bbox()
    if die.empty() or die.width() == 0 or die.height() == 0:
        sys.exit("gds-layers: no die area")

    keepout = db.Box(die.right - die.width() // 5, die.bottom, die.right, die.bottom + die.height() // 3)
    inside = db.Region(keepout.enlarged(-1, -1))
    print(f"gds-layers: {args.gds}, top cell {top.name}")
    print(f"gds-layers: die {die.to_dtype(layout.dbu)}, keep-out {keepout.to_dtype(layout.dbu)}")

    failures = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in REMOVED:
            count = 0
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
            if count:
                failures.append(f"{count} shapes on {REMOVED[info.layer]} ({info.layer}/{info.datatype})")
        if info.layer in OUTLINE:
            continue
        touching = db.Region(top.begin_shapes_rec_touching(index, keepout))
        overlap = touching & inside
        if not overlap.is_empty():
            failures.append(f"{overlap.count()} shapes of {info.layer}/{info.datatype} inside the keep-out, "
                            f"first at {overlap.bbox().to_dtype(layout.dbu)}")
        texts = [text for text in db.Texts(top.begin_shapes_rec_touching(index, keepout)).each()
                 if inside.bbox().contains(text.position())]
        if texts:
            failures.append(f"{len(texts)} labels of {info.layer}/{info.datatype} inside the keep-out")

    for failure in failures:
        print(f"gds-layers: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("gds-layers: PASS, no shape on V7, M8, V8, M9 or V9 and none inside the keep-out")


if __name__ == "__main__":
    main()
