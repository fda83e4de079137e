# The 100 MHz grade: the core clock at 10.0 ns in the design description, which make writes from
# design.json to build/grade-100mhz, and in the constraints. make runs its function checks (the
# bench, and the netlists of the layout that make builds); its timing and layout checks wait for
# the grade's own limits.
include = ["signoff/murnau_csw.limits.toml", "signoff/murnau_csw_common.toml"]
design = "build/grade-100mhz/design.json"
patience = 2

# -D flow=build/flow-100mhz with -D layout=... judges the grade's own trial layout
[vars]
flow = "build/flow"
layout = "$flow/orfs/results/sky130hd/murnau_csw/eco/6_final"

# Each grade's configuration sets the core period of its constraints itself, so that the caller's
# environment cannot choose it.
[[mode]]
name = "func"
sdc = ["flow/murnau_csw_func.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc = ["flow/murnau_csw_shift.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

[files]
synth = "$flow/synth/murnau_csw.v"
def = "$layout.def"
gds = "$layout.gds"
