source $::env(SCAN_CHAINS_TCL)
source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]
set ::scan_dbu [expr {double([$block getDbUnitsPerMicron])}]

proc single_input_cell {master} {
    global single_inputs
    set name [$master getName]
    if {![info exists single_inputs($name)]} {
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
        set single_inputs($name) [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}]
    }
    return $single_inputs($name)
}

# the flops of a chain from scan_in to scan_out, and the net on the first one's SCD
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        utl::error FLW 925 "scan chain $chain has no scan_in or scan_out"
    }
    set start [$scan_in getNet]
    set net [$scan_out getNet]
    set flops {}
    set head ""
    set seen {}
    while {$net ne "NULL" && $net ne $start} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL" && [[$driver getMTerm] getName] in {Q Q_N}} {
            if {[dict exists $seen $inst]} {
                utl::error FLW 925 "scan chain $chain reaches [$inst getName] twice"
            }
            dict set seen $inst 1
            lappend flops $inst
            set head [[$inst findITerm SCD] getNet]
            set net $head
        } elseif {[single_input_cell [$inst getMaster]]} {
            set net "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            break
        }
    }
    if {$net ne $start || ![llength $flops]} {
        utl::error FLW 925 "scan chain $chain does not lead back from scan_out\[$chain\] to scan_in\[$chain\]"
    }
    return [list [lreverse $flops] $head]
}

# the pin on the way to scan_out that reads the chain's last flop: the input of the buffer or
# inverter nearest the flop whose nets serve scan_out alone, or the port itself. Repair shares
# buffers between a flop's functional loads and the port, and those stay on the old flop.
proc path_loads {net} {
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc scan_out_entry {chain} {
    set entry [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set net [$entry getNet]
    while {$net ne "NULL" && [path_loads $net] == 1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "" || ![single_input_cell [[$driver getInst] getMaster]]} {
            break
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set entry $iterm
            }
        }
        set net [$entry getNet]
    }
    return $entry
}

# a port buffer of its own for scan_out, where the port's net also serves functional loads
proc scan_out_buffer {chain port} {
    set block [ord::get_db_block]
    set name "scan_out_buffer_$chain"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $port disconnect
    $port connect $net
    [$inst findITerm X] connect $net
    return [$inst findITerm A]
}

# Scan_out is read in functional mode too, so a chain ends on a flop whose reset a synchronizer of
# the chain's own clock releases, and never on a synchronizer's first stage.
proc ends_chain {inst clock} {
    if {[is_first_stage $inst]} {
        return 0
    }
    set found 0
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set sources [reset_sources $iterm]
        if {![llength $sources]} {
            return 0
        }
        foreach source $sources {
            if {[clock_root [$source findITerm CLK]] ne $clock} {
                return 0
            }
        }
        set found 1
    }
    return $found
}

proc pin_at {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / $::scan_dbu}] [expr {$y / $::scan_dbu}]]
}

proc port_at {port} {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu}]]
}

