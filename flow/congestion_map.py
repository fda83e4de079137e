#!/usr/bin/env python3
"""Map of global-route congestion: tracks over capacity summed over square tiles, as a PNG and a table.

Reads the congestion report that global routing writes (one entry per gcell over its adjusted
capacity) and the DEF of the same stage for the die and the macro outlines.
"""
import argparse
import collections
import re
import struct
import zlib


def read_congestion(path):
    entries = []
    pattern = re.compile(
        r"violation type: (\w+) congestion\s+srcs:[^\n]*\n\s+comment: capacity:(\d+) usage:(\d+) congestion:\d+\s+"
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    text = open(path).read()
    for match in pattern.finditer(text):
        direction, capacity, usage, x1, y1, x2, y2 = match.groups()
        over = int(usage) - int(capacity)
        if over > 0:
            entries.append((direction[0], over, (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2))
    if "violation type" in text and not entries:
        raise SystemExit(f"{path}: entries found but none parsed")
    return entries


def read_def(path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        macro = None
        for line in open(lef):
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    outlines = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE \w+\s+\+\s+)?(?:FIXED|PLACED|FIRM)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\w+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, outlines


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", type=float, default=50.0)
    parser.add_argument("--png", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per um")
    arguments = parser.parse_args()

    entries = read_congestion(arguments.report)
    die, outlines = read_def(arguments.def_file, arguments.lef)
    tile = arguments.tile
    totals = collections.Counter()
    by_direction = collections.Counter()
    for direction, over, x, y in entries:
        key = (int(x // tile), int(y // tile))
        totals[key] += over
        by_direction[(key, direction)] += over

    with open(arguments.table, "w") as table:
        table.write(f"tracks over the adjusted capacity, {len(entries)} gcells, {sum(totals.values())} tracks\n")
        table.write(f"by {tile:.0f} um tile (lower left corner), worst first\n")
        table.write(f"{'x_um':>7} {'y_um':>7} {'tracks':>7} {'horiz':>6} {'vert':>6}\n")
        for (column, row), over in totals.most_common(20):
            table.write(f"{column * tile:7.0f} {row * tile:7.0f} {over:7d} {by_direction[((column, row), 'H')]:6d}"
                        f" {by_direction[((column, row), 'V')]:6d}\n")

    width = int((die[2] - die[0]) * arguments.scale)
    height = int((die[3] - die[1]) * arguments.scale)
    pixels = bytearray([255] * width * height * 3)
    worst = max(totals.values(), default=1)

    def fill(x1, y1, x2, y2, colour):
        for py in range(max(0, int(height - y2 * arguments.scale)), min(height, int(height - y1 * arguments.scale))):
            for px in range(max(0, int(x1 * arguments.scale)), min(width, int(x2 * arguments.scale))):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    for x1, y1, x2, y2 in outlines:
        fill(x1, y1, x2, y2, (200, 200, 200))
    for (column, row), over in totals.items():
        level = min(1.0, over / worst)
        fill(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile,
             (255, int(230 * (1 - level)), int(120 * (1 - level))))
    write_png(arguments.png, pixels, width, height)


if __name__ == "__main__":
    main()
