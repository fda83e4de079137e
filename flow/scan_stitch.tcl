# Chains are stitched by location after the first global placement, one clock to a chain as
# scan_chains.tcl assigns them, each a serpentine through its share of its clock's flops.
source $::env(SCAN_CHAINS_TCL)
source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# Scan_out reads the last flop of its chain in functional mode as well, so that flop must have a
# reset that a synchronizer of the chain's own clock releases. A flop without one leaves the port
# unknown after reset, and one reset from another domain lets the port change unclocked.
proc has_domain_reset {inst clock} {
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

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# the flop of candidates nearest to anchor, or nothing
proc nearest {anchor candidates} {
    set best ""
    foreach inst $candidates {
        if {$best eq "" || [distance $anchor $inst] < [distance $anchor $best]} {
            set best $inst
        }
    }
    return $best
}

set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        utl::error FLW 920 "no clock port found for scan flop [$inst getName]"
    }
    dict lappend domains $root $inst
}

proc serpentine {insts rows} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend keyed [list $x $y $inst]
    }
    set by_y [lsort -integer -decreasing -index 1 $keyed]
    set per_row [expr {max(1, int(ceil([llength $by_y] / double($rows))))}]
    set order {}
    set forward 1
    for {set start 0} {$start < [llength $by_y]} {incr start $per_row} {
        set row [lrange $by_y $start [expr {$start + $per_row - 1}]]
        set row [lsort -integer [expr {$forward ? "-increasing" : "-decreasing"}] -index 0 $row]
        foreach item $row {
            lappend order [lindex $item 2]
        }
        set forward [expr {!$forward}]
    }
    return $order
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

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 921 "no port $name"
    }
    return $port
}

set chain_of_domain {}
set index 0
foreach clock $scan_chain_clocks {
    dict lappend chain_of_domain $clock $index
    incr index
}
foreach clock [dict keys $domains] {
    if {![dict exists $chain_of_domain $clock]} {
        utl::error FLW 922 "scan flops on $clock, which has no chain"
    }
}

dict for {clock chains} $chain_of_domain {
    if {![dict exists $domains $clock]} {
        utl::error FLW 923 "chain on $clock, which has no scan flops"
    }
    set flops [dict get $domains $clock]
    set rows [expr {max(1, int(sqrt([llength $flops] / 8.0)))}]
    set order [serpentine $flops $rows]
    set count [llength $chains]
    set share [expr {int(ceil([llength $order] / double($count)))}]
    set endings {}
    foreach inst $order {
        if {[has_domain_reset $inst $clock]} {
            lappend endings $inst
        }
    }
    foreach chain $chains {
        if {$chain eq [lindex $chains end]} {
            set members $order
            set order {}
        } else {
            set members [lrange $order 0 [expr {$share - 1}]]
            set order [lrange $order $share end]
        }

        # the chain ends on the flop with a domain reset nearest to its tail, taken from the
        # flops still to be stitched if its own share has none
        set own {}
        set later {}
        foreach inst $endings {
            if {$inst in $members} {
                lappend own $inst
            } elseif {$inst in $order} {
                lappend later $inst
            }
        }
        set tail [lindex $members end]
        set last [nearest $tail $own]
        if {$last eq ""} {
            set last [nearest $tail $later]
            if {$last eq ""} {
                utl::error FLW 924 "no flop with a reset of $clock is left to end scan chain $chain"
            }
            set order [lsearch -all -inline -not -exact $order $last]
        } else {
            set members [lsearch -all -inline -not -exact $members $last]
        }
        lappend members $last

        set scan_in [port_net "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $net
        }
        foreach inst $members {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $net
            set net [output_net $inst]
        }

        # scan_out leaves its tie and reads the last flop
        set scan_out [port_net "scan_out\[$chain\]"]
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [string match *__conb_* [[$driver getMaster] getName]]} {
                    $iterm disconnect
                }
            }
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        $scan_out connect $net
        puts "scan chain $chain: $clock, [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    }
}

# tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
