#!/usr/bin/env python3
"""Cells and registers of each unit of the top, from gatesyn's report_cell_usage of a run that kept
every module apart (make synth-units). A unit counts the cells of its module and of every module below
it; units of the same module are summed on one line."""

import argparse
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf)")
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp")


def read_report(path):
    modules = {}
    name = None
    listing = False
    with open(path) as report:
        for line in report:
            heading = re.match(r"=== (.+) ===", line)
            if heading:
                name = heading.group(1)
                if name == "design hierarchy":
                    break
                modules[name] = {"cells": 0, "registers": 0, "gates": 0, "macros": 0, "children": []}
                listing = False
                continue
            if name is None:
                continue
            fields = line.split()
            if len(fields) >= 3 and fields[2] == "cells" and fields[0].isdigit():
                modules[name]["cells"] = int(fields[0])
            elif len(fields) == 3 and fields[0].isdigit() and fields[2].startswith("sky130_"):
                count = int(fields[0])
                if REGISTER.match(fields[2]):
                    modules[name]["registers"] += count
                elif GATE.match(fields[2]):
                    modules[name]["gates"] += count
                elif fields[2].startswith("sky130_sram"):
                    modules[name]["macros"] += count
            elif len(fields) == 3 and fields[0].isdigit() and fields[1:] == ["-", "submodules"]:
                listing = True
            elif listing and len(fields) == 3 and fields[0].isdigit() and fields[1] == "-":
                modules[name]["children"].append((fields[2], int(fields[0])))
    if not modules:
        sys.exit(f"{path}: no module found")
    return modules


def total(modules, name):
    module = modules[name]
    sums = {key: module[key] for key in ("cells", "registers", "gates", "macros")}
    for child, count in module["children"]:
        if child not in modules:
            sys.exit(f"module {child} is used but not reported")
        below = total(modules, child)
        for key in sums:
            sums[key] += count * below[key]
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="cells.txt of the counting run")
    parser.add_argument("--top", default="murnau_csw")
    arguments = parser.parse_args()

    modules = read_report(arguments.report)
    if arguments.top not in modules:
        sys.exit(f"{arguments.report}: no module {arguments.top}")
    units = defaultdict(lambda: {"places": 0, "cells": 0, "registers": 0, "gates": 0, "macros": 0})
    for child, count in modules[arguments.top]["children"]:
        unit = units[child.split("$")[0].split("__")[0]]
        unit["places"] += count
        for key, value in total(modules, child).items():
            unit[key] += count * value
    own = modules[arguments.top]
    units["(top level)"].update(places=1, cells=own["cells"], registers=own["registers"],
                                gates=own["gates"], macros=own["macros"])

    print(f"{'unit':<20} {'places':>6} {'cells':>7} {'registers':>9} {'clock gates':>11}")
    grand = defaultdict(int)
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        print(f"{name:<20} {unit['places']:>6} {unit['cells']:>7} {unit['registers']:>9} {unit['gates']:>11}")
        for key in ("cells", "registers", "gates"):
            grand[key] += unit[key]
    print(f"{'total':<20} {'':>6} {grand['cells']:>7} {grand['registers']:>9} {grand['gates']:>11}")


if __name__ == "__main__":
    main()
