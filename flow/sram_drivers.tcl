# Buffers and inverters that repair put in front of SRAM inputs are moved beside their pins, into
# the pin strips, and detailed placement then legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set inset [expr {round(4.0 * $dbu)}]
set near [expr {round(20.0 * $dbu)}]

proc single_input {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } else {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![single_input [$driver getMaster]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set box [$driver getBBox]
        if {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) < $near} {
            continue
        }
        set gaps [list [expr {$x - [$outline xMin]}] west [expr {[$outline xMax] - $x}] east \
            [expr {$y - [$outline yMin]}] south [expr {[$outline yMax] - $y}] north]
        set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
        switch $side {
            west {set target [list [expr {[$outline xMin] - $halo - $inset - [$box dx]}] $y]}
            east {set target [list [expr {[$outline xMax] + $halo + $inset}] $y]}
            south {set target [list $x [expr {[$outline yMin] - $halo - $inset - [$box dy]}]]}
            north {set target [list $x [expr {[$outline yMax] + $halo + $inset}]]}
        }
        $driver setLocation {*}$target
        set port ""
        regexp {([01])(\[|$)} [$mterm getName] -> port
        set class [expr {[string match din* [$mterm getName]] ? "data" : "select"}]
        set prefix [string map {. _} "input$port${class}_[$macro getName]_${side}_"]
        set region ""
        set best 0
        foreach candidate [$block getRegions] {
            if {![string match $prefix* [$candidate getName]]} {
                continue
            }
            foreach bound [$candidate getBoundaries] {
                set gap [expr {abs(([$bound xMin] + [$bound xMax]) / 2 - $x) + abs(([$bound yMin] + [$bound yMax]) / 2 - $y)}]
                if {$region eq "" || $gap < $best} {
                    set region $candidate
                    set best $gap
                }
            }
        }
        if {$region ne "" && [$driver getGroup] eq "NULL"} {
            [lindex [$region getGroups] 0] addInst $driver
        }
        incr moved
    }
}
puts "SRAM input drivers moved to their pins: $moved"
