# The 100 MHz grade's function checks: the bench and the netlists of the 90 MHz layout with the core
# clock at 10.0 ns. The design description is design.json with that period, which make writes
# to build/grade-100mhz (make grade-100-function). Timing and layout of the grade are judged by
# the 90 MHz configuration until the grade's own layout exists.
include = ["signoff/murnau_csw.limits.toml", "signoff/murnau_csw_common.toml"]
design = "build/grade-100mhz/design.json"
patience = 2

# -D flow=build/flow-100mhz with -D layout=... judges the grade's own trial layout
[vars]
flow = "build/flow"
layout = "$flow/orfs/results/sky130hd/murnau_csw/eco/6_final"

[files]
synth = "$flow/synth/murnau_csw.v"
def = "$layout.def"
gds = "$layout.gds"
