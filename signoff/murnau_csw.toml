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

# hand-off views, written from the routed design by make views and committed in views/
[[rebuilt]]
committed = "views/murnau_csw.lef"
built = "build/flow/views_out/murnau_csw.lef"

[[rebuilt]]
committed = "views/murnau_csw_*.lib"
built = "build/flow/views_out/murnau_csw_*.lib"
