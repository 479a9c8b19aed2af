#!/usr/bin/env python3
import argparse
import sys
import tomllib

USES = {"VDD": "POWER", "VSS": "GROUND"}
KEEPOUT_LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rect(box):
    return "RECT  " + " ".join(number(value) for value in box) + " ;"


def pin_span(lines, name):
    start = lines.index(f"  PIN {name}")
    end = lines.index(f"  END {name}", start)
    return start, end


def straps(lines, start, end):
    found = []
    layer = None
    for line in lines[start:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M7":
            found.append(tuple(float(value) for value in words[1:5]))
    return found


def supply_pin(name, points, shapes):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {USES[name]} ;"]
    for x, y in points:
        strap = next((box for box in shapes if box[0] <= x <= box[2] and box[1] <= y <= box[3]), None)
        if strap is None:
            sys.exit(f"abstract-lef: feed point {name} at {x} {y} lies on no M7 strap of {name}")
        half = (strap[2] - strap[0]) / 2
        lines += ["    PORT", "      LAYER M7 ;", "        " + rect((x - half, y - half, x + half, y + half)), "    END"]
    lines.append(f"  END {name}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF from write_abstract_lef")
    parser.add_argument("output")
    parser.add_argument("--keepout", required=True, help="file with the keep-out box in um")
    parser.add_argument("--sources", required=True, help="sign-off configuration naming the feed points")
    args = parser.parse_args()

    with open(args.abstract) as stream:
        lines = stream.read().rstrip("\n").split("\n")
    lines = [line.rstrip() for line in lines]
    with open(args.keepout) as stream:
        keepout = [float(value) for value in stream.read().split()]
    if len(keepout) != 4:
        sys.exit(f"abstract-lef: {args.keepout} does not hold one box")
    with open(args.sources, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]

    # supply pins: one port on each feed point, the size of the strap's width
    for name in USES:
        points = [(x, y) for layer, x, y in sources[name] if layer == "M7"]
        if not points:
            sys.exit(f"abstract-lef: no M7 feed points of {name} in {args.sources}")
        try:
            start, end = pin_span(lines, name)
        except ValueError:
            sys.exit(f"abstract-lef: no pin {name} in {args.abstract}")
        shapes = straps(lines, start, end)
        lines[start:end + 1] = supply_pin(name, points, shapes)
        print(f"abstract-lef: {name} {len(points)} ports on M7 from {len(shapes)} straps")

    # keep-out obstruction on every routing and cut layer up to M7
    obs = lines.index("  OBS")
    end = lines.index("  END", obs)
    lines[end:end] = [line for layer in KEEPOUT_LAYERS for line in (f"    LAYER {layer} ;", "     " + rect(keepout))]
    print(f"abstract-lef: keep-out {' '.join(number(value) for value in keepout)} obstructed on M1 to M7")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
