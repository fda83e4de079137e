# Slew at the clock pins of the registers and macros, at one corner, with the parasitics of
# SLEW_SPEF where it is given and placement parasitics otherwise:
# the worst pins and the count over a limit by the cell that drives them. A report for the tree
# trials (make tree-trial), read beside sign-off's clock-pin slew at typical (at most 150 ps),
# which times the routed design. The ECO stage reads its list of drivers (SLEW_DRIVERS).
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "clock_pin_slew: $name is not given"
        exit 1
    }
    return [string trim $::env($name)]
}
set limit [setting SLEW_LIMIT_NS]
foreach lef [setting SLEW_LEFS] { read_lef $lef }
foreach lib [setting SLEW_LIBS] { read_liberty $lib }
read_def [setting SLEW_DEF]
read_sdc [setting SLEW_SDC]
source [setting SLEW_RC]
set_propagated_clock [all_clocks]
set parasitics "placement parasitics"
if {[info exists ::env(SLEW_SPEF)] && [string trim $::env(SLEW_SPEF)] ne ""} {
    read_spef [setting SLEW_SPEF]
    set parasitics "parasitics of [file tail [setting SLEW_SPEF]]"
} else {
    estimate_parasitics -placement
}
sta::find_timing
set pins [concat [all_registers -clock_pins] [get_pins -quiet {*/clk0 */clk1} -filter "is_clock == 1"]]
set slews {}
foreach pin $pins {
    lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
if {![llength $slews]} {
    puts "clock_pin_slew: no clock pins found"
    exit 1
}
set slews [lsort -real -decreasing -index 1 $slews]
set over {}
set count 0
set drivers {}
foreach entry $slews {
    if {[lindex $entry 1] <= $limit} {
        break
    }
    incr count
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [lindex $entry 0]]] -filter "direction == output"]
    set cell [expr {[llength $driver] ? [regsub {^sky130_fd_sc_hd__} [get_property [get_cells -of_objects $driver] ref_name] {}] : "port"}]
    dict incr over $cell
    if {[llength $driver]} {
        dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] \
            [get_property [get_cells -of_objects $driver] ref_name]
    }
}
# With SLEW_DRIVERS, the cells that drive the pins over the limit are listed there, one a line
# with its cell, for the ECO stage to strengthen
if {[info exists ::env(SLEW_DRIVERS)] && [string trim $::env(SLEW_DRIVERS)] ne ""} {
    set handle [open $::env(SLEW_DRIVERS) w]
    dict for {name master} $drivers {
        puts $handle "$name $master"
    }
    close $handle
}
set lines [list "clock-pin slew at [file tail [lindex [setting SLEW_LIBS] 0]], $parasitics, [llength $slews] pins" \
    [format "worst %.3f ns at %s" [lindex $slews 0 1] [lindex $slews 0 0]] \
    "over $limit ns: $count pins, by driving cell: [expr {$count ? $over : "none"}]"]
set report [open [setting SLEW_REPORT] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
