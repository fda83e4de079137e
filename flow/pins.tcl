# pins by edge, following the data flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macro sizes, for the band and the column gaps; the macros are placed after the pins
proc largest {wrappers side} {
    set block [ord::get_db_block]
    set size 0
    foreach wrapper $wrappers {
        set inst [$block findInst "$wrapper.ram"]
        if {$inst eq "NULL"} {
            utl::error FLW 903 "no macro instance $wrapper.ram"
        }
        set size [expr {max($size, [[$inst getMaster] get$side])}]
    }
    return [expr {$size / double([$block getDbUnitsPerMicron])}]
}

# the band between the macro rows, where the west and east units stand
set band_low [expr {[$core yMin] / double($dbu) + $::env(SOUTH_CHANNEL) + [largest $::env(MACROS_SOUTH) Height] + $::env(MACRO_HALO)}]
set band_high [expr {[$core yMax] / double($dbu) - $::env(NORTH_CHANNEL) - [largest $::env(MACROS_NORTH) Height] - $::env(MACRO_HALO)}]

# middle of each column gap
set gap_middles {}
set x [expr {[$core xMin] / double($dbu) + $::env(WEST_MARGIN)}]
foreach north $::env(MACROS_NORTH) south $::env(MACROS_SOUTH) gap $::env(MACRO_GAPS) {
    set x [expr {$x + [largest [list $north $south] Width]}]
    if {$gap ne ""} {
        lappend gap_middles [expr {$x + $gap / 2.0}]
        set x [expr {$x + $gap}]
    }
}

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [get_ports $pattern]
        if {![llength $found]} {
            utl::error FLW 902 "no port matches $pattern"
        }
        foreach port $found {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# west: samples in, pass-through in, within the band's height
set_io_pin_constraint -pin_names [ports {rx_* pt_in_*}] -region left:$band_low-$band_high

# east: samples out, pass-through out
set_io_pin_constraint -pin_names [ports {tx_* pt_out_*}] -region right:$band_low-$band_high

# North: AHB-Lite over the first column gap, clocks, resets and test over the second, so that
# their wires go straight down the gaps to the band and leave the north channel to the macros.
lassign $gap_middles ahb_x control_x
set_io_pin_constraint -pin_names [ports {ahb_*}] -region top:[expr {$ahb_x - 60}]-[expr {$ahb_x + 60}]
set_io_pin_constraint -pin_names [ports {clk_* hclk rst_* hresetn test_mode scan_*}] -region top:[expr {$control_x - 30}]-[expr {$control_x + 30}]
