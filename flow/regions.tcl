set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set depth [expr {round(20.0 * $dbu)}]
set reach [expr {round(10.0 * $dbu)}]
source [file join [file dirname [info script]] groups.tcl]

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
            set port ""
            regexp {([01])(\[|$)} [$mterm getName] -> port
            set kind input$port[expr {[string match din* [$mterm getName]] ? "data" : "select"}]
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
        set own {}
        foreach member $members {
            if {![dict exists $grouped [$member getName]]} {
                dict set grouped [$member getName] 1
                lappend own $member
            }
        }
        set along [expr {$side in {north south} ? $x : $y}]
        dict lappend sides "[$inst getName],$side,$kind" [list $along $own]
    }
}

# Each side's pins get strips just outside the halo, one for each port, for data apart from
# address, mask and select, and for each run of pins without a gap over 40 um, so that every
# register stays near its own pins.
set gap [expr {round(40.0 * $dbu)}]
set made 0
dict for {key pins} $sides {
    lassign [split $key ,] macro side kind
    set outline [[$block findInst $macro] getBBox]
    set runs {}
    set run {}
    set last ""
    foreach pin [lsort -integer -index 0 $pins] {
        if {$last ne "" && [lindex $pin 0] - $last > $gap} {
            lappend runs $run
            set run {}
        }
        lappend run $pin
        set last [lindex $pin 0]
    }
    lappend runs $run
    set index 0
    foreach run $runs {
        set low [lindex $run 0 0]
        set high [lindex $run end 0]
        set members [concat {*}[lmap pin $run {lindex $pin 1}]]
        switch $side {
            west {set box [list [expr {[$outline xMin] - $halo - $depth}] [expr {$low - $reach}] [expr {[$outline xMin] - $halo}] [expr {$high + $reach}]]}
            east {set box [list [expr {[$outline xMax] + $halo}] [expr {$low - $reach}] [expr {[$outline xMax] + $halo + $depth}] [expr {$high + $reach}]]}
            south {set box [list [expr {$low - $reach}] [expr {[$outline yMin] - $halo - $depth}] [expr {$high + $reach}] [expr {[$outline yMin] - $halo}]]}
            north {set box [list [expr {$low - $reach}] [expr {[$outline yMax] + $halo}] [expr {$high + $reach}] [expr {[$outline yMax] + $halo + $depth}]]}
        }
        set name [string map {. _} "${kind}_${macro}_${side}_$index"]
        make_group $name $box $members
        puts "region $name: [llength $members] cells"
        incr index
        incr made
    }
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

# A unit's strip runs along its edge over the band's height, where its pins are, as wide as its
# cells need at the unit density and at least 40 um, since other cells share it. The pin strips
# beside the macros stay outside it. A strip over the core's full height left the FIFO read
# multiplexers with wires down its whole length.
set macro_west [$core xMax]
set macro_east [$core xMin]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set outline [$inst getBBox]
        set macro_west [expr {min($macro_west, [$outline xMin])}]
        set macro_east [expr {max($macro_east, [$outline xMax])}]
        if {[$outline yMin] - [$core yMin] < [$core yMax] - [$outline yMax]} {
            set band_low [expr {max($band_low, [$outline yMax] + $halo)}]
        } else {
            set band_high [expr {min($band_high, [$outline yMin] - $halo)}]
        }
    }
}
set fifo_cells {}
foreach {fifo pattern} [list rx $::env(RX_FIFO_STORAGE) tx $::env(TX_FIFO_STORAGE)] {
    dict for {beam seeds} [storage_by_beam $pattern] {
        set cells [read_cone $seeds $grouped]
        foreach inst $cells {
            dict set grouped [$inst getName] 1
        }
        dict set fifo_cells $fifo $beam $cells
        puts "$fifo FIFO storage [expr {$beam eq "" ? "" : "of beam $beam "}]with its reader: [llength $seeds] storage flops, [llength $cells] cells, [format %.0f [expr {[cell_area $cells] / $dbu / $dbu}]] um2"
    }
}
set receive_cells [concat {*}[dict values [dict get $fifo_cells rx]]]

set density $::env(UNIT_REGION_DENSITY)
foreach {name patterns side} [list west_margin $::env(WEST_MARGIN_UNITS) west east_margin $::env(EAST_MARGIN_UNITS) east] {
    if {![llength $patterns]} {
        continue
    }
    set cells [unit_cells $patterns $grouped]
    if {![llength $cells]} {
        utl::error FLW 930 "no cells match $patterns for the $name"
    }
    if {$side eq "west"} {
        lappend cells {*}$receive_cells
    }
    set width [expr {max(round([cell_area $cells] / ($density * ($band_high - $band_low))), round(40.0 * $dbu))}]
    if {$side eq "west"} {
        set limit [expr {$macro_west - $halo - $depth}]
        set box [list [$core xMin] $band_low [expr {min([$core xMin] + $width, $limit)}] $band_high]
    } else {
        set limit [expr {$macro_east + $halo + $depth}]
        set box [list [expr {max([$core xMax] - $width, $limit)}] $band_low [$core xMax] $band_high]
        set east_unit_edge [lindex $box 0]
    }
    make_group $name $box $cells
    puts "region $name: [llength $cells] cells, [format %.1f [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}]] um wide"
}

