# pins by edge, following the data flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core [$block getCoreArea]

# the band between the macro rows, where the west and east units stand
proc tallest {wrappers} {
    set block [ord::get_db_block]
    set height 0
    foreach wrapper $wrappers {
        set inst [$block findInst "$wrapper.ram"]
        if {$inst eq "NULL"} {
            utl::error FLW 903 "no macro instance $wrapper.ram"
        }
        set height [expr {max($height, [[$inst getMaster] getHeight])}]
    }
    return [expr {$height / double([$block getDbUnitsPerMicron])}]
}
set band_low [expr {[$core yMin] / double($dbu) + $::env(SOUTH_CHANNEL) + [tallest $::env(MACROS_SOUTH)] + $::env(MACRO_HALO)}]
set band_high [expr {[$core yMax] / double($dbu) - $::env(NORTH_CHANNEL) - [tallest $::env(MACROS_NORTH)] - $::env(MACRO_HALO)}]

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

# north: AHB-Lite, then clocks, resets and test towards the middle
set ahb_end [expr {$die_width * 0.45}]
set_io_pin_constraint -pin_names [ports {ahb_*}] -region top:[expr {$die_width * 0.15}]-$ahb_end
set_io_pin_constraint -pin_names [ports {clk_* hclk rst_* hresetn test_mode scan_*}] -region top:$ahb_end-[expr {$die_width * 0.65}]
