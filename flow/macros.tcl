# two rows of three macros, read-data edges (port 1) facing the central band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc macro_of {wrapper} {
    set inst [[ord::get_db_block] findInst "$wrapper.ram"]
    if {$inst eq "NULL"} {
        utl::error FLW 901 "no macro instance $wrapper.ram"
    }
    return $inst
}

# a top edge 0.8 um above a multiple of 6.9 um keeps the macro pins on the routing grid
proc track_top {top} {
    return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}

proc site_x {x} {
    return [expr {ceil($x / 0.46 - 1e-6) * 0.46}]
}

proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] at [format %.2f $x] [format %.2f $y] $orient"
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# north row, mirrored about x so that port 1 is on its south edge, bottoms in one line
set north_top [expr {$core_uy - $::env(NORTH_CHANNEL)}]
set tallest 0.0
foreach wrapper $::env(MACROS_NORTH) {
    set tallest [expr {max($tallest, [lindex [size_of [macro_of $wrapper]] 1])}]
}
set north_bottom [expr {$north_top - $tallest}]

# south row as drawn, with port 1 on its north edge, tops in one line
set south_bottom [expr {$core_ly + $::env(SOUTH_CHANNEL)}]
set tallest 0.0
foreach wrapper $::env(MACROS_SOUTH) {
    set tallest [expr {max($tallest, [lindex [size_of [macro_of $wrapper]] 1])}]
}
set south_top [expr {$south_bottom + $tallest}]

set x [expr {$core_lx + $::env(WEST_MARGIN)}]
set gaps $::env(MACRO_GAPS)
foreach north $::env(MACROS_NORTH) south $::env(MACROS_SOUTH) gap [concat $gaps 0] {
    set north_inst [macro_of $north]
    set south_inst [macro_of $south]
    lassign [size_of $north_inst] north_width north_height
    lassign [size_of $south_inst] south_width south_height
    set x [site_x $x]

    set top [track_top [expr {$north_bottom + $north_height}]]
    place_at $north_inst $x [expr {$top - $north_height}] MX

    set top [track_top $south_top]
    place_at $south_inst $x [expr {$top - $south_height}] R0

    set x [expr {$x + max($north_width, $south_width) + $gap}]
}
