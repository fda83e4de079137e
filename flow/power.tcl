# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# A met4 strap lies over each of a macro's own met4 rails, across the whole core height, so that
# the rails join the grid through the rows of the band and the channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set rails {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set origin_x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [dict get {POWER VDD GROUND VSS} $type]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4" || [$box dy] < 0.9 * [$master getHeight]} {
                    continue
                }
                dict set rails [format %.3f [expr {$origin_x + [$box xMin] / double($dbu)}]] [list $net [expr {[$box dx] / double($dbu)}]]
            }
        }
    }
}

# met1 rails and met4 straps, which are the block's supply pins, with met5 left to the chip. The
# straps keep 2 um clear of every macro rail: the first offset from 13.57 um on that does.
set pitch 54.28
set offset 13.57
proc strap_clear {offset pitch core_lx rails} {
    set core_ux [expr {[[[ord::get_db_block] getCoreArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    for {set x [expr {$core_lx + $offset}]} {$x < $core_ux} {set x [expr {$x + $pitch}]} {
        foreach {low high} [list $x [expr {$x + 1.6}] [expr {$x + 5.0}] [expr {$x + 6.6}]] {
            dict for {rail_x rail} $rails {
                set rail_high [expr {$rail_x + [lindex $rail 1]}]
                if {$low < $rail_high + 2.0 && $high > $rail_x - 2.0} {
                    return 0
                }
            }
        }
    }
    return 1
}
while {![strap_clear $offset $pitch $core_lx $rails]} {
    set offset [expr {$offset + 0.01}]
    if {$offset >= 13.57 + $pitch} {
        utl::error FLW 940 "no met4 strap offset clears the macro rails"
    }
}
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $pitch -spacing 3.4 -offset [format %.2f $offset]
add_pdn_connect -grid core -layers {met1 met4}
puts "met4 straps every $pitch um from [format %.2f $offset] um"

dict for {x rail} $rails {
    lassign $rail net width
    add_pdn_stripe -grid core -layer met4 -width $width -pitch 4000 -offset [expr {$x - $core_lx}] -nets $net -number_of_straps 1
}
puts "macro rails under straps: [dict size $rails]"

