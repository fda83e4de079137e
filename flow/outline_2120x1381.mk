# the outline of the frozen netlist (s4) at 45% (run record "The outline at 2120 x 1381 um")
export CORE_WIDTH = 2100
export CORE_HEIGHT = 1361
export CORE_SPACE = 10
export WEST_MARGIN = 114
# the first gap takes the switch's port-0 and west-side wiring, the second also the accumulators'
# write-back wiring
export MACRO_GAPS = 70 80
# The north channel holds the halo and the pin strip, so that the band keeps its cells under its
# 60% bound; the north row's top edges then lie on the track grid at 1339.4 um.
export NORTH_CHANNEL = 30.5
export SOUTH_CHANNEL = 31
