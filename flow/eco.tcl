set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_ODB)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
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

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
