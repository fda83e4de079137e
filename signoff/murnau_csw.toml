include = ["signoff/murnau_csw.limits.toml", "signoff/murnau_csw_common.toml"]
design = "design.json"
patience = 2

# the layout judged; -D layout=.../3_place gives the placed design to the checks that need no
# routing, and -D flow=build/flow-100mhz with -D layout=... the 100 MHz grade's trial layout
[vars]
flow = "build/flow"
layout = "$flow/orfs/results/sky130hd/murnau_csw/eco/6_final"

# Each grade's configuration sets the core period of its constraints itself, so that the caller's
# environment cannot choose it.
[[mode]]
name = "func"
sdc = ["flow/murnau_csw_func.sdc"]
vars = { CORE_PERIOD_NS = "11.111" }

[[mode]]
name = "shift"
sdc = ["flow/murnau_csw_shift.sdc"]
vars = { CORE_PERIOD_NS = "11.111" }

[files]
synth = "$flow/synth/murnau_csw.v"
def = "$layout.def"
gds = "$layout.gds"

# The layout of the present sources keeps the outline, ports and pins of release 2.1, the design
# handed off, so that the chip top keeps its floorplan. The start is release 2.1's final layout as
# make release-2.1 rebuilds it from that release's commit. Logic, netlist, placement and the layers
# change with the sources.
[frozen]
start = "build/release-2.1/src/build/flow/orfs/results/sky130hd/murnau_csw/eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