proc manhattan {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# A hop whose capture clock comes more than 30 ps after its launch clock is priced at 2 um of wire
# for every ps beyond that, so that chains run from later leaves to earlier ones where the wire
# allows. Arrivals are the earliest of all corners, those of the fast one, where hold binds.
set ::scan_skew_free 0.03
set ::scan_skew_weight 2000.0

# points are {in_x in_y out_x out_y arrival}, a hop runs from one's out to the next one's in
proc hop_cost {points from to} {
    lassign [lindex $points $from] - - x1 y1 launch
    lassign [lindex $points $to] x2 y2 - - capture
    set skew [expr {$capture - $launch - $::scan_skew_free}]
    return [expr {abs($x1 - $x2) + abs($y1 - $y2) + ($skew > 0 ? $::scan_skew_weight * $skew : 0.0)}]
}

# the nearest points of each point by their centres, from a sweep along x
proc neighbours {points size} {
    set centres {}
    set index 0
    foreach point $points {
        lassign $point x1 y1 x2 y2
        lappend centres [list $index [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        incr index
    }
    set sorted [lsort -real -index 1 $centres]
    set count [llength $sorted]
    set result [lrepeat $count {}]
    for {set rank 0} {$rank < $count} {incr rank} {
        lassign [lindex $sorted $rank] index x y
        set found {}
        foreach step {-1 1} {
            for {set other [expr {$rank + $step}]} {$other >= 0 && $other < $count} {incr other $step} {
                lassign [lindex $sorted $other] near xn yn
                set dx [expr {abs($xn - $x)}]
                if {[llength $found] == $size && $dx > [lindex $found end 0]} {
                    break
                }
                lappend found [list [expr {$dx + abs($yn - $y)}] $near]
                set found [lrange [lsort -real -index 0 $found] 0 [expr {$size - 1}]]
            }
        }
        lset result $index [lmap item $found {lindex $item 1}]
    }
    return $result
}

# costs along a path up to each position, forwards and backwards
proc path_sums {points order} {
    set forward [list 0.0]
    set backward [list 0.0]
    set ahead 0.0
    set back 0.0
    for {set position 1} {$position < [llength $order]} {incr position} {
        set from [lindex $order [expr {$position - 1}]]
        set to [lindex $order $position]
        set ahead [expr {$ahead + [hop_cost $points $from $to]}]
        set back [expr {$back + [hop_cost $points $to $from]}]
        lappend forward $ahead
        lappend backward $back
    }
    return [list $forward $backward]
}

# A short path through points from first: nearest neighbour, then 2-opt. The costs are not
# symmetric, so a reversed stretch is priced backwards as a whole.
proc short_path {points first} {
    set count [llength $points]
    if {$count == 1} {
        return [list $first]
    }
    set near [neighbours $points 8]

    # nearest neighbour
    set left {}
    for {set index 0} {$index < $count} {incr index} {
        if {$index != $first} {
            dict set left $index 1
        }
    }
    set order [list $first]
    set current $first
    while {[dict size $left]} {
        set best ""
        foreach candidate [lindex $near $current] {
            if {[dict exists $left $candidate]} {
                set cost [hop_cost $points $current $candidate]
                if {$best eq "" || $cost < $lowest} {
                    set best $candidate
                    set lowest $cost
                }
            }
        }
        if {$best eq ""} {
            foreach candidate [dict keys $left] {
                set cost [hop_cost $points $current $candidate]
                if {$best eq "" || $cost < $lowest} {
                    set best $candidate
                    set lowest $cost
                }
            }
        }
        lappend order $best
        dict unset left $best
        set current $best
    }

    # 2-opt
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        set position [lrepeat $count 0]
        set index 0
        foreach point $order {
            lset position $point $index
            incr index
        }
        lassign [path_sums $points $order] forward backward
        for {set x 0} {$x < $count} {incr x} {
            set moved 0
            foreach other [lindex $near [lindex $order $x]] {
                set y [lindex $position $other]
                set moves [expr {$x < $y ? [list $x $y [expr {$x - 1}] [expr {$y - 1}]] \
                    : [list $y $x [expr {$y - 1}] [expr {$x - 1}]]}]
                foreach {i j} $moves {
                    if {$i < 0 || $j <= $i + 1} {
                        continue
                    }
                    set a [lindex $order $i]
                    set b [lindex $order [expr {$i + 1}]]
                    set c [lindex $order $j]
                    set gain [expr {[hop_cost $points $a $b] - [hop_cost $points $a $c] \
                        + [lindex $forward $j] - [lindex $forward [expr {$i + 1}]] \
                        - [lindex $backward $j] + [lindex $backward [expr {$i + 1}]]}]
                    if {$j < $count - 1} {
                        set d [lindex $order [expr {$j + 1}]]
                        set gain [expr {$gain + [hop_cost $points $c $d] - [hop_cost $points $b $d]}]
                    }
                    if {$gain > 1e-6} {
                        set order [concat [lrange $order 0 $i] [lreverse [lrange $order [expr {$i + 1}] $j]] \
                            [lrange $order [expr {$j + 1}] end]]
                        set moved 1
                        break
                    }
                }
                if {$moved} {
                    break
                }
            }
            if {$moved} {
                set improved 1
                set index 0
                foreach point $order {
                    lset position $point $index
                    incr index
                }
                lassign [path_sums $points $order] forward backward
            }
        }
        if {!$improved} {
            break
        }
    }
    return $order
}

# chains as stitched
set chain_flops {}
set chain_heads {}
set clock_chains {}
set chain 0
foreach clock $scan_chain_clocks {
    lassign [trace_chain $chain] flops head
    foreach inst $flops {
        if {[string match spare_* [$inst getName]]} {
            utl::error FLW 926 "spare flop [$inst getName] is on scan chain $chain"
        }
        if {[clock_root [$inst findITerm CLK]] ne $clock} {
            utl::error FLW 926 "[$inst getName] on scan chain $chain is not clocked by $clock"
        }
    }
    dict set chain_flops $chain $flops
    dict set chain_heads $chain $head
    dict lappend clock_chains $clock $chain
    incr chain
}

# pins, leaves and clock arrivals
estimate_parasitics -placement
foreach inst [concat {*}[dict values $chain_flops]] {
    set ::scd_at($inst) [pin_at [$inst findITerm SCD]]
    set ::q_at($inst) [pin_at [$inst findITerm Q]]
    set ::leaf_of($inst) [[[$inst findITerm CLK] getNet] getName]
    set ::arrival_of($inst) [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
    if {![string is double -strict $::arrival_of($inst)]} {
        utl::error FLW 927 "no clock arrival at [$inst getName]/CLK"
    }
}

# wire of a chain from port to port, its hops within a leaf, and its hops with a late capture
proc chain_figures {chain flops} {
    set block [ord::get_db_block]
    set wire [manhattan [port_at [$block findBTerm "scan_in\[$chain\]"]] $::scd_at([lindex $flops 0])]
    set wire [expr {$wire + [manhattan $::q_at([lindex $flops end]) [port_at [$block findBTerm "scan_out\[$chain\]"]]]}]
    set within 0
    set late 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        set wire [expr {$wire + [manhattan $::q_at($from) $::scd_at($to)]}]
        if {$::leaf_of($from) eq $::leaf_of($to)} {
            incr within
        }
        if {$::arrival_of($to) - $::arrival_of($from) > $::scan_skew_free} {
            incr late
        }
    }
    return [list $wire $within [expr {[llength $flops] - 1 - $within}] $late]
}

proc flop_points {flops} {
    return [lmap inst $flops {concat $::scd_at($inst) $::q_at($inst) $::arrival_of($inst)}]
}

set new_flops {}
dict for {clock chains} $clock_chains {
    set flops [concat {*}[lmap chain $chains {dict get $chain_flops $chain}]]

    # leaves in a short path from the scan_in of the clock's first chain
    set leaves {}
    foreach inst $flops {
        dict lappend leaves $::leaf_of($inst) $inst
    }
    set names [dict keys $leaves]
    set points {}
    foreach name $names {
        set x 0.0
        set y 0.0
        set time 0.0
        set members [dict get $leaves $name]
        foreach inst $members {
            set x [expr {$x + ([lindex $::scd_at($inst) 0] + [lindex $::q_at($inst) 0]) / 2}]
            set y [expr {$y + ([lindex $::scd_at($inst) 1] + [lindex $::q_at($inst) 1]) / 2}]
            set time [expr {$time + $::arrival_of($inst)}]
        }
        set size [llength $members]
        lappend points [list [expr {$x / $size}] [expr {$y / $size}] [expr {$x / $size}] [expr {$y / $size}] [expr {$time / $size}]]
    }
    set start [port_at [$block findBTerm "scan_in\[[lindex $chains 0]\]"]]
    set first 0
    set index 0
    foreach point $points {
        if {[manhattan $point $start] < [manhattan [lindex $points $first] $start]} {
            set first $index
        }
        incr index
    }
    set leaf_order [short_path $points $first]

    # flops of each leaf from the one nearest the last
    set order {}
    set previous $start
    foreach leaf $leaf_order {
        set members [dict get $leaves [lindex $names $leaf]]
        set entry 0
        set index 0
        foreach inst $members {
            if {[manhattan $previous $::scd_at($inst)] < [manhattan $previous $::scd_at([lindex $members $entry])]} {
                set entry $index
            }
            incr index
        }
        foreach index [short_path [flop_points $members] $entry] {
            lappend order [lindex $members $index]
        }
        set previous $::q_at([lindex $order end])
    }

    # equal shares, each ending on the flop with a domain reset nearest its tail
    set share [expr {int(ceil([llength $order] / double([llength $chains])))}]
    foreach chain $chains {
        if {$chain eq [lindex $chains end]} {
            set members $order
            set order {}
        } else {
            set members [lrange $order 0 [expr {$share - 1}]]
            set order [lrange $order $share end]
        }
        set tail [lindex $members end]
        if {![ends_chain $tail $clock]} {
            set last ""
            foreach pool [list [lrange $members 0 end-1] $order] {
                set ranked {}
                foreach inst $pool {
                    lappend ranked [list [hop_cost [flop_points [list $tail $inst]] 0 1] $inst]
                }
                foreach candidate [lsort -real -index 0 $ranked] {
                    if {[ends_chain [lindex $candidate 1] $clock]} {
                        set last [lindex $candidate 1]
                        break
                    }
                }
                if {$last ne ""} {
                    break
                }
            }
            if {$last eq ""} {
                utl::error FLW 928 "no flop with a reset of $clock is left to end scan chain $chain"
            }
            set members [lsearch -all -inline -not -exact $members $last]
            set order [lsearch -all -inline -not -exact $order $last]
            lappend members $last
        }
        dict set new_flops $chain $members
    }
}

# stitch again, SCD pins and scan_out alone
set left {}
set port_buffers 0
dict for {chain members} $new_flops {
    set net [dict get $chain_heads $chain]
    foreach inst $members {
        set scd [$inst findITerm SCD]
        set old [$scd getNet]
        if {$old ne $net} {
            if {$old ne "NULL"} {
                $scd disconnect
                dict set left $old 1
            }
            $scd connect $net
        }
        set net [output_net $inst]
    }
    # scan_out keeps a port buffer: the pin that read the old last flop reads the new one
    set entry [scan_out_entry $chain]
    set old [$entry getNet]
    if {$old ne $net} {
        if {[$entry getObjectType] eq "dbBTerm"} {
            set entry [scan_out_buffer $chain $entry]
            incr port_buffers
        } else {
            $entry disconnect
        }
        dict set left $old 1
        $entry connect $net
    }
    puts "scan chain $chain: [lindex $scan_chain_clocks $chain], [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# Nets that lost their last load are removed, and with them the buffers and inverters that served
# an old hop alone, back to the flop or the net that still has other loads. Nets go by name,
# since one can be reached twice.
set removed 0
set removed_cells 0
set open_cells {}
set pending [lmap net [dict keys $left] {$net getName}]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [path_loads $net]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    incr removed
    foreach inst $drivers {
        if {![single_input_cell [$inst getMaster]] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
            lappend open_cells [$inst getName]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
        incr removed_cells
    }
}

# figures
set totals {0 0 0 0 0 0 0 0}
dict for {clock chains} $clock_chains {
    set figures {0 0 0 0 0 0 0 0}
    foreach chain $chains {
        set now [concat [chain_figures $chain [dict get $chain_flops $chain]] [chain_figures $chain [dict get $new_flops $chain]]]
        set figures [lmap sum $figures value $now {expr {$sum + $value}}]
    }
    set totals [lmap sum $totals value $figures {expr {$sum + $value}}]
    lassign $figures wire_before within_before between_before late_before wire_after within_after between_after late_after
    puts [format "scan order %-8s hops within a leaf %5d (before %5d), between leaves %5d (before %5d), capture over %.0f ps later %5d (before %5d), wire %8.0f um (before %8.0f um)" \
        $clock $within_after $within_before $between_after $between_before [expr {$::scan_skew_free * 1000}] $late_after $late_before $wire_after $wire_before]
}
lassign $totals wire_before within_before between_before late_before wire_after within_after between_after late_after
puts [format "scan order total    hops within a leaf %5d (before %5d), between leaves %5d (before %5d), capture over %.0f ps later %5d (before %5d), wire %8.0f um (before %8.0f um)" \
    $within_after $within_before $between_after $between_before [expr {$::scan_skew_free * 1000}] $late_after $late_before $wire_after $wire_before]
puts "scan order: $port_buffers scan_out ports given a buffer of their own, $removed nets without a load removed, $removed_cells buffers and inverters of old hops removed, [llength $open_cells] other cells left with an open output"
