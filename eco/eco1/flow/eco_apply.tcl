# A functional ECO on the frozen routed database: the new and changed logic that
# flow/eco_logic.py took from the synthesis of the patched RTL (ECO_LOGIC) is added, placed
# beside the logic it joins without moving a cell of the frozen design, stitched into the scan
# chains, repaired with buffers and sizes of its own cells, and routed incrementally.
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_ODB)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(ECO_RC)
source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
source $::env(SCAN_CHAINS_TCL)
source $::env(ECO_LOGIC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# the frozen design as it stands, to count what changes
remove_fillers
set frozen_insts {}
foreach inst [$block getInsts] {
    dict set frozen_insts [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set frozen_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set frozen_nets [$net getName] [net_pins $net]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# references of the logic description
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 970 "net $name of the ECO is not in the frozen design"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "instance $name of the ECO is not in the frozen design"
    }
    return $inst
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend ::eco_nets $net
    }
    return $net
}

proc new_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 972 "no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lappend ::eco_insts $inst
    return $inst
}

proc reference_net {reference} {
    switch [dict get $reference kind] {
        new {
            return [new_net [dict get $reference name]]
        }
        net {
            return [find_net [dict get $reference name]]
        }
        pin {
            set iterm [[find_inst [dict get $reference cell]] findITerm [dict get $reference pin]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 973 "pin [dict get $reference cell]/[dict get $reference pin] has no net"
            }
            return [$iterm getNet]
        }
        port {
            # past the port's input buffer, where it has one
            set net [[[ord::get_db_block] findBTerm [dict get $reference name]] getNet]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
                    return [[$inst findITerm X] getNet]
                }
            }
            return $net
        }
        constant {
            set value [dict get $reference value]
            set name "${::prefix}tie_$value"
            if {[[ord::get_db_block] findInst $name] eq "NULL"} {
                set tie [new_inst sky130_fd_sc_hd__conb_1 $name]
                [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect [new_net "${name}_net"]
            }
            return [new_net "${name}_net"]
        }
    }
    utl::error FLW 974 "reference of kind [dict get $reference kind] where a net is needed"
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 975 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    $iterm connect $net
}

# new registers, as scan flops like every flop of the design
set eco_insts {}
set eco_nets {}
set eco_flops {}
set deferred {}
dict for {name register} $eco_registers {
    set master [dict get $register master]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> base]} {
        utl::error FLW 976 "register $name is a $master, which has no scan twin"
    }
    # named as the frozen design's registers are, with their brackets escaped
    set inst [new_inst sky130_fd_sc_hd__s$base [string map {[ \\[ ] \\]} $name]]
    lappend eco_flops $inst
    dict for {pin reference} [dict get $register pins] {
        if {[dict get $reference kind] eq "tree"} {
            lappend deferred [list $inst $pin [dict get $reference cell]]
        } else {
            connect $inst $pin [reference_net $reference]
        }
    }
    lappend deferred [list $inst SCE ""]
}

# new gates
dict for {name cell} $eco_cells {
    set inst [new_inst [dict get $cell master] $name]
    dict for {pin reference} [dict get $cell pins] {
        connect $inst $pin [reference_net $reference]
    }
}

# Changed registers take the patched value through an OR with the selected data, or a multiplexer,
# in front of the old input, or the patched cone in its place. The patch gate stands beside its
# register, since the old input is the register's late path.
set index 0
set pinned {}
dict for {name change} $eco_changed {
    set inst [find_inst $name]
    set reference [dict get $change D]
    set data [$inst findITerm D]
    set old [$data getNet]
    if {[dict get $reference kind] eq "or"} {
        set gate [new_inst sky130_fd_sc_hd__a21o_1 "${prefix}or_$index"]
        set select [reference_net [dict get $reference select]]
        if {[dict get $reference inverted]} {
            set inverter [new_inst sky130_fd_sc_hd__inv_1 "${prefix}or_${index}_select"]
            connect $inverter A $select
            set select [new_net "${prefix}or_${index}_select"]
            connect $inverter Y $select
        }
        connect $gate A1 $select
        connect $gate A2 [reference_net [dict get $reference one]]
        connect $gate B1 $old
        set patched [new_net "${prefix}or_${index}_out"]
        connect $gate X $patched
        dict set pinned [$gate getName] $inst
    } elseif {[dict get $reference kind] eq "mux"} {
        set mux [new_inst sky130_fd_sc_hd__mux2_1 "${prefix}mux_$index"]
        set one [reference_net [dict get $reference one]]
        if {[dict get $reference inverted]} {
            connect $mux A0 $one
            connect $mux A1 $old
        } else {
            connect $mux A0 $old
            connect $mux A1 $one
        }
        connect $mux S [reference_net [dict get $reference select]]
        set patched [new_net "${prefix}mux_${index}_out"]
        connect $mux X $patched
        dict set pinned [$mux getName] $inst
    } else {
        set patched [reference_net $reference]
    }
    $data disconnect
    $data connect $patched
    incr index
}

