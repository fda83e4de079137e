# the macros' own met4 rails over their whole height, by supply net
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set outlines {}
set rails {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set outline [$inst getBBox]
    lappend outlines $outline
    set origin_x [lindex [$inst getLocation] 0]
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "met4" && [$box dy] >= 0.9 * [$master getHeight]} {
                    lappend rails [list [dict get {POWER VDD GROUND VSS} $type] [expr {$origin_x + [$box xMin]}] \
                        [expr {$origin_x + [$box xMax]}] [$outline yMin] [$outline yMax]]
                }
            }
        }
    }
}

# pdngen stops the rail straps at the macro outline, so each is carried across the macro on its
# rail. That joins the rail to the grid on met4 alone.
set wires {}
foreach rail $rails {
    lassign $rail name x1 x2 y1 y2
    if {![dict exists $wires $name]} {
        dict set wires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
    }
    odb::dbSBox_create [dict get $wires $name] $met4 $x1 $y1 $x2 $y2 STRIPE
}
puts "macro rails joined: [llength $rails]"

# The other core straps end just outside a macro, beside its pins on the same layer, where the
# router can't reach the pins without breaking spacing to them. They are cut back by the halo,
# and the via stacks to the rails under the part cut off go with it.
set dbu [$block getDbUnitsPerMicron]
set trim [expr {round($::env(MACRO_HALO) * $dbu)}]
set touch [expr {round(1.0 * $dbu)}]
set columns [lmap rail $rails {lrange $rail 1 2}]

proc on_column {x1 x2 columns} {
    foreach column $columns {
        if {$x1 < [lindex $column 1] && $x2 > [lindex $column 0]} {
            return 1
        }
    }
    return 0
}

set trimmed 0
set all_cuts {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        set cuts {}
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box dy] <= [$box dx]} {
                continue
            }
            if {[on_column [$box xMin] [$box xMax] $columns]} {
                continue
            }
            set y1 [$box yMin]
            set y2 [$box yMax]
            foreach outline $outlines {
                if {[$box xMax] <= [$outline xMin] || [$box xMin] >= [$outline xMax]} {
                    continue
                }
                if {abs($y2 - [$outline yMin]) < $touch} {
                    lappend cuts [list [$box xMin] [$box xMax] [expr {$y2 - $trim}] $y2]
                    set y2 [expr {$y2 - $trim}]
                } elseif {abs($y1 - [$outline yMax]) < $touch} {
                    lappend cuts [list [$box xMin] [$box xMax] $y1 [expr {$y1 + $trim}]]
                    set y1 [expr {$y1 + $trim}]
                }
            }
            if {$y1 == [$box yMin] && $y2 == [$box yMax]} {
                continue
            }
            if {$y2 > $y1} {
                odb::dbSBox_create $wire $met4 [$box xMin] $y1 [$box xMax] $y2 STRIPE
            }
            odb::dbSBox_destroy $box
            incr trimmed
        }
        dict lappend all_cuts $name {*}$cuts
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {met1 met4}} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach cut $cuts {
                lassign $cut x1 x2 y1 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}

# the supply pins on those straps are cut back alike
proc cut_span {x1 x2 y1 y2 cuts} {
    foreach cut $cuts {
        lassign $cut cut_x1 cut_x2 cut_low cut_high
        if {$x1 != $cut_x1 || $x2 != $cut_x2 || $cut_high <= $y1 || $cut_low >= $y2} {
            continue
        }
        if {$cut_low <= $y1} {
            set y1 $cut_high
        } else {
            set y2 $cut_low
        }
    }
    return [list $y1 $y2]
}

foreach name {VDD VSS} {
    if {![dict exists $all_cuts $name]} {
        continue
    }
    set cuts [dict get $all_cuts $name]
    foreach bterm [[$block findNet $name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set shapes {}
            set changed 0
            foreach box [$bpin getBoxes] {
                lassign [cut_span [$box xMin] [$box xMax] [$box yMin] [$box yMax] $cuts] y1 y2
                if {$y1 != [$box yMin] || $y2 != [$box yMax]} {
                    set changed 1
                }
                if {$y2 > $y1} {
                    lappend shapes [list [$box getTechLayer] [$box xMin] $y1 [$box xMax] $y2]
                }
            }
            if {!$changed} {
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set pin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $pin {*}$shape
            }
            $pin setPlacementStatus $status
        }
    }
}
puts "core straps cut back from the macros: $trimmed"
