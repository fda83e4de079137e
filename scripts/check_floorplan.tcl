# the flow's settings, as flow/config.mk and the outline's file export them
set settings {}
foreach config_file $::env(CHECK_CONFIG) {
    set handle [open $config_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value] && ![string match {*$(*} $value]} {
            dict set settings $name $value
        }
    }
    close $handle
}
source $::env(CHECK_SCAN_CHAINS)
source [file join [file dirname [info script]] .. flow scan_trace.tcl]

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0
set lines {}

proc result {ok text} {
    global misses lines
    if {$ok} {
        lappend lines "ok    $text"
    } else {
        lappend lines "MISS  $text"
        incr misses
    }
}

# Utilization, the SRAM drivers' reach and the scan enable's fanout are bounds of the placement.
# The final layout, to which the trees and repair have added cells, only reports them.
proc placement_bound {ok text} {
    global lines
    if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
        lappend lines "note  $text, a bound of the placement"
    } else {
        result $ok $text
    }
}

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "flow/config.mk sets no $name"
    }
    return [dict get $settings $name]
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# flow settings
result [expr {[setting MAX_ROUTING_LAYER] eq "met4"}] "routing stops at met4 (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
result [expr {[setting PLACE_DENSITY] <= 0.60}] "placement density target [setting PLACE_DENSITY] is at most 0.60"
result [expr {[setting MACRO_HALO] >= 10}] "macro halo [setting MACRO_HALO] um is at least 10 um"

# layers: no supply or signal shape above met4
set top_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
}
result [expr {$high_shapes == 0}] "supply grid uses no layer above met4 ($high_shapes shapes)"

# macros: rows, orientation (read data towards the band), spacing, halo keep-out
set north_names [setting MACROS_NORTH]
set south_names [setting MACROS_SOUTH]
set halo [expr {[setting MACRO_HALO] * $dbu}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
result [expr {[dict size $macros] == 6}] "six macros placed ([dict size $macros])"

proc dout_side {inst} {
    set outline [$inst getBBox]
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]]} {
            lassign [$iterm getAvgXY] found x y
            set total [expr {$total + $y}]
            incr count
        }
    }
    set mean [expr {$total / $count}]
    return [expr {$mean > ([$outline yMin] + [$outline yMax]) / 2.0 ? "north" : "south"}]
}

set band_low [$core yMin]
set band_high [$core yMax]
foreach row [list $north_names $south_names] facing {south north} {
    set previous ""
    set gaps [setting MACRO_GAPS]
    foreach wrapper $row {
        set name "$wrapper.ram"
        if {![dict exists $macros $name]} {
            result 0 "macro $name is placed"
            continue
        }
        set inst [dict get $macros $name]
        set outline [$inst getBBox]
        result [expr {[dout_side $inst] eq $facing}] "$name read-data edge faces the band ($facing, [$inst getOrient])"
        result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
        set top [um [$outline yMax]]
        set grid_offset [expr {fmod($top - 0.8, 6.9)}]
        result [expr {$grid_offset < 0.01 || $grid_offset > 6.89}] "$name top edge [format %.2f $top] um is 0.8 um above a multiple of 6.9 um"
        if {$facing eq "south"} {
            set band_high [expr {min($band_high, [$outline yMin])}]
        } else {
            set band_low [expr {max($band_low, [$outline yMax])}]
        }
        if {$previous ne ""} {
            set space [expr {[$outline xMin] - [[[dict get $macros $previous] getBBox] xMax]}]
            set gap [lindex $gaps 0]
            set gaps [lrange $gaps 1 end]
            result [expr {[um $space] >= $gap - 0.5}] "$previous to $name spacing [format %.1f [um $space]] um (at least $gap)"
        }
        set previous $name
    }
}

# rows and placed standard cells, read once
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_boxes {}
set spare_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    if {[string match spare_* [$inst getName]]} {
        lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
}

