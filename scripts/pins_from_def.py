#!/usr/bin/env python3
"""Every signal pin of a layout with its layer and shape, in database units, written from its DEF:
the pins of an earlier release, which a respin keeps in place."""
import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.M | re.S)
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)")
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
SHAPE = re.compile(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--note", required=True, help="what the first line says of the file's origin")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit("pins_from_def: %s has no UNITS or PINS section" % arguments.def_file)
    lines = ["# %s" % arguments.note, "# pin layer x1 y1 x2 y2, in %s units a micron" % units.group(1)]
    for match in PIN.finditer(section.group(1)):
        name, body = match.groups()
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = LAYER.search(body)
        placed = PLACED.search(body)
        shapes = SHAPE.findall(body)
        if not layer or not placed or len(shapes) != 1:
            sys.exit("pins_from_def: pin %s has no layer, place or single shape" % name)
        if placed.group(3) != "N":
            sys.exit("pins_from_def: pin %s is turned (%s)" % (name, placed.group(3)))
        x, y = int(placed.group(1)), int(placed.group(2))
        x1, y1, x2, y2 = (int(value) for value in shapes[0])
        lines.append("%s %s %d %d %d %d" % (name, layer.group(1), x + x1, y + y1, x + x2, y + y2))
    if len(lines) == 2:
        sys.exit("pins_from_def: no signal pin in %s" % arguments.def_file)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("pins_from_def: %d pins" % (len(lines) - 2))


if __name__ == "__main__":
    main()
