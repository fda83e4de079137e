# The clk_core tree of the project's own below the root gate, sourced by clock_tree.tcl when
# CORE_TREE is "own" (the flow's setting, and make tree-trial); flow/core_balance.tcl then evens
# out its leaves. Record of the trials: runs/clock-trees.rst, section "Own trees for clk_core".
#
# Bottom up, every register reaches the root gate through the same number of cells:
# - registers without a clock gate, and the macro clock pins, are grouped under leaf buffers;
# - each clock gate is made sdlclkp_4 and kept from repair. A gate whose registers lie farther
#   apart than CORE_SPLIT_REACH gets a copy with the same enable and test enable for each further
#   group (CORE_SPLIT_GATES). The gate keeps the group nearest to it and stays where placement put
#   it, unless that group lies farther than CORE_GATE_STAY from it; then it moves to its group
#   (with CORE_MOVE_GATES=1 every gate moves to the middle of its registers). A gate whose
#   registers still lie farther apart than CORE_GATE_REACH drives one strong buffer that drives
#   them, and is fed two levels higher up the tree, which keeps the number of inverters even;
# - levels of inverters group the level below by count and by the wire from their middle; a
#   group's cell stands at the middle of its loads, pulled by CORE_PULL towards the root gate
#   (see node_point); from level CORE_REPEAT_FROM on, each load of a cell gets an inverter of its
#   own at CORE_REPEAT_AT of the way from the cell to it, so that the cell drives short wires and
#   each long wire its own inverter;
# - levels of four follow until at most CORE_TOP_NODES cells are left, and a trunk cell beside
#   the root gate drives them, each through an inverter of its own; the trunk inverts where the
#   inverters are odd in number, so that every register takes the rising edge;
# - a new cell joins the placement group of its loads where they lie in one.
# The nets of this tree and the gated nets are kept from the tree builder, which builds the other
# clocks and the free-running part of clk_core (its synchronizers and the root gate's clock pin).
# Settings (environment): CORE_LEVELS, CORE_UPPER_CELL, CORE_LEAF_CELL, CORE_LEAF_SIZE,
# CORE_LEAF_REACH (um), CORE_GATE_CELL, CORE_GATE_REACH (um), CORE_GATE_STAY (um),
# CORE_SPLIT_GATES, CORE_SPLIT_SIZE, CORE_SPLIT_REACH (um), CORE_MOVE_GATES, CORE_PULL,
# CORE_TOP_NODES, CORE_REPEAT_FROM, CORE_REPEAT_AT, CORE_GATED_NETS, CORE_LEAVES_APART, CORE_LEVEL_CELLS.

proc core_setting {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

set um [expr {double([$block getDbUnitsPerMicron])}]
set ::core_keepouts {}
set halo [expr {round(12 * $um)}]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend ::core_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set ::core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# The channel beyond each macro, between its outer edge and the core edge: a wire from there to
# the band runs round the macro through a gap.
set ::core_channels {}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        set north [expr {[$box yMin] > $middle_y}]
        lappend ::core_channels [list [$inst getName] [$box xMin] [$box xMax] \
            [expr {$north ? [$box yMax] : [$core yMin]}] [expr {$north ? [$core yMax] : [$box yMin]}]]
    }
}

proc zone_of {node} {
    lassign $node iterm x y
    foreach channel $::core_channels {
        lassign $channel name x0 x1 y0 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    return band
}

# nodes by the channel that they lie in, or the band
proc by_zone {nodes} {
    set zones {}
    foreach node $nodes {
        dict lappend zones [zone_of $node] $node
    }
    return [dict values $zones]
}

# the nearest point inside the core, 5 um from its edge, and clear of the macros and their halos
proc clear_point {x y} {
    lassign $::core_box x0 y0 x1 y1
    set x [expr {max($x0 + 5000, min($x1 - 5000, $x))}]
    set y [expr {max($y0 + 5000, min($y1 - 5000, $y))}]
    foreach box $::core_keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            set best [list [expr {$x - $bx0}] [expr {$bx0 - 1}] $y]
            foreach candidate [list [list [expr {$bx1 - $x}] [expr {$bx1 + 1}] $y] \
                    [list [expr {$y - $by0}] $x [expr {$by0 - 1}]] [list [expr {$by1 - $y}] $x [expr {$by1 + 1}]]] {
                if {[lindex $candidate 0] < [lindex $best 0]} {
                    set best $candidate
                }
            }
            lassign $best distance x y
        }
    }
    return [list $x $y]
}