# standard cells inside any macro halo
set keepouts {}
dict for {name macro} $macros {
    set outline [$macro getBBox]
    lappend keepouts [list [expr {[$outline xMin] - $halo + 1}] [expr {[$outline yMin] - $halo + 1}] \
        [expr {[$outline xMax] + $halo - 1}] [expr {[$outline yMax] + $halo - 1}] $name]
}
set intruders 0
foreach box $cell_boxes {
    lassign $box x1 y1 x2 y2 cell
    foreach keepout $keepouts {
        lassign $keepout kx1 ky1 kx2 ky2 name
        if {$x2 > $kx1 && $x1 < $kx2 && $y2 > $ky1 && $y1 < $ky2} {
            incr intruders
            if {$intruders <= 5} {
                lappend lines "      $cell lies within the halo of $name"
            }
        }
    }
}
result [expr {$intruders == 0}] "no standard cell within [setting MACRO_HALO] um of a macro ($intruders)"

# Utilization, overall and by region: cell area over the row area inside the box. The bounds hold
# the logic's density, for its wires; the spare cells, whose only wires are their ties, are
# counted apart and reported beside it.
proc covered {boxes x1 y1 x2 y2} {
    set sum 0.0
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        set dx [expr {min($bx2, $x2) - max($bx1, $x1)}]
        set dy [expr {min($by2, $y2) - max($by1, $y1)}]
        if {$dx > 0 && $dy > 0} {
            set sum [expr {$sum + double($dx) * $dy}]
        }
    }
    return $sum
}

proc utilization {x1 y1 x2 y2} {
    global row_boxes cell_boxes spare_boxes
    set rows [covered $row_boxes $x1 $y1 $x2 $y2]
    if {$rows == 0} {
        return {1.0 0.0}
    }
    set spare [covered $spare_boxes $x1 $y1 $x2 $y2]
    return [list [expr {([covered $cell_boxes $x1 $y1 $x2 $y2] - $spare) / $rows}] [expr {$spare / $rows}]]
}

set macro_west [$core xMax]
set macro_east [$core xMin]
set macro_top [$core yMin]
set macro_bottom [$core yMax]
dict for {name macro} $macros {
    set outline [$macro getBBox]
    set macro_west [expr {min($macro_west, [$outline xMin])}]
    set macro_east [expr {max($macro_east, [$outline xMax])}]
    set macro_top [expr {max($macro_top, [$outline yMax])}]
    set macro_bottom [expr {min($macro_bottom, [$outline yMin])}]
}
set regions [list \
    overall [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] 0.55 \
    band [list $macro_west $band_low $macro_east $band_high] 0.60 \
    north_channel [list [$core xMin] $macro_top [$core xMax] [$core yMax]] 0.70 \
    south_channel [list [$core xMin] [$core yMin] [$core xMax] $macro_bottom] 0.70 \
    west_margin [list [$core xMin] $macro_bottom $macro_west $macro_top] 0.70 \
    east_margin [list $macro_east $macro_bottom [$core xMax] $macro_top] 0.70]
foreach {name box bound} $regions {
    lassign [utilization {*}$box] used spare
    placement_bound [expr {$used <= $bound}] "utilization $name [format %.1f [expr {100 * $used}]]% (at most [expr {round(100 * $bound)}]%), spare cells [format %.1f [expr {100 * $spare}]]% besides"
}

# pins by edge
proc edge_of {port} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
    return [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
}
set expected {rx_* west pt_in_* west tx_* east pt_out_* east}
set wrong 0
set placed 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set want north
    foreach {pattern side} $expected {
        if {[string match $pattern $name]} {
            set want $side
        }
    }
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        incr wrong
        lappend lines "      $name is not placed"
        continue
    }
    incr placed
    set side [edge_of $port]
    if {$side ne $want} {
        incr wrong
        if {$wrong <= 5} {
            lappend lines "      $name on the $side edge, not $want"
        }
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr wrong
                lappend lines "      $name has a pin shape above met4"
            }
        }
    }
}
result [expr {$wrong == 0}] "$placed pins on their edges and layers ($wrong wrong)"

