#!/usr/bin/env python3
"""Compare what the chip top builds on between two final layouts (DEF): the macros' places and
orientations and the shapes of the supply pins. Sign-off's frozen check holds the signal pins and
the outline; these it does not compare."""
import argparse
import re
import sys


def section(text, name, path):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not found:
        sys.exit("release_compare: %s has no %s section" % (path, name))
    return found.group(1)


def read(path, macros):
    text = open(path).read()
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
        name, cell, rest = match.groups()
        if cell in macros:
            placed = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            places[name] = (cell,) + (placed.group(2, 3, 4) if placed else ("unplaced",))
    supplies = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section(text, "PINS", path), re.M | re.S):
        name, net, body = match.groups()
        if "USE POWER" in body or "USE GROUND" in body:
            supplies[name] = re.sub(r"\s+", " ", body.strip())
    return places, supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("earlier")
    parser.add_argument("later")
    parser.add_argument("--macro", action="append", required=True, help="a macro cell (repeatable)")
    arguments = parser.parse_args()
    earlier_places, earlier_supplies = read(arguments.earlier, arguments.macro)
    later_places, later_supplies = read(arguments.later, arguments.macro)
    faults = 0
    if not earlier_places or not earlier_supplies:
        sys.exit("release_compare: no macros or supply pins in %s" % arguments.earlier)
    for name in sorted(set(earlier_places) | set(later_places)):
        same = earlier_places.get(name) == later_places.get(name)
        faults += not same
        print("%s  macro %s: %s%s" % ("ok  " if same else "MISS", name, " ".join(later_places.get(name, ("missing",))),
                                     "" if same else ", was " + " ".join(earlier_places.get(name, ("missing",)))))
    for name in sorted(set(earlier_supplies) | set(later_supplies)):
        same = earlier_supplies.get(name) == later_supplies.get(name)
        faults += not same
        print("%s  supply pin %s: %d shapes%s" % ("ok  " if same else "MISS", name, later_supplies.get(name, "").count("+ LAYER"),
                                                 "" if same else ", %d before, not the same" % earlier_supplies.get(name, "").count("+ LAYER")))
    print("misses: %d" % faults)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