# A new cell joins the placement group of its loads where they all lie in one: the detailed
# placer keeps other cells out of a group's region, and would move it away from them.
proc join_group {inst loads} {
    set groups {}
    foreach node $loads {
        set group [[[lindex $node 0] getInst] getGroup]
        if {$group eq "NULL"} {
            return
        }
        dict set groups [$group getName] $group
    }
    if {[dict size $groups] == 1} {
        [lindex [dict values $groups] 0] addInst $inst
        incr ::core_grouped
    }
}

# a new cell at the middle of its loads (iterm x y), which it drives; returns its input as a node
proc core_drive {loads master name {at {}}} {
    set block [ord::get_db_block]
    if {![llength $at]} {
        set at [middle_of $loads]
    }
    lassign [clear_point {*}$at] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm [expr {[$inst findITerm X] eq "NULL" ? "Y" : "X"}]] connect $net
    foreach node $loads {
        set iterm [lindex $node 0]
        $iterm disconnect
        $iterm connect $net
    }
    place_cell $inst $x $y
    join_group $inst $loads
    lappend ::core_tree_cells $name
    lappend ::core_tree_nets ${name}_clock
    return [list [$inst findITerm A] $x $y]
}

# groups of at most size nodes whose wires from their middle add up to at most wire (dbu),
# halved by count along their wider side until they fit
proc split_star {nodes size wire} {
    lassign [middle_of $nodes] mx my
    set star 0
    foreach node $nodes {
        set star [expr {$star + abs([lindex $node 1] - $mx) + abs([lindex $node 2] - $my)}]
    }
    if {[llength $nodes] == 1 || ([llength $nodes] <= $size && $star <= $wire)} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $nodes]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_star [lrange $sorted 0 [expr {$half - 1}]] $size $wire] \
        [split_star [lrange $sorted $half end] $size $wire]]
}

# Where a group's cell stands: the middle of its loads, pulled by CORE_PULL (0 to 1) towards the
# point of the loads' bounding box nearest the root gate, so that the way from the root to the
# loads turns back less.
proc node_point {group} {
    lassign [middle_of $group] mx my
    if {$::core_pull > 0} {
        set xs [lmap node $group {lindex $node 1}]
        set ys [lmap node $group {lindex $node 2}]
        lassign $::core_root rx ry
        set cx [expr {max([tcl::mathfunc::min {*}$xs], min([tcl::mathfunc::max {*}$xs], $rx))}]
        set cy [expr {max([tcl::mathfunc::min {*}$ys], min([tcl::mathfunc::max {*}$ys], $ry))}]
        set mx [expr {round($mx + $::core_pull * ($cx - $mx))}]
        set my [expr {round($my + $::core_pull * ($cy - $my))}]
    }
    return [list $mx $my]
}

# one level: a cell for each group; with a share given, each load of the group gets a cell of its own
# on the way from the group's middle to it, at that share of the way, driven by the group's cell
proc core_level {nodes size wire master prefix {share 0}} {
    set out {}
    set index 0
    foreach group [split_star $nodes $size $wire] {
        set point [node_point $group]
        if {$share > 0} {
            lassign $point mx my
            set repeaters {}
            set sub 0
            foreach node $group {
                lassign $node iterm x y
                set rx [expr {round($mx + $share * ($x - $mx))}]
                set ry [expr {round($my + $share * ($y - $my))}]
                set repeater [core_drive [list $node] $master ${prefix}_${index}_r$sub]
                place_cell [[lindex $repeater 0] getInst] {*}[clear_point $rx $ry]
                lappend repeaters [list [lindex $repeater 0] $rx $ry]
                incr sub
            }
            set group $repeaters
        }
        lappend out [core_drive $group $master ${prefix}_$index $point]
        incr index
    }
    return $out
}

