# The rehearsal of a metal-only change on release 2.0 (metal revision 1, with CTRL bit 7 made of
# spare cells): the patched copy of the sources that make writes to build/rehearsal/src, and the
# layout of the change
include = ["signoff/murnau_csw.limits.toml", "signoff/murnau_csw_common.toml"]
design = "build/rehearsal/src/design.json"
patience = 2

[vars]
layout = "build/flow/orfs/results/sky130hd/murnau_csw/metal/6_final"

[files]
synth = "build/rehearsal/synth/murnau_csw.v"
def = "$layout.def"
gds = "$layout.gds"

# The start is release 2.0's final layout as make rebuilds it. A metal-only change keeps the base
# layers, that is every cell and fill cell in its place, besides the ports, pins and outline. The
# netlist and logic change with the wire that moves.
[frozen]
start = "build/flow/orfs/results/sky130hd/murnau_csw/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

# Bounds from the change as planned: no cell is added, removed, moved or resized. Two nets are
# routed again for the revision bit (LO and HI of its tie cell), and 16 for the five spare cells of
# eco/rehearsal/scratch.tcl: their five new nets, the ten nets of the logic that they join, and the
# group's tie net that they leave.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 18