# first places: the mean of the pins of frozen cells on each new cell's nets, then of its
# neighbours, with nets of more than 40 pins (trees, enables) left out
proc pin_point {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
proc spread {insts pinned} {
    global placed
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $insts {
            if {[dict exists $pinned [$inst getName]]} {
                continue
            }
            set xs 0
            set ys 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    set name [$neighbour getName]
                    if {[dict exists $placed $name] && ![dict get $placed $name]} {
                        continue
                    }
                    lassign [pin_point $other] x y
                    set xs [expr {$xs + $x}]
                    set ys [expr {$ys + $y}]
                    incr count
                }
                foreach port [$net getBTerms] {
                    set box [$port getBBox]
                    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
                    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
                $inst setPlacementStatus PLACED
                dict set placed [$inst getName] 1
            }
        }
    }
}
set placed {}
foreach inst $eco_insts {
    dict set placed [$inst getName] 0
}
dict for {name register} $pinned {
    set inst [$block findInst $name]
    $inst setLocation {*}[$register getLocation]
    $inst setPlacementStatus PLACED
    dict set placed $name 1
}
spread $eco_insts $pinned
foreach inst $eco_insts {
    if {![dict get $placed [$inst getName]]} {
        utl::error FLW 977 "new cell [$inst getName] has no placed neighbour"
    }
}