set ::core_tree_cells {}
lassign [$gate getLocation] gx gy
set ::core_root [list $gx [expr {$gy - round(20 * $um)}]]
set ::core_pull [core_setting CORE_PULL 1]
set ::core_tree_nets {}
set ::core_gate_copies 0
set root_net [[$gate findITerm GCLK] getNet]
set gate_master [[ord::get_db] findMaster [core_setting CORE_GATE_CELL sky130_fd_sc_hd__sdlclkp_4]]
set leaf_cell [core_setting CORE_LEAF_CELL sky130_fd_sc_hd__clkbuf_4]
set far_reach [expr {round([core_setting CORE_GATE_REACH 250] * $um)}]
set stay [expr {round([core_setting CORE_GATE_STAY 100] * $um)}]
set ::core_grouped 0
set ::core_gates_moved 0
set flops {}
set near_gates {}
set far_gates {}
set gated_nets {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend flops [list $iterm $x $y]
        continue
    }
    if {[[$inst getMaster] getName] ne [$gate_master getName]} {
        $inst swapMaster $gate_master
    }
    set gated [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$gated getName]
    set loads {}
    foreach load [$gated getITerms] {
        if {![$load isOutputSignal]} {
            lassign [$load getAvgXY] found lx ly
            lappend loads [list $load $lx $ly]
        }
    }
    # With CORE_SPLIT_GATES, a gate whose registers lie farther apart than CORE_SPLIT_REACH gets a
    # copy for each further group of them, with the same enable and test enable, beside that group
    if {[core_setting CORE_SPLIT_GATES 1]} {
        set groups [split_pins $loads [core_setting CORE_SPLIT_SIZE 16] [expr {round([core_setting CORE_SPLIT_REACH 150] * $um)}]]
        # a gate left in place keeps the group nearest to it, and the copies take the others
        if {![core_setting CORE_MOVE_GATES 0] && [llength $groups] > 1} {
            lassign [[$inst findITerm CLK] getAvgXY] found gx gy
            set nearest 0
            set best ""
            set index 0
            foreach group $groups {
                lassign [middle_of $group] mx my
                set distance [expr {abs($mx - $gx) + abs($my - $gy)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $index
                }
                incr index
            }
            set groups [concat [list [lindex $groups $nearest]] [lreplace $groups $nearest $nearest]]
        }
        set copy 0
        foreach group [lrange $groups 1 end] {
            incr copy
            set clone [odb::dbInst_create $block $gate_master "[$inst getName]_split$copy"]
            foreach term {GATE SCE} {
                set net [[$inst findITerm $term] getNet]
                if {$net ne "NULL"} {
                    [$clone findITerm $term] connect $net
                }
            }
            set net [odb::dbNet_create $block "[$inst getName]_split${copy}_clock"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $net
            }
            lassign [clear_point {*}[middle_of $group]] cx cy
            place_cell $clone $cx $cy
            join_group $clone $group
            lappend gated_nets [$net getName]
            lappend near_gates [list [$clone findITerm CLK] $cx $cy]
            incr ::core_gate_copies
        }
        set loads [lindex $groups 0]
    }
    set far [expr {[llength [split_pins $loads 16 $far_reach]] > 1}]
    if {$far} {
        set loads [core_level $loads 100000 [expr {round(1e6 * $um)}] sky130_fd_sc_hd__clkbuf_16 core_gbuf[llength $far_gates]]
        [lindex $loads 0 0] connect $gated
    }
    lassign [clear_point {*}[middle_of $loads]] x y
    lassign [[$inst findITerm CLK] getAvgXY] found gx gy
    # a gate left in place that lies farther than CORE_GATE_STAY from its registers joins them
    if {[core_setting CORE_MOVE_GATES 0] || abs($gx - $x) + abs($gy - $y) > $stay} {
        place_cell $inst $x $y
        if {[$inst getGroup] eq "NULL"} {
            join_group $inst $loads
        }
        incr ::core_gates_moved
    } else {
        set x $gx
        set y $gy
    }
    if {$far} {
        lappend far_gates [list $iterm $x $y]
    } else {
        lappend near_gates [list $iterm $x $y]
    }
}
set leaves {}
set index 0
if {[llength $flops]} {
    foreach group [split_pins $flops [core_setting CORE_LEAF_SIZE 16] [expr {round([core_setting CORE_LEAF_REACH 150] * $um)}]] {
        lappend leaves [core_drive $group $leaf_cell core_leaf_$index]
        incr index
    }
}

