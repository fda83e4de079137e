#!/usr/bin/env python3
"""Judges the placed-design check of an ECO's final layout against that of its frozen design.

The check's utilization and driver-distance limits hold at placement, and the frozen design's
final layout, with its clock tree and repair buffers, already misses some of them. An ECO passes
when every item that it misses is missed by the frozen design's final layout too, and by no more
than MARGIN in the item's first figure.
"""
import argparse
import re
import sys


def misses(path):
    found = {}
    lines = open(path).read().splitlines()
    if not any(line.startswith("misses:") for line in lines):
        sys.exit(f"floorplan_carried: {path} has no verdict line")
    for line in lines:
        if line.startswith("MISS"):
            text = line[4:].strip()
            key = re.split(r"\s\d", text, maxsplit=1)[0]
            figure = re.search(r"\s(\d+(?:\.\d+)?)", text)
            found[key] = (text, float(figure.group(1)) if figure else None)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("eco", help="report of the check on the ECO's final layout")
    parser.add_argument("frozen", help="report of the check on the frozen design's final layout")
    parser.add_argument("--margin", type=float, default=0.5)
    args = parser.parse_args()
    eco = misses(args.eco)
    frozen = misses(args.frozen)
    failed = 0
    for key, (text, figure) in sorted(eco.items()):
        if key not in frozen:
            print(f"MISS  {text} (the frozen design's final layout meets it)")
            failed += 1
        elif figure is not None and frozen[key][1] is not None and figure > frozen[key][1] + args.margin:
            print(f"MISS  {text} (frozen design {frozen[key][1]}, more than {args.margin} worse)")
            failed += 1
        else:
            print(f"as frozen  {text} (frozen design: {frozen[key][0]})")
    print(f"floorplan_carried: {len(eco)} items missed, {failed} of them not as in the frozen design")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
