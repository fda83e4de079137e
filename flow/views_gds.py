import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", required=True)
parser.add_argument("--macro", action="append", default=[])
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.source)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"views_gds: no cell {args.top} in {args.source}")

# the SRAMs' own layouts, merged by the flow
for name in args.macro:
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        sys.exit(f"views_gds: macro {name} is missing or empty in {args.source}")
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    if not placed:
        sys.exit(f"views_gds: macro {name} is not placed in {args.top}")
    print(f"{name}: {placed} placed, {cell.child_cells()} child cells, {cell.dbbox()}")

# The flow draws the block's pins on the pin datatype (16) alone, and the chip's wires can stop
# short of them. The pin shapes are copied onto the drawing datatype (20) of met1 to met4.
copied = 0
for layer in (68, 69, 70, 71):
    pin = layout.find_layer(layer, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
if not copied:
    sys.exit("views_gds: no pin shapes on datatype 16")
print(f"pin shapes copied to datatype 20: {copied}")

layout.write(args.target)
