# ECO 1 (per-beam clip flags in ERROR) on the final database of release 1.3: the patched copy of
# the sources that make writes to build/eco1/src, and the layout of the ECO stage
include = ["signoff/murnau_csw.limits.toml", "signoff/murnau_csw_common.toml"]
design = "build/eco1/src/design.json"
patience = 2

[vars]
layout = "build/flow/orfs/results/sky130hd/murnau_csw/eco1/6_final"

[files]
synth = "build/eco1/synth/murnau_csw.v"
def = "$layout.def"
gds = "$layout.gds"

# The start is the frozen design's final layout as make rebuilds it. Logic and netlist are left
# out because the ECO changes the function, and base_layers because its cells are new cells in
# the base layers. New flops join clock-tree leaves, which the clock_tree item counts as changed
# sinks.
[frozen]
start = "build/flow/orfs/results/sky130hd/murnau_csw/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# bounds from the plan (run record "ECO 1: per-beam clip flags", section "Expected figures")
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

# hand-off views of the ECO, written by make eco1-views and committed in views/eco1/
[[rebuilt]]
committed = "views/eco1/murnau_csw.lef"
built = "build/eco1/views_out/murnau_csw.lef"

[[rebuilt]]
committed = "views/eco1/murnau_csw_*.lib"
built = "build/eco1/views_out/murnau_csw_*.lib"
