# Release 2.1, metal revision 1 of base-layer release 2.0 (ECO 2): STATUS bits 7:4 count the core's
# restarts. The design is the patched copy of the sources that make writes to build/eco2/src, and
# the layout is release 2.0's final database changed in the metal and via layers alone.
include = ["signoff/murnau_csw.limits.toml", "signoff/murnau_csw_common.toml"]
design = "build/eco2/src/design.json"
patience = 2

[vars]
layout = "build/flow/orfs/results/sky130hd/murnau_csw/eco2/6_final"

[files]
synth = "build/eco2/synth/murnau_csw.v"
def = "$layout.def"
gds = "$layout.gds"

# The start is release 2.0's final layout as make rebuilds it. A metal-only change keeps the base
# layers, that is every cell and fill cell in its place, besides the ports, pins and outline.
[frozen]
start = "build/flow/orfs/results/sky130hd/murnau_csw/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

# Bounds from the change as planned (eco/eco2/restarts.tcl): no cell is added, removed, moved or
# resized. The edits route 50 nets again: the revision bit's two, the 31 new nets of the 31 spare
# cells, the three groups' tie nets, and 14 nets of the logic that gain a load (four signals, two
# resets, the clock leaf, the scan enable, two scan links and the old inputs of the four joining
# points). The router also mends one neighbour, clknet_leaf_37_hclk beside group 25, in clearing
# its first pass's spacing violations.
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
max = 51

# hand-off views of release 2.1, written from its routed design by make eco2-views and committed in
# views/
[[rebuilt]]
committed = "views/murnau_csw.lef"
built = "build/eco2/views_out/murnau_csw.lef"

[[rebuilt]]
committed = "views/murnau_csw_*.lib"
built = "build/eco2/views_out/murnau_csw_*.lib"

# the spare-cell map, with the spares that release 2.1 uses marked
[[rebuilt]]
committed = "views/murnau_csw_spares.csv"
built = "build/eco2/views_out/murnau_csw_spares.csv"
