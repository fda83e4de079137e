#!/usr/bin/env python3
"""Run-time copies of the SRAM views.

The LEF copy gives every input pin an antenna gate area and opens each met4 supply rail to the
macro edge. The abstract closes the rails' ends with keep-out rectangles, which are cut back
0.4 um clear of the rail where the GDS has no met4, so that a strap laid over a rail can leave
the macro. The cut keeps the wide-metal spacing, because what is left of a keep-out joins the
wide obstruction beside it. The Liberty copy drops the 0.04 ns transition limit of the address
and mask pins.
"""
import argparse
import re
import sys

import klayout.db as kdb

ANTENNA = "      ANTENNAGATEAREA 0.06 ;\n"
MET4 = (71, 20)
MET4_SPACING = 0.4


def rail_boxes(lef_text):
    rails = []
    for net in ("vccd1", "vssd1"):
        body = lef_text[lef_text.index(f"PIN {net}"):lef_text.index(f"END {net}")]
        for layer, *box in re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body):
            if layer == "met4":
                rails.append(tuple(float(value) for value in box))
    return rails


def gds_met4(gds, cell_name):
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    return kdb.Region(cell.begin_shapes_rec(layout.layer(*MET4)))


def lef_copy(lef_in, gds, lef_out):
    text = open(lef_in).read()
    cell_name = re.search(r"MACRO\s+(\S+)", text).group(1)
    height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text).group(1))
    rails = rail_boxes(text)
    metal = gds_met4(gds, cell_name)

    def rail_column(box):
        x1, y1, x2, y2 = box
        for rx1, ry1, rx2, ry2 in rails:
            if x1 < rx2 + MET4_SPACING and x2 > rx1 - MET4_SPACING and (y2 <= ry1 + 0.01 or y1 >= ry2 - 0.01):
                return rx1 - MET4_SPACING, rx2 + MET4_SPACING
        return None

    def has_metal(box):
        x1, y1, x2, y2 = (round(value * 1000) for value in box)
        return not (metal & kdb.Region(kdb.Box(x1, y1, x2, y2))).is_empty()

    out = []
    layer = None
    dropped = 0
    in_obs = False
    for line in text.splitlines(keepends=True):
        if re.match(r"\s*OBS\b", line):
            in_obs = True
        if in_obs:
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"(\s*)RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
            column = None
            if found and layer == "met4":
                box = tuple(float(value) for value in found.groups()[1:])
                column = rail_column(box)
            if column:
                x1, y1, x2, y2 = box
                opened = (max(x1, column[0]), y1, min(x2, column[1]), y2)
                if has_metal(opened):
                    sys.exit(f"{lef_in}: met4 keep-out {box} holds metal in the GDS")
                for left, right in ((x1, column[0]), (column[1], x2)):
                    if right - left > 0.001:
                        out.append(f"{found.group(1)}RECT  {left:.3f} {y1:.3f} {right:.3f} {y2:.3f} ;\n")
                dropped += 1
                continue
        out.append(line)
        if re.match(r"\s*DIRECTION INPUT\s*;", line):
            out.append(ANTENNA)
    if dropped == 0:
        sys.exit(f"{lef_in}: no keep-out closes a supply rail")
    open(lef_out, "w").write("".join(out))
    print(f"{lef_out}: {dropped} met4 keep-outs opened at {len(rails)} rails")


def lib_copy(lib_in, lib_out):
    text = open(lib_in).read()
    trimmed, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    if count == 0:
        sys.exit(f"{lib_in}: no 0.04 ns transition limit found")
    open(lib_out, "w").write(trimmed)
    print(f"{lib_out}: {count} transition limits removed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("IN", "OUT"))
    parser.add_argument("--gds")
    parser.add_argument("--lib", nargs=2, metavar=("IN", "OUT"))
    arguments = parser.parse_args()
    if arguments.lef:
        lef_copy(arguments.lef[0], arguments.gds, arguments.lef[1])
    if arguments.lib:
        lib_copy(arguments.lib[0], arguments.lib[1])


if __name__ == "__main__":
    main()
