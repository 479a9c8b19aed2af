#!/usr/bin/env python3
# Each flop of both miter copies reads, in the first cycle, its slice of the
# shared input power_on instead of its own value, so both copies start from
# one arbitrary state. Slices are assigned by flop output name.
import re
import sys

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$dffsr", "$ff", "$dlatch"}


def flops(text):
    found = []
    for match in re.finditer(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", text, re.S | re.M):
        kind, name, body = match.groups()
        if kind not in FLOPS:
            continue
        width = int(re.search(r"^    parameter \\WIDTH (\d+)$", body, re.M).group(1))
        output = re.search(r"^    connect \\Q (.+)$", body, re.M).group(1)
        found.append((output, width, match.start(), match.end()))
    return found


def rewrite(path, module, layout, total):
    text = open(path).read()
    found = sorted(flops(text), key=lambda flop: flop[0])
    ports = [int(number) for number in re.findall(r"^  wire .*?(?:input|output|inout) (\d+) ", text, re.M)]

    wires = [f"  wire width {total} input {max(ports) + 1} \\power_on\n",
             f"  wire input {max(ports) + 2} \\power_on_select\n"]
    cells = []
    edits = []
    for index, (output, width, start, end) in enumerate(found):
        offset = layout[(output, width)]
        raw = f"\\power_on_raw_{index}"
        cell = text[start:end].replace(f"    connect \\Q {output}\n", f"    connect \\Q {raw}\n")
        edits.append((start, end, cell))
        wires.append(f"  wire width {width} {raw}\n")
        start_value = f"{width}'{'0' * width}" if any(name in output for name in held) else f"\\power_on [{offset + width - 1}:{offset}]"
        cells.append(f"  cell $mux $power_on_mux_{index}\n"
                     f"    parameter \\WIDTH {width}\n"
                     f"    connect \\A {raw}\n"
                     f"    connect \\B {start_value}\n"
                     f"    connect \\S \\power_on_select\n"
                     f"    connect \\Y {output}\n"
                     f"  end\n")

    for start, end, cell in sorted(edits, reverse=True):
        text = text[:start] + cell + text[end:]
    header = f"module \\{module}\n"
    if text.count(header) != 1:
        sys.exit(f"share_power_on: {path} does not hold exactly one module {module}")
    module_end = text.index("\nend\n", text.index(header)) + 1
    text = text[:module_end] + "".join(cells) + text[module_end:]
    text = text.replace(header, header + "".join(wires))
    open(path, "w").write(text)


def listed(path):
    text = open(path).read()
    if re.search(r"attribute \\init ", text):
        sys.exit(f"share_power_on: {path} has flop init values, which the shared power-on state would hide")
    found = flops(text)
    if not found:
        sys.exit(f"share_power_on: no flops in {path}")
    for output, _, start, end in found:
        if not text[start:end].startswith("  cell $dff ") or "    connect \\CLK \\clk\n" not in text[start:end]:
            sys.exit(f"share_power_on: flop {output} in {path} is not a plain flop on clk")
    return {(output, width) for output, width, _, _ in found}


# A flop that the mutation leaves without loads is removed from that copy
# alone, so the copies share the state of the flops that both hold.
# The reset synchronizers start at 0: the model begins once both resets
# have reached their domains.
held = ["u_core_reset.", "u_axi_reset."]
gold = listed(sys.argv[1])
gate = listed(sys.argv[2])
if not any(name in output for name in held for output, _ in gold):
    sys.exit("share_power_on: no reset synchronizer flops found")
names = {}
for output, width in gold | gate:
    if names.setdefault(output, width) != width:
        sys.exit(f"share_power_on: flop {output} differs in width between the copies")
layout = {}
total = 0
for flop in sorted(gold | gate):
    layout[flop] = total
    total += flop[1]
rewrite(sys.argv[1], "gold", layout, total)
rewrite(sys.argv[2], "gate", layout, total)
print(f"share_power_on: {len(gold & gate)} flops in both copies, {len(gold - gate)} in the original alone, "
      f"{len(gate - gold)} in the mutant alone, {total} bits of power-on state")
