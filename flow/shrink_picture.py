#!/usr/bin/env python3
"""Rewrites an RGBA PNG as a PNG of at most COLORS palette colors, for a picture small enough to
keep in the repository."""
import argparse
import collections
import struct
import zlib


def chunks(data):
    at = 8
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        yield kind, data[at + 8:at + 8 + length]
        at += 12 + length


def unfilter(raw, width, height, bpp):
    stride = width * bpp
    rows = []
    previous = bytearray(stride)
    at = 0
    for _ in range(height):
        kind = raw[at]
        line = bytearray(raw[at + 1:at + 1 + stride])
        at += 1 + stride
        for i in range(stride):
            left = line[i - bpp] if i >= bpp else 0
            up = previous[i]
            corner = previous[i - bpp] if i >= bpp else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                pa, pb, pc = abs(guess - left), abs(guess - up), abs(guess - corner)
                line[i] = (line[i] + (left if pa <= pb and pa <= pc else up if pb <= pc else corner)) & 255
        rows.append(line)
        previous = line
    return rows


def read_png(path):
    data = open(path, "rb").read()
    header = b""
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = body
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", header)
    if depth != 8 or color not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    bpp = 4 if color == 6 else 3
    rows = unfilter(zlib.decompress(compressed), width, height, bpp)
    pixels = [[tuple(row[x * bpp:x * bpp + 3]) for x in range(width)] for row in rows]
    return width, height, pixels


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--colors", type=int, default=24)
    parser.add_argument("--comment", help="text for the picture's Comment field")
    arguments = parser.parse_args()

    width, height, pixels = read_png(arguments.source)
    # the palette holds the mean colour of each of the commonest coarse shades, so that a hue
    # used by few pixels keeps a colour of its own
    counts = collections.Counter(pixel for row in pixels for pixel in row)
    shades = collections.defaultdict(lambda: [0, 0, 0, 0])
    for color, count in counts.items():
        sums = shades[tuple(channel >> 5 for channel in color)]
        for channel in range(3):
            sums[channel] += color[channel] * count
        sums[3] += count
    ranked = sorted(shades.values(), key=lambda sums: -sums[3])[:arguments.colors]
    palette = [tuple(round(sums[channel] / sums[3]) for channel in range(3)) for sums in ranked]
    nearest = {}
    for color in counts:
        nearest[color] = min(range(len(palette)), key=lambda i: sum((a - b) ** 2 for a, b in zip(color, palette[i])))
    raw = b"".join(b"\0" + bytes(nearest[pixel] for pixel in row) for row in pixels)
    out = b"\x89PNG\r\n\x1a\n"
    out += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    out += chunk(b"PLTE", b"".join(bytes(color) for color in palette))
    if arguments.comment:
        out += chunk(b"tEXt", b"Comment\0" + arguments.comment.encode("latin-1"))
    out += chunk(b"IDAT", zlib.compress(raw, 9))
    out += chunk(b"IEND", b"")
    open(arguments.target, "wb").write(out)
    print(f"{arguments.target}: {width} x {height}, {len(palette)} colors, {len(out)} bytes")


if __name__ == "__main__":
    main()