# SRAM inputs, held to a distance from each pin to its driver, closer for address, mask and
# select pins than for write data
set bounds [dict create select [setting SRAM_SELECT_DRIVER_DISTANCE] data [setting SRAM_DATA_DRIVER_DISTANCE]]
set worst {select 0.0 data 0.0}
set far {select 0 data 0}
set checked {select 0 data 0}
set tied 0
dict for {name macro} $macros {
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [string match clk* [$mterm getName]]} {
            continue
        }
        set class [expr {[string match din* [$mterm getName]] ? "data" : "select"}]
        set net [$iterm getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
        }
        if {$driver eq ""} {
            result 0 "$name/[$mterm getName] has a driver"
            continue
        }
        if {[string match *__conb_* [[$driver getMaster] getName]]} {
            incr tied
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set box [$driver getBBox]
        set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
        dict set worst $class [expr {max([dict get $worst $class], $distance)}]
        dict incr checked $class
        if {$distance > [dict get $bounds $class]} {
            dict incr far $class
            if {[dict get $far $class] <= 5} {
                lappend lines "      $name/[$mterm getName] is [format %.0f $distance] um from [$driver getName]"
            }
        }
    }
}
foreach {class label} {select "address, mask and select" data "write data"} {
    placement_bound [expr {[dict get $far $class] == 0}] "SRAM $label drivers within [dict get $bounds $class] um of their pins: [dict get $checked $class] pins, worst [format %.1f [dict get $worst $class]] um, [dict get $far $class] beyond"
}
lappend lines "      $tied SRAM input pins are tied"

# scan: every flop a scan flop, chains of one clock each, as scan_chains.tcl assigns them; the
# spare flops are counted apart and held to no chain below, but for those that a metal change
# joined to the logic (SPARES_USED)
set spares_used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : {}}]
set plain 0
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match *clkp* [$master getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $spares_used} {
        dict set spare_flops [$inst getName] $inst
    } elseif {[$inst findITerm SCD] eq "NULL"} {
        incr plain
        if {$plain <= 5} {
            lappend lines "      [$inst getName] ([$master getName]) is no scan flop"
        }
    } else {
        dict set scan_flops [$inst getName] $inst
    }
}
result [expr {$plain == 0}] "every flop is a scan flop ([dict size $scan_flops] scan, $plain plain, [dict size $spare_flops] spare apart)"

# the nets that a net reaches through the buffers and inverter pairs that repair put in
proc single_input {master} {
    global single_inputs
    set name [$master getName]
    if {[info exists single_inputs($name)]} {
        return $single_inputs($name)
    }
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
    set single_inputs($name) [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
    return $single_inputs($name)
}

proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found] && $index < 256} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![single_input [$inst getMaster]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    return $found
}

proc scan_successor {net} {
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

proc reaches_port {net port} {
    return [expr {[$port getNet] in [buffered_nets $net]}]
}

# the clocks of the flops that release a flop's reset or set, empty where it has none or a pin
# releases it alone
proc reset_clocks {inst} {
    set clocks {}
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set sources [reset_sources $iterm]
        if {![llength $sources]} {
            return {}
        }
        foreach source $sources {
            dict set clocks [clock_root [$source findITerm CLK]] 1
        }
    }
    return [dict keys $clocks]
}

set chained {}
set chain_count [llength $scan_chain_clocks]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set want [lindex $scan_chain_clocks $chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
        result 0 "scan chain $chain has its ports"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    while {[set next [scan_successor $net]] ne ""} {
        if {[dict exists $chained [$next getName]]} {
            result 0 "scan chain $chain reaches [$next getName] twice"
            break
        }
        dict set chained [$next getName] $chain
        dict set clocks [clock_root [$next findITerm CLK]] 1
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set ends_at_port [expr {$net ne "NULL" && [reaches_port $net $out]}]
    set first_stage [expr {$last ne "" && [is_first_stage $last]}]
    result [expr {$length > 0 && $ends_at_port}] "scan chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
    result [expr {[dict keys $clocks] eq [list $want]}] "scan chain $chain is on [join [dict keys $clocks] {, }] alone (assigned $want)"
    result [expr {!$first_stage}] "scan chain $chain does not end on a synchronizer's first stage"
    set released [expr {$last eq "" ? {} : [reset_clocks $last]}]
    result [expr {$released eq [list $want]}] "scan chain $chain ends on a flop reset in its own domain ([expr {$last eq "" ? "none" : [$last getName]}], released by [expr {[llength $released] ? [join $released {, }] : "no synchronizer"}])"
}
result [expr {[dict size $chained] == [dict size $scan_flops]}] "[dict size $chained] of [dict size $scan_flops] scan flops on a chain"

# scan enable: every SCE on scan_en, through a buffer tree
proc enable_root {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set off_enable 0
set fanout 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
        continue
    }
    set net [$enable getNet]
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $spares_used} {
        continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
        # a clock gate: its test enable is on scan_en or on test control, never tied
        set root [enable_root $net]
        if {$root eq ""} {
            incr off_enable
            lappend lines "      clock gate [$inst getName] has a tied or undriven test enable"
        }
        continue
    }
    if {[enable_root $net] ne "scan_en"} {
        incr off_enable
    }
    set fanout [expr {max($fanout, [llength [$net getITerms]])}]
}
result [expr {$off_enable == 0}] "every scan enable on scan_en ($off_enable off)"
placement_bound [expr {$fanout <= [setting SCAN_ENABLE_FANOUT]}] "scan_en is buffered: largest fanout $fanout (at most [setting SCAN_ENABLE_FANOUT])"

