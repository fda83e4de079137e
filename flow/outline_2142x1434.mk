# the released outline, sized from the first synthesis (s3)
export CORE_WIDTH = 2122
export CORE_HEIGHT = 1414
export CORE_SPACE = 10
export WEST_MARGIN = 110
# the gap between switch and accumulator also takes the accumulators' write-back wiring
export MACRO_GAPS = 60 80
export NORTH_CHANNEL = 40
export SOUTH_CHANNEL = 40
