#!/usr/bin/env python3
"""Write the signal pins of a routed DEF as a table that a later floorplan places exactly."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_pins(path):
    units = None
    pins = []
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                start = PIN.match(line)
                if start:
                    current = {"name": start.group(1), "special": "+ SPECIAL" in line, "shapes": [], "place": None}
                    pins.append(current)
                    continue
                shape = LAYER.search(line)
                if shape and current is not None:
                    current["shapes"].append(shape.groups())
                place = PLACED.search(line)
                if place and current is not None:
                    current["place"] = place.groups()
    if units is None or not pins:
        sys.exit("%s: no units or no PINS section" % path)
    return units, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
    arguments = parser.parse_args()

    units, pins = read_pins(arguments.def_file)
    rows = []
    for pin in pins:
        if pin["special"]:
            continue
        if len(pin["shapes"]) != 1 or pin["place"] is None:
            sys.exit("pin %s has %d shapes and placement %s" % (pin["name"], len(pin["shapes"]), pin["place"]))
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        status, x, y, orientation = pin["place"]
        if orientation != "N":
            sys.exit("pin %s is placed %s" % (pin["name"], orientation))
        left = (int(x) + int(x1)) / units
        bottom = (int(y) + int(y1)) / units
        right = (int(x) + int(x2)) / units
        top = (int(y) + int(y2)) / units
        rows.append("%s %s %.3f %.3f %.3f %.3f %s" % (pin["name"], layer, left, bottom, right, top, status))
    with open(arguments.output, "w") as handle:
        handle.write("# written by scripts/pin_table.py from %s: pin, layer, lower left and upper right corners in um, placement status\n"
                     % arguments.source)
        handle.write("\n".join(rows) + "\n")
    print("%s: %d signal pins" % (arguments.output, len(rows)))


if __name__ == "__main__":
    main()