# Each transmit beam's storage, read multiplexer and head word fill one span of the east margin,
# beside the macro column's pin strips: the first half of the beams from the north edge down, the
# others from the south edge up. A span takes the area that its cells need at the unit density,
# or an equal share of the margin beside its row if that is more. Spans reach into the band's
# height only as far as they must, because everything that leaves the band for the east edge
# crosses there, and they stop short of the transmit port's strip.
proc span_width {y spans} {
    lassign $spans band_low band_high narrow wide
    return [expr {$y > $band_low && $y < $band_high ? $narrow : $wide}]
}
set beams [lsort -dictionary [dict keys [dict get $fifo_cells tx]]]
set west_edge [expr {$macro_east + $halo + $depth}]
set spans [list $band_low $band_high $east_unit_edge [$core xMax]]
set step [expr {round(2.72 * $dbu)}]
set half [expr {([llength $beams] + 1) / 2}]
set north_beams [lrange $beams 0 [expr {$half - 1}]]
set south_beams [lreverse [lrange $beams $half end]]
foreach row [list $north_beams $south_beams] edge [list [$core yMax] [$core yMin]] limit [list $band_high $band_low] {
    set direction [expr {$edge > $limit ? -1 : 1}]
    set share [expr {double([$core xMax] - $west_edge) * abs($limit - $edge) / max(1, [llength $row])}]
    set from $edge
    foreach beam $row {
        set cells [dict get $fifo_cells tx $beam]
        set need [expr {max($share, [cell_area $cells] / $density)}]
        set to $from
        set area 0.0
        while {$area < $need && $to + $direction * $step >= [$core yMin] && $to + $direction * $step <= [$core yMax]} {
            set y [expr {$direction < 0 ? $to - $step : $to}]
            set area [expr {$area + double([span_width [expr {$y + $step / 2}] $spans] - $west_edge) * $step}]
            incr to [expr {$direction * $step}]
        }
        set low [expr {min($from, $to)}]
        set high [expr {max($from, $to)}]
        set region [odb::dbRegion_create $block tx_beam_$beam]
        $region setRegionType INCLUSIVE
        foreach {part_low part_high} [list $low [expr {min($high, $band_low)}] [expr {max($low, $band_low)}] \
                [expr {min($high, $band_high)}] [expr {max($low, $band_high)}] $high] {
            if {$part_high > $part_low} {
                odb::dbBox_create $region $west_edge $part_low [span_width [expr {($part_low + $part_high) / 2}] $spans] $part_high
            }
        }
        set group [odb::dbGroup_create $region tx_beam_$beam]
        foreach inst $cells {
            $group addInst $inst
        }
        puts "region tx_beam_$beam: [llength $cells] cells from [format %.1f [expr {$low / double($dbu)}]] to [format %.1f [expr {$high / double($dbu)}]] um, [format %.0f%% [expr {100 * [cell_area $cells] / $area}]] filled"
        set from $to
    }
}

# Soft blockages keep the column gaps free for routes between the band and the channels. They
# cover each gap over its row's height, but for the pin strips beside the macros.
proc free_spans {low high taken} {
    set spans {}
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span from to
        if {$from > $low} {
            lappend spans [list $low [expr {min($from, $high)}]]
        }
        set low [expr {max($low, $to)}]
    }
    if {$low < $high} {
        lappend spans [list $low $high]
    }
    return $spans
}

set rows [list $::env(MACROS_NORTH) $::env(MACROS_SOUTH)]
set blocked 0
foreach row $rows {
    set outlines {}
    foreach wrapper $row {
        lappend outlines [[$block findInst "$wrapper.ram"] getBBox]
    }
    foreach left [lrange $outlines 0 end-1] right [lrange $outlines 1 end] {
        set x1 [expr {[$left xMax] + $halo}]
        set x2 [expr {[$right xMin] - $halo}]
        set y1 [expr {min([$left yMin], [$right yMin]) - $halo}]
        set y2 [expr {max([$left yMax], [$right yMax]) + $halo}]
        set taken {}
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    lappend taken [list [$box yMin] [$box yMax]]
                }
            }
        }
        foreach span [free_spans $y1 $y2 $taken] {
            set blockage [odb::dbBlockage_create $block $x1 [lindex $span 0] $x2 [lindex $span 1]]
            $blockage setSoft
            incr blocked
        }
    }
}
puts "soft blockages in column gaps: $blocked"

# channels beyond the pin strips, kept for the macros' own registers
set kept 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set outline [$inst getBBox]
    if {[$outline yMin] - [$core yMin] < [$core yMax] - [$outline yMax]} {
        set y1 [$core yMin]
        set y2 [expr {[$outline yMin] - $halo - $depth}]
    } else {
        set y1 [expr {[$outline yMax] + $halo + $depth}]
        set y2 [$core yMax]
    }
    if {$y2 <= $y1} {
        continue
    }
    set blockage [odb::dbBlockage_create $block [$outline xMin] $y1 [$outline xMax] $y2]
    $blockage setSoft
    incr kept
}
puts "soft blockages over channels: $kept"
