# After the clock trees: the port budgets are read again from the tree, and setup and hold are
# repaired at both corners.

# Port budgets count from the mean clock arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
# the project's own clk_core tree (make tree-trial) is balanced first, and the budgets read again
if {[info exists ::env(CORE_TREE)] && $::env(CORE_TREE) eq "own"} {
    source [file join [file dirname [info script]] core_balance.tcl]
    read_sdc $::env(LAYOUT_SDC)
}

# scan chains again, leaf by leaf
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
