#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# sides of the signal pins, from the interface manual
SIDES = [
    ("tone_*", "west"),
    ("desc_*", "west"),
    ("est_*", "east"),
    ("s_axi_*", "north"),
    ("clk", "north"),
    ("aclk", "north"),
    ("rst_n", "north"),
    ("aresetn", "north"),
    ("scan_*", "north"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
KEEPOUT_LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
ABOVE_M7 = re.compile(r"M([89]|\d\d+)|V([7-9]|\d\d+)|Pad")

# statements that carry nothing this check needs
SKIPPED = {
    "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"},
    "macro": {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"},
    "pin": {"SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
            "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
            "ANTENNAMAXCUTCAR", "TAPERRULE", "PROPERTY", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
            "GROUNDSENSITIVITY"},
}


class LefError(Exception):
    pass


class Reader:
    def __init__(self, text):
        text = re.sub(r"#[^\n]*", "", text)
        self.tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.position = 0

    def done(self):
        return self.position >= len(self.tokens)

    def next(self):
        if self.done():
            raise LefError("the file ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def block_end(self, *names):
        end = self.next()
        if end != "END" or self.next() not in names:
            raise LefError(f"expected END {' '.join(names)}")


def number(word):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"{word} is no number") from None


def geometry(reader, context):
    shapes = []
    layer = None
    while True:
        keyword = reader.next()
        if keyword == "END":
            return shapes
        words = reader.statement()
        if keyword == "LAYER":
            layer = words[0]
            shapes.append((layer, None))
        elif keyword in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise LefError(f"{keyword} before any LAYER in {context}")
            values = [number(word) for word in (words[2:] if words[0] == "MASK" else words)]
            xs, ys = values[0::2], values[1::2]
            if keyword == "RECT" and len(values) != 4 or len(xs) != len(ys) or not xs:
                raise LefError(f"malformed {keyword} in {context}")
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("WIDTH", "CLASS"):
            continue
        else:
            raise LefError(f"{keyword} in {context} is not read by this check")


def read_lef(path):
    with open(path) as stream:
        reader = Reader(stream.read())
    macros = {}
    units = 1000.0
    while not reader.done():
        keyword = reader.next()
        if keyword == "END" and reader.next() == "LIBRARY":
            break
        if keyword in SKIPPED["top"]:
            reader.statement()
        elif keyword == "UNITS":
            while (word := reader.next()) != "END":
                words = reader.statement()
                if word == "DATABASE":
                    units = number(words[1])
            reader.next()
        elif keyword == "PROPERTYDEFINITIONS":
            while reader.next() != "END":
                reader.statement()
            reader.next()
        elif keyword == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        else:
            raise LefError(f"{keyword} at the top level is not read by this check")
    return macros, units


def read_macro(reader, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
    while True:
        keyword = reader.next()
        if keyword == "END":
            if reader.next() != name:
                raise LefError(f"expected END {name}")
            return macro
        if keyword == "SIZE":
            words = reader.statement()
            macro["size"] = (number(words[0]), number(words[2]))
        elif keyword == "ORIGIN":
            words = reader.statement()
            macro["origin"] = (number(words[0]), number(words[1]))
        elif keyword == "PIN":
            pin = reader.next()
            macro["pins"][pin] = read_pin(reader, pin)
        elif keyword == "OBS":
            macro["obs"] += geometry(reader, "OBS")
        elif keyword in SKIPPED["macro"]:
            reader.statement()
        else:
            raise LefError(f"{keyword} in macro {name} is not read by this check")


def read_pin(reader, name):
    pin = {"use": "SIGNAL", "ports": []}
    while True:
        keyword = reader.next()
        if keyword == "END":
            if reader.next() != name:
                raise LefError(f"expected END {name}")
            return pin
        if keyword == "PORT":
            pin["ports"].append(geometry(reader, f"pin {name}"))
        elif keyword == "USE":
            pin["use"] = reader.statement()[0]
        elif keyword == "DIRECTION":
            pin["direction"] = reader.statement()[0]
        elif keyword in SKIPPED["pin"]:
            reader.statement()
        else:
            raise LefError(f"{keyword} in pin {name} is not read by this check")


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def edges(box, width, height):
    found = []
    if box[0] <= 0:
        found.append("west")
    if box[2] >= width:
        found.append("east")
    if box[3] >= height:
        found.append("north")
    if box[1] <= 0:
        found.append("south")
    return found


def check(macro, units):
    failures = []
    if macro["size"] is None:
        return ["no SIZE"]
    if macro["origin"] != (0.0, 0.0):
        return [f"ORIGIN {macro['origin']} is not 0 0"]

    # integer database units, as the layer check counts the keep-out
    def grid(box):
        return tuple(round(value * units) for value in box)

    width, height = (round(value * units) for value in macro["size"])
    keepout = (width - width // 5, 0, width, height // 3)
    print(f"lef: size {macro['size'][0]} by {macro['size'][1]}, keep-out "
          f"{' '.join(str(value / units) for value in keepout)}")

    # layers above M7
    shapes = [(f"pin {name}", layer, box) for name, pin in macro["pins"].items()
              for port in pin["ports"] for layer, box in port]
    shapes += [("OBS", layer, box) for layer, box in macro["obs"]]
    above = {}
    for owner, layer, box in shapes:
        if ABOVE_M7.fullmatch(layer):
            above.setdefault(layer, set()).add(owner)
    for layer, owners in sorted(above.items()):
        failures.append(f"layer {layer} above M7 in {', '.join(sorted(owners))}")

    # keep-out
    for layer in KEEPOUT_LAYERS:
        if not any(name == layer and box and contains(grid(box), keepout) for name, box in macro["obs"]):
            failures.append(f"no OBS on {layer} covers the keep-out")
    for owner, layer, box in shapes:
        if owner != "OBS" and box and overlaps(grid(box), keepout):
            failures.append(f"{owner} has a shape on {layer} inside the keep-out")

    # signal pins on their sides
    for name, pin in sorted(macro["pins"].items()):
        if name in SUPPLIES:
            continue
        side = next((side for pattern, side in SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            failures.append(f"pin {name} has no side in the table")
            continue
        boxes = [box for port in pin["ports"] for layer, box in port if box]
        if not boxes:
            failures.append(f"pin {name} has no shape")
        for box in boxes:
            found = edges(grid(box), width, height)
            if side not in found:
                failures.append(f"pin {name} on the {' and '.join(found) or 'inside'} edge, not {side}")
                break

    # supply pins with ports on M7
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            failures.append(f"pin {name} has USE {pin['use']}, not {use}")
        ports = [port for port in pin["ports"] if any(layer == "M7" and box for layer, box in port)]
        if not ports:
            failures.append(f"supply pin {name} has no port on M7")
        else:
            print(f"lef: {name} USE {pin['use']}, {len(ports)} ports on M7")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="chest")
    args = parser.parse_args()

    try:
        macros, units = read_lef(args.lef)
    except (OSError, LefError) as error:
        print(f"lef: FAIL cannot read {args.lef}: {error}")
        sys.exit(1)
    if args.macro not in macros:
        print(f"lef: FAIL no macro {args.macro} in {args.lef}")
        sys.exit(1)
    macro = macros[args.macro]
    signals = sum(1 for name in macro["pins"] if name not in SUPPLIES)
    print(f"lef: {args.lef}, macro {args.macro}, {signals} signal pins")

    failures = check(macro, units)
    for failure in failures:
        print(f"lef: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("lef: PASS, nothing above M7, keep-out obstructed on M1 to M7, pins on their sides, VDD and VSS on M7")


if __name__ == "__main__":
    main()
