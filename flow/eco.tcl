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

# Parasitics of the routed wires: sign-off's own for each corner where its run is given, since
# repair then sees the slack that sign-off reports, or else the platform's extraction.
if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""} {
    foreach corner {slow fast} name [list $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)] {
        if {![file exists $name]} {
            utl::error FLW 960 "no parasitics $name"
        }
        read_spef -corner $corner $name
    }
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $::env(ECO_REPORTS)/eco_before.spef
    read_spef $::env(ECO_REPORTS)/eco_before.spef
}

# The SDC is read once the parasitics stand: its port budgets count from the mean clock arrival,
# which sign-off takes with its parasitics. Read before them, the budgets moved by up to 0.1 ns
# and hold repair padded port paths that sign-off passes.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_REPORTS)/eco_electrical_before.txt

# each net's pins and their places, to find the nets that the repairs touch
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# Unchanged cells are locked, so that detailed placement moves only new and resized ones.
set block [ord::get_db_block]
remove_fillers
set before [net_shapes]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Clock buffers that drive their leaves over the slew limit are sized up to the tree's own
# clkbuf_8. Repair does not size clock buffers, and the tree sized these for shorter wires.
proc clock_driver {block pin_name} {
    lassign [split $pin_name /] inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        return ""
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        return ""
    }
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set sized {}
set handle [open $::env(ECO_REPORTS)/eco_electrical_before.txt]
foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set driver [clock_driver $block $pin_name]
    if {$driver eq "" || [dict exists $sized [$driver getName]]} {
        continue
    }
    if {[regexp {__(clk)?buf_([0-9]+)$} [[$driver getMaster] getName] -> kind size] && $size < 8} {
        dict set sized [$driver getName] [[$driver getMaster] getName]
        $driver swapMaster $strong
        $driver setPlacementStatus PLACED
    }
}
close $handle
dict for {name master} $sized {
    puts "eco: clock driver $name from $master to clkbuf_8"
}

# Clock drivers whose register clock pins come near sign-off's 150 ps clock-pin slew at typical,
# listed from the sign-off run's typical parasitics (ECO_CLOCK_SLEW_DRIVERS, made by
# scripts/clock_pin_slew.tcl): buffers go one size up to clkbuf_16, inverters to clkinv_8, clock
# gates to their strongest size, and a clock gate already at it drives its registers through a
# clkbuf_16.
if {[info exists ::env(ECO_CLOCK_SLEW_DRIVERS)] && $::env(ECO_CLOCK_SLEW_DRIVERS) ne ""} {
    set handle [open $::env(ECO_CLOCK_SLEW_DRIVERS)]
    set listed [split [string trim [read $handle]] \n]
    close $handle
    set strengthened 0
    foreach line $listed {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 963 "clock driver $name of the slew list is not in the design"
        }
        set master [[$inst getMaster] getName]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {[regexp {^(sky130_fd_sc_hd__(clk)?buf)_([0-9]+)$} $master -> family kind size] && $size < 16} {
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_[expr {$size < 8 ? 8 : 16}]]
            $inst setPlacementStatus PLACED
        } elseif {[regexp {^sky130_fd_sc_hd__(clk)?inv_([0-9]+)$} $master -> kind size] && $size < 8} {
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
            $inst setPlacementStatus PLACED
        } elseif {[regexp {^(sky130_fd_sc_hd__s?dlclkp)_([12])$} $master -> family size]} {
            $inst swapMaster [[ord::get_db] findMaster ${family}_4]
            $inst setPlacementStatus PLACED
        } elseif {[regexp {dlclkp_4$} $master]} {
            set net [[$inst findITerm GCLK] getNet]
            insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
                -buffer_name eco_slew_${strengthened}_ -net_name eco_slew_${strengthened}_clock
        } else {
            puts "eco: clock driver $name ($master) left as it is"
            $inst setDoNotTouch $kept
            continue
        }
        $inst setDoNotTouch $kept
        puts "eco: clock driver $name from $master for the clock-pin slew"
        incr strengthened
    }
    puts "eco: $strengthened of [llength $listed] listed clock drivers strengthened for the clock-pin slew"
} else {
    puts "eco: no list of clock drivers near the clock-pin slew limit (ECO_CLOCK_SLEW_DRIVERS)"
}

global_route -start_incremental

# The project's own clk_core tree (its trunk cell is there) is evened out once more, on the
# parasitics of the routed wires: each point whose registers come early gets a chain of delay
# cells in front of it (flow/core_balance.tcl; runs/clock-trees.rst).
if {[$block findInst core_trunk] ne "NULL"} {
    set ::env(CORE_BALANCE_PARASITICS) loaded
    set ::env(CORE_BALANCE_ROUNDS) 1
    set ::env(CORE_BALANCE_PREFIX) eco_bal
    set ::env(CORE_BALANCE_WINDOW) 0.3
    source [file join [file dirname [info script]] core_balance.tcl]
}

# Rerouted nets and the diodes of the antenna repair after it add to a net's slew: d15 left three
# pins 0.05 ns over the limit with a margin of 10%.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# A hold buffer of the smallest size in front of a macro pin broke the slew limit once routed
# (sw0's din0 in so10 and so11), where the repair had seen no wire on the new net. Each new buffer
# that drives a macro pin takes buf_2, and hold is repaired again in front of it.
set stronger [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set sized 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![regexp {__(clk)?buf_1$} [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getInst] isBlock]} {
            $inst swapMaster $stronger
            incr sized
            break
        }
    }
}
puts "eco: $sized buffers in front of macro pins made buf_2"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design -slew_margin 20 -cap_margin 10
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose

set after [net_shapes]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer met4 -verbose 1
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

# A net that the repair made can detour round a crowded gap once routed, far beyond the wire that
# the repair estimated: d24 left a buffer in the first gap whose new net ran 1.8 mm through the
# second gap, at 1.84 ns of slew. The routed design is extracted as sign-off extracts it at ss,
# and what breaks the slew or capacitance limit is repaired and routed once more.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_MAX)
write_spef $::env(ECO_REPORTS)/eco_routed.spef
read_spef -corner slow $::env(ECO_REPORTS)/eco_routed.spef
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORTS)/eco_electrical_routed.txt
puts "eco: $misses slew and capacitance misses after routing"
if {$misses > 0} {
    global_route -start_incremental
    set before [net_shapes]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_design -slew_margin 20 -cap_margin 10
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    set rerouted 0
    dict for {name pins} [net_shapes] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "eco: second round, $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco_congestion_second.rpt
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc_second.rpt -bottom_routing_layer met1 \
        -top_routing_layer met4 -verbose 1
    check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas_second.log
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
