# The flow sources its hooks inside a procedure; this one runs at the global level, where its
# procedures find the variables they share.
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

source [file join [file dirname [info script]] tie_padding.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
# Groups are planned 20 um inside the bound, because legalization moves cells.
set reach [expr {round(($::env(SPARE_DISTANCE) - 20.0) * $dbu)}]
set near [expr {round(50.0 * $dbu)}]

# cells of one group
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set items {}
foreach {cell count} $::env(SPARE_MIX) {
    set master [$db findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL"} {
        utl::error FLW 970 "no cell sky130_fd_sc_hd__$cell for the spare groups"
    }
    regsub {_[0-9]+$} $cell {} kind
    for {set copy 1} {$copy <= $count} {incr copy} {
        lappend items [list $master ${kind}_$copy]
    }
}
set group_size [expr {[llength $items] + 1}]

# rows by index from the core's south edge
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site [[$row getSite] getWidth]
    dict lappend rows [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_count [expr {([$core yMax] - [$core yMin]) / $row_height}]

# The tie cell goes first into the middle row, so that its net stays short, and the others fill
# the shortest row. The tie cell's width counts its padding.
proc stack_items {items tie count} {
    global site
    set widths [lrepeat $count 0]
    set stacked [lrepeat $count {}]
    set middle [expr {$count / 2}]
    lset stacked $middle [list [list $tie tie]]
    lset widths $middle [expr {[$tie getWidth] + 2 * $site}]
    foreach item [lsort -decreasing -command {apply {{a b} {expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $items] {
        set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset stacked $shortest [concat [lindex $stacked $shortest] [list $item]]
        lset widths $shortest [expr {[lindex $widths $shortest] + [[lindex $item 0] getWidth]}]
    }
    return [list $stacked [tcl::mathfunc::max {*}$widths]]
}
set layouts [dict create 3 [stack_items $items $tie_master 3] 2 [stack_items $items $tie_master 2]]

# logic cells: neither spare, tap, fill, decap, tie nor macro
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

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc halo_at {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return $box
        }
    }
    return {}
}

proc in_halo {x y} {
    return [expr {[llength [halo_at $x $y]] > 0}]
}

# the nearest point on the edge of the halo that holds x, y, or the point itself
proc outside_halo {x y} {
    set keepout [halo_at $x $y]
    if {![llength $keepout]} {
        return [list $x $y]
    }
    lassign $keepout x1 y1 x2 y2
    set edges [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Some cells stand on a macro or its halo before legalization, which moves them out to the nearest
# free rows, so they count at the nearest edge of the halo.
set logic {}
set moved 0
foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[in_halo $x $y]} {
        lassign [outside_halo $x $y] x y
        incr moved
    }
    lappend logic [list $x $y]
}
puts "spare plan: $moved logic cells on macros or halos counted at the halo's edge"

proc box_distance {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
}

# the segment of row index that holds x, or an empty list
proc segment_at {index x} {
    global rows
    if {![dict exists $rows $index]} {
        return {}
    }
    foreach segment [dict get $rows $index] {
        if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} {
            return $segment
        }
    }
    return {}
}

# rows at x that run on without a break from the row at y, up to limit each way
proc stack_height {x y limit} {
    global core row_height
    set start [expr {([tcl::mathfunc::int $y] - [$core yMin]) / $row_height}]
    if {![llength [segment_at $start $x]]} {
        return 0
    }
    set height 1
    foreach step {1 -1} {
        for {set index [expr {$start + $step}]} {abs($index - $start) <= $limit && [llength [segment_at $index $x]]} {incr index $step} {
            incr height
        }
    }
    return $height
}

# Region boxes and soft blockages, which detailed placement treats apart: a cell that is not a
# region's member is kept out of the region, and the cells in a soft blockage are spread out. A
# group stands clear of soft blockages and wholly inside one region box or outside all of them
# where it can (strict 2), else only the latter (1), else anywhere on the rows (0).
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set soft_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# the spans of x that a group's centre must avoid, for a group from y1 to y2 and half as wide
proc avoided {y1 y2 half strict} {
    global region_boxes soft_boxes
    set spans {}
    if {$strict == 0} {
        return $spans
    }
    foreach box $region_boxes {
        lassign $box x1 low x2 high
        if {$high <= $y1 || $low >= $y2} {
            continue
        }
        if {$low <= $y1 && $high >= $y2} {
            lappend spans [list [expr {$x1 - $half}] [expr {$x1 + $half}]] [list [expr {$x2 - $half}] [expr {$x2 + $half}]]
        } else {
            lappend spans [list [expr {$x1 - $half}] [expr {$x2 + $half}]]
        }
    }
    if {$strict == 2} {
        foreach box $soft_boxes {
            lassign $box x1 low x2 high
            if {$high > $y1 && $low < $y2} {
                lappend spans [list [expr {$x1 - $half}] [expr {$x2 + $half}]]
            }
        }
    }
    return $spans
}

# A group takes count rows next to each other around the point, each with room for the widest
# of its rows, shifted by up to 40 um along the rows and 12 rows across them (a pin strip's
# height and more). The result is the lowest row and the group's centre x, or an empty list.
proc fit_group {x y count width strict} {
    global core row_height row_count dbu
    set shift [expr {round(40.0 * $dbu)}]
    set start [expr {([tcl::mathfunc::int $y] - [$core yMin]) / $row_height - $count / 2}]
    for {set step 0} {$step <= 24} {incr step} {
        set low [expr {$start + ($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
        if {$low < 0 || $low + $count > $row_count} {
            continue
        }
        set from [expr {$x - $shift}]
        set to [expr {$x + $shift}]
        for {set index $low} {$index < $low + $count} {incr index} {
            set best {}
            foreach candidate [list $x $from $to] {
                set segment [segment_at $index $candidate]
                if {[llength $segment]} {
                    set best $segment
                    break
                }
            }
            if {![llength $best]} {
                set from 1
                set to 0
                break
            }
            set from [expr {max($from, [lindex $best 0] + $width / 2)}]
            set to [expr {min($to, [lindex $best 1] - $width / 2)}]
        }
        if {$from > $to} {
            continue
        }
        set bottom [expr {[$core yMin] + $low * $row_height}]
        set spans [avoided $bottom [expr {$bottom + $count * $row_height}] [expr {$width / 2}] $strict]
        set nearest [expr {min(max($x, $from), $to)}]
        set candidates [list [list [expr {abs($nearest - $x)}] $nearest]]
        foreach span $spans {
            foreach end $span {
                if {$end >= $from && $end <= $to} {
                    lappend candidates [list [expr {abs($end - $x)}] $end]
                }
            }
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            set candidate [lindex $candidate 1]
            set free 1
            foreach span $spans {
                if {$candidate > [lindex $span 0] && $candidate < [lindex $span 1]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return [list $low $candidate]
            }
        }
    }
    return {}
}

# A planned group is its kind, rows, centre and box. Where no group fits, the place and the
# height of its rows are kept for the log.
proc plan_group {x y kind} {
    global layouts row_height core thin dbu
    foreach strict {2 1 0} {
        foreach count {3 2} {
            lassign [dict get $layouts $count] stacked width
            set fit [fit_group $x $y $count $width $strict]
            if {[llength $fit]} {
                lassign $fit low centre
                set bottom [expr {[$core yMin] + $low * $row_height}]
                set box [list [expr {$centre - $width / 2}] $bottom [expr {$centre + $width / 2}] [expr {$bottom + $count * $row_height}]]
                return [list $kind $count $low $centre $box $strict]
            }
        }
    }
    set height [expr {[stack_height $x $y 6] * $row_height / double($dbu)}]
    lappend thin [format "(%.1f, %.1f) um, rows %.2f um high there" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $height]
    return {}
}

proc nearest_group {x y groups} {
    set best inf
    foreach group $groups {
        set best [expr {min($best, [box_distance $x $y [lindex $group 4]])}]
    }
    return $best
}

proc centre_of {cells} {
    set x 0
    set y 0
    foreach cell $cells {
        incr x [lindex $cell 0]
        incr y [lindex $cell 1]
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# Lattice: staggered rows one reach apart and points two reaches apart along them, so that every
# spot lies within one reach of a point. Points past the core edge are pulled onto it.
proc plan_lattice {phase_x phase_y} {
    global core reach row_height
    set groups {}
    set dropped 0
    set y_high [expr {[$core yMax] - $row_height}]
    for {set line -1} {[$core yMin] + $phase_y + ($line - 1) * $reach < $y_high} {incr line} {
        set line_y [expr {[$core yMin] + $phase_y + $line * $reach}]
        set y [expr {min(max($line_y, [$core yMin]), $y_high)}]
        if {abs($y - $line_y) >= $reach} {
            continue
        }
        set first [expr {$phase_x - (2 - ($line & 1)) * $reach}]
        for {set x [expr {[$core xMin] + $first}]} {$x - 2 * $reach < [$core xMax]} {incr x [expr {2 * $reach}]} {
            set point_x [expr {min(max($x, [$core xMin]), [$core xMax])}]
            if {abs($point_x - $x) >= $reach} {
                continue
            }
            if {[in_halo $point_x $y]} {
                incr dropped
                continue
            }
            set group [plan_group $point_x $y lattice]
            if {[llength $group]} {
                lappend groups $group
            }
        }
    }
    return [list $groups $dropped]
}

# Fill-in: the logic cells still beyond reach are binned in 20 um tiles, and a group goes to the
# tile that brings the most of them within reach, until none is left.
proc fill_in {groups} {
    global logic reach dbu
    set uncovered {}
    foreach cell $logic {
        if {[nearest_group {*}$cell $groups] > $reach} {
            lappend uncovered $cell
        }
    }
    set tile [expr {round(20.0 * $dbu)}]
    while {[llength $uncovered]} {
        set tiles {}
        foreach cell $uncovered {
            lassign $cell x y
            dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $cell
        }
        set best ""
        set best_count 0
        dict for {key cells} $tiles {
            lassign $key column line
            set count 0
            dict for {other members} $tiles {
                if {(abs([lindex $other 0] - $column) + abs([lindex $other 1] - $line)) * $tile <= $reach} {
                    incr count [llength $members]
                }
            }
            if {$count > $best_count} {
                set best [centre_of $cells]
                set best_count $count
            }
        }
        set group [plan_group {*}$best fill-in]
        if {[llength $group]} {
            lappend groups $group
            set box [lindex $group 4]
        } else {
            # a thin place: its cells stay beyond reach and are listed
            lassign $best x y
            set box [list $x $y $x $y]
        }
        set keep {}
        foreach cell $uncovered {
            if {[box_distance {*}$cell $box] > ([llength $group] ? $reach : $tile)} {
                lappend keep $cell
            }
        }
        set uncovered $keep
    }
    return $groups
}

# The lattice's phase is the one of 18 that needs the fewest groups with its fill-in.
set best {}
for {set step_y 0} {$step_y < 3} {incr step_y} {
    for {set step_x 0} {$step_x < 6} {incr step_x} {
        set thin {}
        lassign [plan_lattice [expr {$step_x * $reach / 3}] [expr {$step_y * $reach / 3}]] lattice dropped
        set groups [fill_in $lattice]
        if {![llength $best] || [llength $groups] < [llength [lindex $best 0]]} {
            set best [list $groups [llength $lattice] $dropped $thin $step_x $step_y]
        }
    }
}
lassign $best groups lattice_count dropped thin step_x step_y
puts [format "spare lattice: %d groups at a pitch of %.0f um, phase (%.0f, %.0f) um, %d points dropped on macros and halos" \
    $lattice_count [expr {$reach / double($dbu)}] [expr {$step_x * $reach / 3.0 / $dbu}] [expr {$step_y * $reach / 3.0 / $dbu}] $dropped]
puts "spare fill-in: [expr {[llength $groups] - $lattice_count}] groups where the lattice left logic cells beyond [format %.0f [expr {$reach / double($dbu)}]] um"

# Denser groups stand at the units where late control changes land, at the centre of each unit's
# cells. A unit is the shortest part of a cell's name that its pattern's stem fits (rx_fifo, or
# tx_port.reset_synchronizer), and a cell counts in every unit that it belongs to.
set units {}
foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach pattern $::env(SPARE_DENSE_UNITS) {
        if {![string match $pattern $name]} {
            continue
        }
        set stem [regsub {\.\*$} $pattern {}]
        set parts [split $name .]
        for {set last 0} {$last < [llength $parts]} {incr last} {
            set unit [join [lrange $parts 0 $last] .]
            if {[string match $stem $unit]} {
                dict lappend units $unit $centre
                break
            }
        }
    }
}
set placed {}
foreach unit [lsort [dict keys $units]] {
    lassign [outside_halo {*}[centre_of [dict get $units $unit]]] x y
    if {[nearest_group $x $y $groups] <= $near} {
        continue
    }
    set group [plan_group $x $y dense]
    if {[llength $group]} {
        lappend groups $group
        lappend placed $unit
    }
}
puts "spare dense: [llength $placed] groups at [dict size $units] units of late control changes ([join $placed {, }])"

if {[llength $thin]} {
    foreach place $thin {
        puts "spare rows too thin for a group at $place"
    }
} else {
    puts "spare rows too thin for a group: none"
}

# the placement group of the region that holds x, y, or NULL
proc region_group {x y} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [$block findGroup [$region getName]]
            }
        }
    }
    return NULL
}

# Groups: cells side by side in their rows, on the site grid, with every input on the tie net.
# Detailed placement keeps every cell that is not a region's member out of the region, although
# the regions are inclusive, so a spare cell joins the region that it stands in.
set digits [expr {max(2, [string length [expr {[llength $groups] - 1}]])}]
set index 0
set keep {}
set created 0
set joined {}
foreach group $groups {
    lassign $group kind count low centre box
    set id [format %0${digits}d $index]
    set members {}
    set tie [odb::dbInst_create $block $tie_master spare_${id}_tie]
    set net [odb::dbNet_create $block spare_${id}_tie_lo]
    [$tie findITerm LO] connect $net
    lappend keep [$tie getName] [$net getName]
    set stacked [lindex [dict get $layouts $count] 0]
    for {set row 0} {$row < $count} {incr row} {
        set segment [segment_at [expr {$low + $row}] $centre]
        lassign $segment row_start row_end orient
        set x [lindex $box 0]
        set x [expr {$row_start + (($x - $row_start) / $site) * $site}]
        set y [expr {[$core yMin] + ($low + $row) * $row_height}]
        foreach item [lindex $stacked $row] {
            lassign $item master name
            if {$name eq "tie"} {
                set inst $tie
                incr x $site
            } else {
                set inst [odb::dbInst_create $block $master spare_${id}_$name]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net
                    }
                }
                if {![$master isSequential]} {
                    lappend keep [$inst getName]
                }
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend members $inst
            incr x [$master getWidth]
            if {$name eq "tie"} {
                incr x $site
            }
            incr created
        }
    }
    foreach inst $members {
        set cell [$inst getBBox]
        set region [region_group [expr {([$cell xMin] + [$cell xMax]) / 2}] [expr {([$cell yMin] + [$cell yMax]) / 2}]]
        if {$region ne "NULL"} {
            $region addInst $inst
            dict set joined [$region getName] $id 1
        }
    }
    incr index
}
global_connect
dict for {region ids} $joined {
    puts "spare groups with cells in region $region: [join [dict keys $ids] {, }]"
}

# A dont_touch flop stops the clock-tree builder (ODB-0370), so the flops go without it.
set_dont_touch $keep

# summary
set worst 0
foreach cell $logic {
    set worst [expr {max($worst, [nearest_group {*}$cell $groups])}]
}
set kinds {}
foreach group $groups {
    dict incr kinds [lindex $group 0]
}
set loose [llength [lsearch -all -exact -index 5 $groups 1]]
set across [llength [lsearch -all -exact -index 5 $groups 0]]
if {$loose || $across} {
    puts "spare groups that stand in a soft blockage: $loose, across a region's edge: $across"
}
puts "spare groups: [llength $groups] ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]), $group_size cells each"
puts [format "spare cells: %d, %.2f%% of %d logic cells" $created [expr {100.0 * $created / [llength $logic]}] [llength $logic]]
puts [format "spare reach as planned: %.1f um from the farthest logic cell to its nearest group" [expr {$worst / double($dbu)}]]
