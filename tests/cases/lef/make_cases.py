#!/usr/bin/env python3
import sys
from pathlib import Path

WIDTH = 245.376
HEIGHT = 153.36
KEEPOUT = (196.29, 0, WIDTH, 51.3)
ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def pin(name, direction, use, ports):
    lines = [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
    for layer, box in ports:
        lines += ["    PORT", f"      LAYER {layer} ;", f"        RECT  {' '.join(map(str, box))} ;", "    END"]
    return lines + [f"  END {name}"]


def feed(x, y):
    return ("M7", (x - 0.312, y - 0.312, x + 0.312, y + 0.312))


# a cut-down abstract in the form of the built one: a few pins of each side,
# two feed points of each rail and the obstructions
def abstract(pins, obs):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO chest", "  FOREIGN chest 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    for name, arguments in pins.items():
        lines += pin(name, *arguments)
    lines.append("  OBS")
    for layer, box in obs:
        lines += [f"    LAYER {layer} ;", f"     RECT  {' '.join(map(str, box))} ;"]
    return "\n".join(lines + ["  END", "END chest", "END LIBRARY", ""])


def good_pins():
    return {
        "aclk": ("INPUT", "SIGNAL", [("M5", (104.928, 153.276, 104.952, HEIGHT))]),
        "clk": ("INPUT", "SIGNAL", [("M5", (104.832, 153.276, 104.856, HEIGHT))]),
        "desc_data[0]": ("INPUT", "SIGNAL", [("M4", (0, 85.344, 0.084, 85.368))]),
        "est_valid": ("OUTPUT", "SIGNAL", [("M4", (245.292, 90.24, WIDTH, 90.264))]),
        "s_axi_rdata[0]": ("OUTPUT", "SIGNAL", [("M5", (96.48, 153.276, 96.504, HEIGHT))]),
        "scan_in[0]": ("INPUT", "SIGNAL", [("M5", (88.032, 153.276, 88.056, HEIGHT))]),
        "tone_valid": ("INPUT", "SIGNAL", [("M4", (0, 85.248, 0.084, 85.272))]),
        "VDD": ("INOUT", "POWER", [feed(20.0, 20.0), feed(220.0, 60.0)]),
        "VSS": ("INOUT", "GROUND", [feed(40.0, 20.0), feed(200.0, 60.0)]),
    }


def good_obs():
    return [(layer, (0, 0, WIDTH, HEIGHT)) for layer in ROUTING] + [(layer, KEEPOUT) for layer in ROUTING + CUTS]


# one good abstract, and one that the check must fail for each fault
cases = {"good": (good_pins(), good_obs())}

pins = good_pins()
pins["VDD"][2].append(("M8", (19.0, 19.0, 21.0, 21.0)))
cases["vdd_on_m8"] = (pins, good_obs())

cases["v3_open"] = (good_pins(), [(layer, box) for layer, box in good_obs() if layer != "V3"])

pins = good_pins()
pins["est_valid"] = ("OUTPUT", "SIGNAL", [("M4", (0, 90.24, 0.084, 90.264))])
cases["est_valid_west"] = (pins, good_obs())

pins = good_pins()
del pins["VSS"]
cases["no_vss"] = (pins, good_obs())

pins = good_pins()
pins["VDD"] = ("INOUT", "POWER", [("M6", (19.0, 19.688, 21.0, 20.312))])
cases["vdd_on_m6"] = (pins, good_obs())

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for name, (pins, obs) in cases.items():
    path = out / f"{name}.lef"
    path.write_text(abstract(pins, obs))
    print(path)
