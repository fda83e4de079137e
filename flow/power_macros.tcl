# pdngen stops the rail straps at the macro outline, so each is carried across the macro on its
# rail. That joins the rail to the grid on met4 alone.
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set joined 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set outline [$inst getBBox]
    set origin_x [lindex [$inst getLocation] 0]
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$block findNet [dict get {POWER VDD GROUND VSS} $type]]
        set wire [odb::dbSWire_create $net ROUTED]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4" || [$box dy] < 0.9 * [$master getHeight]} {
                    continue
                }
                odb::dbSBox_create $wire $met4 [expr {$origin_x + [$box xMin]}] [$outline yMin] \
                    [expr {$origin_x + [$box xMax]}] [$outline yMax] STRIPE
                incr joined
            }
        }
    }
}
puts "macro rails joined: $joined"