# Tree pins (clock, reset, set, scan enable) join the nearest driver of the tree that drives the
# same pin of the sibling register, at the sibling's polarity: for clocks, a leaf driver.
proc is_repeater {inst} {
    return [regexp {__(clk)?(buf|inv|dlygate|clkdlybuf|dlymetal|dlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
    return [regexp {__(clk)?inv[a-z]*_[0-9]+$|__bufinv_[0-9]+$} [[$inst getMaster] getName]]
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 981 "[$inst getName] has no output"
}
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 982 "[$inst getName] has no input"
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc tree_root {net} {
    set parity 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return [list $net $parity]
        }
        if {[is_inverter [$driver getInst]]} {
            set parity [expr {!$parity}]
        }
        set net [[input_of [$driver getInst]] getNet]
    }
}
proc tree_leaves {root pin} {
    set leaves {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq $pin && [[$inst getMaster] isSequential] && ![regexp {dlclkp} [[$inst getMaster] getName]]} {
                incr sinks
            } elseif {[is_repeater $inst]} {
                set next [[output_of $inst] getNet]
                if {$next ne "NULL"} {
                    lappend pending [list $next [expr {[is_inverter $inst] ? !$parity : $parity}]]
                }
            }
        }
        if {$sinks} {
            lappend leaves [list $net $parity]
        }
    }
    return $leaves
}
proc net_point {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [pin_point $driver]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

set scan_flop ""
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] ne "NULL" && [lsearch -exact $eco_flops $inst] < 0} {
        set scan_flop $inst
        break
    }
}
# Each new flop takes the clock leaf whose sinks lie nearest and moves to the middle of those
# sinks; the other new cells are then placed again around the flops.
proc sink_point {net pin} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq $pin} {
            lassign [pin_point $iterm] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
set tree_cache {}
set tree_joins {}
set leaf_load {}

# New flops do not load a leaf of the frozen tree, several of which stand close to the clock
# slew limit: each takes a copy of the nearest leaf driver (clkbuf_4 at least), fed from the same
# net as that driver and standing among its sinks, and up to four new flops near the same leaf
# share a copy.
set leaf_copies {}
set leaf_users {}
set copy_count 0
proc leaf_copy {leaf point} {
    global leaf_copies prefix placed pinned
    global leaf_users
    set name [$leaf getName]
    if {[dict exists $leaf_copies $name] && [dict get $leaf_users $name] < 4} {
        dict incr leaf_users $name
        return [dict get $leaf_copies $name]
    }
    dict set leaf_users $name 1
    set driver [driver_of $leaf]
    set original [$driver getInst]
    set master [[$original getMaster] getName]
    if {[regexp {^(.*__(clk)?buf)_([0-9]+)$} $master -> family - size] && $size < 4} {
        set master sky130_fd_sc_hd__clkbuf_4
    }
    set copy [new_inst $master "${prefix}clock_$::copy_count"]
    connect $copy [[[input_of $original] getMTerm] getName] [[input_of $original] getNet]
    set net [new_net "${prefix}clock_${::copy_count}_leaf"]
    incr ::copy_count
    $net setSigType CLOCK
    [output_of $copy] connect $net
    lassign $point x y
    set master [$copy getMaster]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    dict set placed [$copy getName] 1
    dict set pinned [$copy getName] $copy
    dict set leaf_copies $name $net
    return $net
}
proc join_tree {inst pin sibling_name per_leaf by_sinks} {
    global tree_cache tree_joins leaf_load scan_flop pinned
    set sibling [expr {$sibling_name eq "" ? $scan_flop : [find_inst $sibling_name]}]
    set sibling_net [[$sibling findITerm $pin] getNet]
    lassign [tree_root $sibling_net] root sibling_parity
    set key "[$root getName]/$pin"
    if {![dict exists $tree_cache $key]} {
        set leaves {}
        foreach leaf [tree_leaves $root $pin] {
            lassign $leaf net parity
            lappend leaves [list $net $parity [net_point $net] [sink_point $net $pin]]
        }
        dict set tree_cache $key $leaves
    }
    lassign [pin_point [$inst findITerm $pin]] x y
    set best ""
    foreach leaf [dict get $tree_cache $key] {
        lassign $leaf net leaf_parity driver_point sinks_point
        if {$leaf_parity != $sibling_parity} {
            continue
        }
        if {[dict exists $leaf_load [$net getName]] && [dict get $leaf_load [$net getName]] >= $per_leaf} {
            continue
        }
        lassign [expr {$by_sinks ? $sinks_point : $driver_point}] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $sinks_point]
        }
    }
    if {$best eq ""} {
        utl::error FLW 978 "no leaf of the tree of [$root getName] for [$inst getName]/$pin"
    }
    lassign $best - net sinks_point
    if {$pin eq "CLK"} {
        set net [leaf_copy $net $sinks_point]
    }
    connect $inst $pin $net
    dict incr leaf_load [$net getName]
    dict incr tree_joins "$pin [$root getName]"
    return $sinks_point
}
foreach item $deferred {
    lassign $item inst pin sibling_name
    if {$pin ne "CLK"} {
        continue
    }
    lassign [join_tree $inst $pin $sibling_name 1000 1] sx sy
    set master [$inst getMaster]
    $inst setLocation [expr {$sx - [$master getWidth] / 2}] [expr {$sy - [$master getHeight] / 2}]
    dict set pinned [$inst getName] $inst
}
spread $eco_insts $pinned
foreach item $deferred {
    lassign $item inst pin sibling_name
    if {$pin ne "CLK"} {
        join_tree $inst $pin $sibling_name 4 0
    }
}
puts "eco: $copy_count copies of clock leaf drivers for the new flops"
dict for {tree count} $tree_joins {
    puts "eco: $count pins joined to the nearest leaves of $tree"
}