# levels as size:wire in um, from the bottom; more levels of four follow until one cell is left
set upper [core_setting CORE_UPPER_CELL sky130_fd_sc_hd__clkinv_16]
set nodes [concat $leaves $near_gates]
set level 0
set inverters 0
set repeat_from [core_setting CORE_REPEAT_FROM 3]
set share [core_setting CORE_REPEAT_AT 0.05]
# CORE_LEVEL_CELLS names the cell of each level from the bottom, CORE_UPPER_CELL the rest: an
# inverter's input loads the level above, so the many cells of the lowest levels can be smaller
set level_cells [core_setting CORE_LEVEL_CELLS "sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8"]
foreach spec [core_setting CORE_LEVELS {16:800 4:1000 6:2000 8:4000}] {
    lassign [split $spec :] size wire
    set repeat [expr {$level >= $repeat_from ? $share : 0}]
    set upper [expr {$level < [llength $level_cells] ? [lindex $level_cells $level] : [core_setting CORE_UPPER_CELL sky130_fd_sc_hd__clkinv_16]}]
    # With CORE_LEAVES_APART, the first level groups leaf buffers and gates apart: a gate takes
    # longer than a leaf buffer, so the branches of leaves are early together and one delay cell
    # above them evens them out (flow/core_balance.tcl). It also groups each channel's nodes
    # apart from the band's, so that no cell of the first level drives round a macro.
    if {$level == 0 && [core_setting CORE_LEAVES_APART 1]} {
        set nodes {}
        set part 0
        foreach {kinds prefix} [list $leaves core_l${level}f $near_gates core_l$level] {
            foreach zone [by_zone $kinds] {
                lappend nodes {*}[core_level $zone $size [expr {round($wire * $um)}] $upper ${prefix}z$part $repeat]
                incr part
            }
        }
    } else {
        set nodes [core_level $nodes $size [expr {round($wire * $um)}] $upper core_l$level $repeat]
    }
    incr inverters [expr {$repeat > 0 ? 2 : 1}]
    if {$level == 1} {
        set nodes [concat $nodes $far_gates]
    }
    incr level
}
set upper [core_setting CORE_UPPER_CELL sky130_fd_sc_hd__clkinv_16]
while {[llength $nodes] > [core_setting CORE_TOP_NODES 8]} {
    set repeat [expr {$level >= $repeat_from ? $share : 0}]
    set nodes [core_level $nodes 4 [expr {round(1e6 * $um)}] $upper core_l$level $repeat]
    incr inverters [expr {$repeat > 0 ? 2 : 1}]
    incr level
}
# With several top nodes (CORE_TOP_NODES), the trunk beside the root gate drives each through an
# inverter of its own at CORE_REPEAT_AT of the way to it.
lassign $::core_root rx ry
if {[llength $nodes] > 1 && $share > 0} {
    set repeaters {}
    set sub 0
    foreach node $nodes {
        lassign $node iterm x y
        lappend repeaters [core_drive [list $node] $upper core_root_r$sub \
            [list [expr {round($rx + $share * ($x - $rx))}] [expr {round($ry + $share * ($y - $ry))}]]]
        incr sub
    }
    set nodes $repeaters
    incr inverters
}
set inverting [string match *inv* $upper]
set trunk_cell [expr {$inverting && $inverters % 2 ? $upper : "sky130_fd_sc_hd__clkbuf_16"}]
set trunk [core_drive $nodes $trunk_cell core_trunk $::core_root]
[lindex $trunk 0] connect $root_net
puts "clk_core tree of our own: [llength $flops] registers and macro pins under [llength $leaves] leaf buffers,\
 [llength $near_gates] gates at the leaves, [llength $far_gates] far gates fed two levels higher, $::core_gate_copies gate copies,\
 $level levels of [lmap cell [concat [lrange $level_cells 0 [expr {$level - 1}]] [lrepeat [expr {max(0, $level - [llength $level_cells])}] $upper]] {regsub {^sky130_fd_sc_hd__} $cell {}}]\
 and a trunk of [file tail $trunk_cell], [llength $::core_tree_cells] cells,\
 $::core_gates_moved gates moved to their registers, $::core_grouped new cells in their loads' placement group"
set_dont_touch $::core_tree_cells
# the gates keep their size: repair would size them down for area and slow their edges
set_dont_touch [lmap node [concat $near_gates $far_gates] {[[lindex $node 0] getInst] getName}]
# CORE_GATED_NETS=builder leaves the nets behind the gates to the tree builder, which buffers them
# where their slew asks for it
if {[core_setting CORE_GATED_NETS own] eq "builder"} {
    set gated_nets {}
}
set_cts_config -skip_nets [concat [list [$root_net getName]] $::core_tree_nets $gated_nets]
