#!/usr/bin/env python3
"""Feed points of the supply nets for sign-off's IR check, as TOML for its [power] section.

The chip's met5 straps are taken to run east to west every PITCH um, the first half a pitch above
the die's south edge, with both supplies at each. A feed point lies wherever such a strap crosses
one of the block's met4 straps of the same net.
"""
import argparse
import re


def met4_straps(def_path, nets):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {net: [] for net in nets}
    for body in re.split(r"\n\s*- ", section)[1:]:
        net = body.split()[0]
        if net not in straps:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+[^(]*((?:\(\s*[\d*]+\s+[\d*]+\s*\)\s*)+)", body):
            if layer != "met4":
                continue
            coordinates = re.findall(r"\(\s*([\d*]+)\s+([\d*]+)\s*\)", points)
            (x1, y1), (x2, y2) = coordinates[0], coordinates[-1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2 or y1 == y2:
                continue
            low, high = sorted((int(y1), int(y2)))
            straps[net].append((int(x1) / units, low / units, high / units))
    die = re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
    height = (int(die.group(4)) - int(die.group(2))) / units
    return straps, height


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=180.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    straps, height = met4_straps(arguments.def_file, arguments.nets)
    rows = []
    y = arguments.pitch / 2
    while y < height:
        rows.append(y)
        y += arguments.pitch
    for net in arguments.nets:
        points = sorted({(round(x, 3), y) for x, low, high in straps[net] for y in rows if low <= y <= high})
        if not points:
            raise SystemExit(f"no met4 strap of {net} crosses a feed row")
        entries = [f'["met4", {x:.3f}, {y:.1f}]' for x, y in points]
        print(f"sources.{net} = [")
        for start in range(0, len(entries), 4):
            print("    " + ", ".join(entries[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