# spare groups: their share, their reach from every logic cell, mix, ties and place
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
        return 0
    }
    foreach pattern {tapvpwrvgnd_* fill_* decap_* conb_*} {
        if {[string match sky130_fd_sc_hd__$pattern [$master getName]]} {
            return 0
        }
    }
    return 1
}

set spares {}
set logic {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        dict lappend spares $group $inst
    } elseif {[is_logic $inst]} {
        lappend logic $inst
    }
}
set spare_count [llength [concat {*}[dict values $spares]]]
result [expr {[dict size $spares] > 0}] [format "spare cells: %d in %d groups, %.2f%% of the %d logic cells" \
    $spare_count [dict size $spares] [expr {100.0 * $spare_count / max(1, [llength $logic])}] [llength $logic]]

# a group's place is the bounding box of its cells
set group_boxes {}
dict for {group members} $spares {
    set box [[lindex $members 0] getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    foreach inst $members {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    lappend group_boxes [list $x1 $y1 $x2 $y2 $group]
}

set spare_distance [setting SPARE_DISTANCE]
set bound [expr {$spare_distance * $dbu}]
set worst -1
set worst_cell ""
set beyond 0
foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest inf
    foreach group $group_boxes {
        lassign $group x1 y1 x2 y2
        set distance [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $bound} {
        incr beyond
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
result [expr {[llength $group_boxes] > 0 && $beyond == 0}] [format "every logic cell within %s um of a spare group: worst %.1f um (%s), %d beyond" \
    $spare_distance [um $worst] $worst_cell $beyond]

# mix, ties and outputs of each group
set want {}
foreach {cell count} [setting SPARE_MIX] {
    dict set want sky130_fd_sc_hd__$cell $count
}
dict set want sky130_fd_sc_hd__conb_1 1
set short 0
set off_tie 0
set driven 0
set clocked 0
set on_chain 0
set loose 0
dict for {group members} $spares {
    set have {}
    foreach inst $members {
        dict incr have [[$inst getMaster] getName]
    }
    set differences {}
    foreach cell [lsort -unique [concat [dict keys $have] [dict keys $want]]] {
        set count [expr {([dict exists $have $cell] ? [dict get $have $cell] : 0) - ([dict exists $want $cell] ? [dict get $want $cell] : 0)}]
        if {$count != 0} {
            lappend differences [format "%+d %s" $count [string map {sky130_fd_sc_hd__ {}} $cell]]
        }
    }
    if {[llength $differences]} {
        incr short
        if {$short <= 5} {
            lappend lines "      spare group $group differs from its mix by [join $differences {, }]"
        }
    }
    set tie [$block findInst spare_${group}_tie]
    set ties {}
    if {$tie ne "NULL"} {
        foreach iterm [$tie getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            dict set ties [$net getName] 1
            foreach load [$net getITerms] {
                if {![string match spare_${group}_* [[$load getInst] getName]]} {
                    incr off_tie
                    lappend lines "      tie net [$net getName] reaches [[$load getInst] getName]"
                }
            }
            if {[llength [$net getBTerms]]} {
                incr off_tie
                lappend lines "      tie net [$net getName] reaches a port"
            }
        }
    }
    foreach inst $members {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            incr loose
        }
        if {$inst eq $tie || [$inst getName] in $spares_used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL" || ![dict exists $ties [$net getName]] || ![string match spare_${group}_tie_* [$net getName]]} {
                    incr off_tie
                    if {$off_tie <= 5} {
                        lappend lines "      [$inst getName]/[$mterm getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not its group's tie"
                    }
                }
            } elseif {$net ne "NULL"} {
                incr driven
                if {$driven <= 5} {
                    lappend lines "      [$inst getName]/[$mterm getName] drives [$net getName]"
                }
            }
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && ([$clock getNet] eq "NULL" || ![dict exists $ties [[$clock getNet] getName]])} {
            incr clocked
        }
        if {[dict exists $chained [$inst getName]]} {
            incr on_chain
            lappend lines "      [$inst getName] is on scan chain [dict get $chained [$inst getName]]"
        }
    }
}
result [expr {$short == 0}] "every spare group holds its mix of [expr {[tcl::mathop::+ {*}[dict values $want]]}] cells ($short of [dict size $spares] differ)"
result [expr {$off_tie == 0}] "every spare input on its group's tie net, which reaches nothing else ($off_tie off)"
result [expr {$driven == 0}] "every spare output on no net ($driven on a net)"
result [expr {$on_chain == 0 && $clocked == 0}] "[dict size $spare_flops] spare flops on no scan chain and with their clock on the tie ($on_chain on a chain, $clocked clocked)"
if {[llength $spares_used]} {
    set unknown {}
    foreach name $spares_used {
        if {![regexp {^spare_[0-9]+_} $name] || [$block findInst $name] eq "NULL"} {
            lappend unknown $name
        }
    }
    result [expr {[llength $unknown] == 0}] "[llength $spares_used] spare cells joined to the logic by a metal change, apart from the checks above ([llength $unknown] not spare cells of the layout)"
}
result [expr {$loose == 0}] "every spare cell fixed ($loose not)"

# revision ties: eight conb_1 cells of ID's revision, each with one output on its bit's read logic
# alone, so that a metal change of one bit moves one wire
set revision_ties 0
set revision_faults 0
foreach inst [$block getInsts] {
    if {![string match ahb_regs.revision.* [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    incr revision_ties
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        if {$loads > 0} {
            incr used
        }
        if {$loads > 1} {
            incr revision_faults
            lappend lines "      [$inst getName]/[[$iterm getMTerm] getName] drives $loads pins"
        }
    }
    if {$used != 1} {
        incr revision_faults
        lappend lines "      [$inst getName] drives $used of its outputs"
    }
}
result [expr {$revision_ties == 8 && $revision_faults == 0}] "eight revision tie cells, each driving one pin of its bit's read logic ($revision_ties found, $revision_faults faults)"

# Rows too thin for a group are listed, not held: a stack of fewer than two rows at the x of
# a 20 um tile that holds logic cells.
set row_segments {}
set row_height 0
foreach row_box $row_boxes {
    lassign $row_box x1 y1 x2 y2
    set row_height [expr {$y2 - $y1}]
    dict lappend row_segments [expr {($y1 - [$core yMin]) / $row_height}] [list $x1 $x2]
}
proc has_row {index x} {
    global row_segments
    if {![dict exists $row_segments $index]} {
        return 0
    }
    foreach segment [dict get $row_segments $index] {
        if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} {
            return 1
        }
    }
    return 0
}
set tile [expr {round(20.0 * $dbu)}]
set tiles {}
foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict set tiles [list [expr {$x / $tile}] [expr {([$box yMin] - [$core yMin]) / $row_height}]] $x
}
set thin 0
dict for {key x} $tiles {
    set index [lindex $key 1]
    if {![has_row $index $x]} {
        continue
    }
    if {![has_row [expr {$index - 1}] $x] && ![has_row [expr {$index + 1}] $x]} {
        incr thin
        lappend lines [format "      rows too thin for a group at (%.1f, %.1f) um: one row, %.2f um high" [um $x] \
            [um [expr {[$core yMin] + $index * $row_height}]] [um $row_height]]
    }
}
if {$thin == 0} {
    lappend lines "      rows too thin for a group: none (every row that holds logic cells has a neighbour)"
}

set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
puts $report "misses: $misses"
close $report
puts [join $lines \n]
puts "misses: $misses"
if {$misses > 0} {
    exit 1
}
