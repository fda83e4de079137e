set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set depth [expr {round(20.0 * $dbu)}]
set reach [expr {round(10.0 * $dbu)}]

proc clamp_to_core {box} {
    set core [[ord::get_db_block] getCoreArea]
    lassign $box x1 y1 x2 y2
    return [list [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
        [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]]
}

proc make_group {name box insts} {
    set block [ord::get_db_block]
    lassign [clamp_to_core $box] x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return $group
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}

# the side of the macro outline that a pin lies on
proc side_of {inst iterm} {
    set outline [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    set gaps [list [expr {$x - [$outline xMin]}] west [expr {[$outline xMax] - $x}] east \
        [expr {$y - [$outline yMin]}] south [expr {[$outline yMax] - $y}] north]
    return [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
}

set grouped {}
set sides {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [string match clk* [$mterm getName]]} {
            continue
        }
        set direction [$mterm getIoType]
        set side [side_of $inst $iterm]
        lassign [$iterm getAvgXY] found x y
        if {$direction eq "INPUT"} {
            set driver [driver_of $iterm]
            if {$driver eq "" || [string match *__conb_* [[$driver getMaster] getName]]} {
                continue
            }
            set members [list $driver]
            set kind input
        } elseif {[string match dout1* [$mterm getName]] && [$iterm getNet] ne "NULL"} {
            set members {}
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend members [$load getInst]
                }
            }
            set kind capture
        } else {
            continue
        }
        set key "[$inst getName],$side,$kind"
        foreach member $members {
            if {[dict exists $grouped [$member getName]]} {
                continue
            }
            dict set grouped [$member getName] 1
            dict lappend sides $key $member
        }
        if {[dict exists $sides $key,box]} {
            lassign [dict get $sides $key,box] x1 y1 x2 y2
            dict set sides $key,box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
        } else {
            dict set sides $key,box [list $x $y $x $y]
        }
    }
}

# each side's pins get a strip just outside the halo
set made 0
foreach key [dict keys $sides] {
    if {[string match *,box $key] || ![dict exists $sides $key,box]} {
        continue
    }
    lassign [split $key ,] macro side kind
    set outline [[$block findInst $macro] getBBox]
    lassign [dict get $sides $key,box] x1 y1 x2 y2
    switch $side {
        west {set box [list [expr {[$outline xMin] - $halo - $depth}] [expr {$y1 - $reach}] [expr {[$outline xMin] - $halo}] [expr {$y2 + $reach}]]}
        east {set box [list [expr {[$outline xMax] + $halo}] [expr {$y1 - $reach}] [expr {[$outline xMax] + $halo + $depth}] [expr {$y2 + $reach}]]}
        south {set box [list [expr {$x1 - $reach}] [expr {[$outline yMin] - $halo - $depth}] [expr {$x2 + $reach}] [expr {[$outline yMin] - $halo}]]}
        north {set box [list [expr {$x1 - $reach}] [expr {[$outline yMax] + $halo}] [expr {$x2 + $reach}] [expr {[$outline yMax] + $halo + $depth}]]}
    }
    set name [string map {. _} "${kind}_${macro}_$side"]
    make_group $name $box [dict get $sides $key]
    puts "region $name: [llength [dict get $sides $key]] cells"
    incr made
}
puts "SRAM pin regions: $made"

# units whose place the floorplan fixes, clear of the pin strips beside the macros
proc unit_cells {patterns grouped} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $grouped $name] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# A unit's strip runs the core's full height from its edge, as wide as its cells need at the unit
# density and at least 20 um. The pin strips beside the macros stay outside it.
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    return $area
}

set macro_west [$core xMax]
set macro_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set outline [$inst getBBox]
        set macro_west [expr {min($macro_west, [$outline xMin])}]
        set macro_east [expr {max($macro_east, [$outline xMax])}]
    }
}
set density $::env(UNIT_REGION_DENSITY)
foreach {name patterns side} [list west_margin $::env(WEST_MARGIN_UNITS) west east_margin $::env(EAST_MARGIN_UNITS) east] {
    if {![llength $patterns]} {
        continue
    }
    set cells [unit_cells $patterns $grouped]
    if {![llength $cells]} {
        utl::error FLW 930 "no cells match $patterns for the $name"
    }
    set width [expr {max(round([cell_area $cells] / ($density * [$core dy])), round(20.0 * $dbu))}]
    if {$side eq "west"} {
        set limit [expr {$macro_west - $halo - $depth}]
        set box [list [$core xMin] [$core yMin] [expr {min([$core xMin] + $width, $limit)}] [$core yMax]]
    } else {
        set limit [expr {$macro_east + $halo + $depth}]
        set box [list [expr {max([$core xMax] - $width, $limit)}] [$core yMin] [$core xMax] [$core yMax]]
    }
    make_group $name $box $cells
    puts "region $name: [llength $cells] cells, [format %.1f [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}]] um wide"
}

# soft blockages keep the column gaps free for the north pins' routes, outside the pin regions
set rows [list $::env(MACROS_NORTH) $::env(MACROS_SOUTH)]
set blocked 0
foreach row $rows outer {north south} {
    set outlines {}
    foreach wrapper $row {
        lappend outlines [[$block findInst "$wrapper.ram"] getBBox]
    }
    foreach left [lrange $outlines 0 end-1] right [lrange $outlines 1 end] {
        set height [expr {min([$left dy], [$right dy])}]
        if {$outer eq "south"} {
            set y1 [expr {[$left yMin] + round(0.5 * $height)}]
            set y2 [expr {[$left yMin] + round(0.9 * $height)}]
        } else {
            set y1 [expr {[$left yMax] - round(0.9 * $height)}]
            set y2 [expr {[$left yMax] - round(0.5 * $height)}]
        }
        set blockage [odb::dbBlockage_create $block [expr {[$left xMax] + $halo}] $y1 [expr {[$right xMin] - $halo}] $y2]
        $blockage setSoft
        incr blocked
    }
}
puts "soft blockages in column gaps: $blocked"