# Each new flop joins the chain of its clock after the nearest flop of that chain that does not
# end it; the flop that followed takes the new flop's output on its scan input.
proc scan_successor {net} {
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD" && !$parity} {
                return $iterm
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend pending [list [[output_of $inst] getNet] [expr {$parity ^ [is_inverter $inst]}]]
            }
        }
    }
    return ""
}
proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while 1 {
        set scd [scan_successor $net]
        if {$scd eq ""} {
            break
        }
        set inst [$scd getInst]
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength $members] > 20000} {
            break
        }
    }
    return $members
}
set chains {}
for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
    dict set chains $index [trace_chain $index]
    puts "eco: scan chain $index of the frozen design traces [llength [dict get $chains $index]] flops"
}
foreach inst $eco_flops {
    set clock [clock_root [$inst findITerm CLK]]
    lassign [pin_point [$inst findITerm CLK]] x y
    set best ""
    dict for {index members} $chains {
        if {[lindex $scan_chain_clocks $index] ne $clock} {
            continue
        }
        foreach member [lrange $members 0 end-1] {
            lassign [pin_point [$member findITerm CLK]] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index $member]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 979 "no scan chain on $clock for [$inst getName]"
    }
    lassign $best - index member
    set successor [scan_successor [[$member findITerm Q] getNet]]
    set link [$successor getNet]
    $successor disconnect
    $successor connect [[$inst findITerm Q] getNet]
    connect $inst SCD $link
    set members [dict get $chains $index]
    set position [lsearch -exact $members $member]
    dict set chains $index [linsert $members [expr {$position + 1}] $inst]
}
dict for {index members} $chains {
    set check [trace_chain $index]
    if {[llength $check] != [llength $members]} {
        utl::error FLW 980 "scan chain $index traces [llength $check] flops where [llength $members] were stitched"
    }
    puts "scan chain $index: [lindex $scan_chain_clocks $index], [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# Repair sees the placement's wires. Cells of the frozen design and the nets that the ECO left
# alone are not to be touched; only nets that gained or lost a pin may take buffers.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
puts "eco: [dict size $touched] nets new or with pins changed before repair"
set kept_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_insts [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
# The placement's wires come out shorter than the routed ones on the long new nets: a margin of 20%
# left a repair buffer 0.1 ns over the slew limit once routed (run record "ECO 1").
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach net $kept_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_insts $name]} {
        $inst setDoNotTouch [lindex [dict get $frozen_insts $name] 1]
    }
}

# legal places for the new cells alone
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_insts $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $frozen_insts $name] 0]
    }
}
check_placement -verbose

# figures of the ECO against the frozen design
set added 0
set resized 0
foreach inst [$block getInsts] {
    if {![dict exists $frozen_insts [$inst getName]]} {
        incr added
    }
}
set removed [expr {[dict size $frozen_insts] + $added - [llength [$block getInsts]]}]
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $frozen_nets $name] && [dict get $frozen_nets $name] eq [net_pins $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $added cells added, $removed removed, $rerouted nets to route"
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco1_congestion.rpt

# The li1 part of sdfstp's SET_B pin has a contact to the pin's met1 in the cell's layout that its
# abstract leaves out, and a via that the router put on it merged with that contact into one too
# long for the kit's rules (ct.1_b, run e1). A blockage on the contact layer over that part, for
# the routing alone, makes the router reach the pin on met1.
set tech [[ord::get_db] getTech]
set contact [$tech findLayer mcon]
set blockers {}
foreach inst [$block getInsts] {
    if {![string match *__sdfstp_* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x0 y0
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set xs [list 6580 7070]
    set ys [list 1400 1810]
    switch [$inst getOrient] {
        MX { set ys [list [expr {$height - 1810}] [expr {$height - 1400}]] }
        MY { set xs [list [expr {$width - 7070}] [expr {$width - 6580}]] }
        R180 {
            set xs [list [expr {$width - 7070}] [expr {$width - 6580}]]
            set ys [list [expr {$height - 1810}] [expr {$height - 1400}]]
        }
    }
    lappend blockers [odb::dbObstruction_create $block $contact [expr {$x0 + [lindex $xs 0]}] [expr {$y0 + [lindex $ys 0]}] \
        [expr {$x0 + [lindex $xs 1]}] [expr {$y0 + [lindex $ys 1]}]]
}
puts "eco: [llength $blockers] contact blockages over sdfstp's SET_B for the routing"

detailed_route -output_drc $::env(ECO_REPORTS)/eco1_route_drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer met4 -verbose 1
foreach blocker $blockers {
    odb::dbObstruction_destroy $blocker
}
check_antennas -report_file $::env(ECO_REPORTS)/eco1_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
