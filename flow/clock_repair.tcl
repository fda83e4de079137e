# After the clock trees: the port budgets are read again from the tree, and setup and hold are
# repaired at both corners.

# Port budgets count from the mean clock arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
