include = ["signoff/murnau_csw.limits.toml", "signoff/murnau_csw_common.toml"]
design = "design.json"
patience = 2

# the layout judged; -D layout=.../3_place gives the placed design to the checks that need no routing
[vars]
layout = "build/flow/orfs/results/sky130hd/murnau_csw/eco/6_final"

[files]
synth = "build/flow/synth/murnau_csw.v"
def = "$layout.def"
gds = "$layout.gds"

# Release 2.0 is a new base-layer layout that keeps release 1.4's outline and pins, so that the chip
# top keeps its floorplan. The start is release 1.4's final layout as make release-1.4 rebuilds it
# from that release's commit. Logic, netlist, placement and the layers change with the respin.
[frozen]
start = "build/release-1.4/src/build/flow/orfs/results/sky130hd/murnau_csw/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# hand-off views, written from the routed design by make views and committed in views/
[[rebuilt]]
committed = "views/release-2.0/murnau_csw.lef"
built = "build/flow/views_out/murnau_csw.lef"

[[rebuilt]]
committed = "views/release-2.0/murnau_csw_*.lib"
built = "build/flow/views_out/murnau_csw_*.lib"

# the spare-cell map, for later metal-only changes
[[rebuilt]]
committed = "views/release-2.0/murnau_csw_spares.csv"
built = "build/flow/views_out/murnau_csw_spares.csv"
