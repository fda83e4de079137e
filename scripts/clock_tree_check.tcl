set misses 0
set checks 0
set lines {}

proc result {ok text} {
    global misses checks lines
    incr checks
    if {$ok} {
        lappend lines "ok    $text"
    } else {
        lappend lines "MISS  $text"
        incr misses
    }
}

proc note {text} {
    global lines
    lappend lines "      $text"
}

proc listed {names} {
    if {![llength $names]} {
        return ""
    }
    return " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])"
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

proc finish {} {
    global misses checks lines corner
    lappend lines "misses: $misses of $checks checks at $corner"
    if {[setting TREE_REPORT] ne ""} {
        set report [open [setting TREE_REPORT] w]
        puts $report [join $lines \n]
        close $report
    }
    puts [join $lines \n]
    exit [expr {$misses > 0 ? 1 : 0}]
}

# inputs
set corner [setting TREE_CORNER unnamed]
set parasitics_from [setting TREE_PARASITICS placement]
if {[setting TREE_REPORT] ne ""} {
    file delete -force [setting TREE_REPORT]
}
set spef [setting TREE_SPEF]
if {$spef ne ""} {
    set parasitics "parasitics of [file tail $spef]"
} else {
    set parasitics "[string map {_ -} $parasitics_from] parasitics"
}
lappend lines "clock tree check at $corner: propagated clocks, $parasitics, late arrivals of the rising edge from the clock port"
set required {TREE_CORNER TREE_LEFS TREE_LIBS TREE_DEF TREE_SDC TREE_RC}
if {$spef ne ""} {
    lappend required TREE_SPEF
} elseif {$parasitics_from eq "global_route"} {
    lappend required TREE_ROUTE_LAYERS
} elseif {$parasitics_from ne "placement"} {
    result 0 "TREE_PARASITICS is placement or global_route, not $parasitics_from"
}
foreach name $required {
    if {[setting $name] eq ""} {
        result 0 "$name is given"
        continue
    }
    if {$name eq "TREE_CORNER"} {
        continue
    }
    foreach file [setting $name] {
        if {![file readable $file]} {
            result 0 "$name file $file is there"
        }
    }
}
if {$misses} {
    finish
}

# design, constraints and parasitics
set_thread_count [setting TREE_THREADS 4]
foreach lef [setting TREE_LEFS] {
    read_lef $lef
}
foreach lib [setting TREE_LIBS] {
    read_liberty $lib
}
read_def [setting TREE_DEF]
read_sdc [setting TREE_SDC]
source [setting TREE_RC]
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} elseif {$parasitics_from eq "global_route"} {
    # Global routing stops after two rounds of rip-up, because this congested block takes more
    # than half an hour to settle. The estimate only needs the routes' lengths and layers.
    source [setting TREE_ROUTE_LAYERS]
    global_route -allow_congestion -congestion_iterations 2
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
result [expr {[llength [get_libs -quiet *$corner]] == 1}] "one library of the corner $corner is read ([join [lmap lib [get_libs *] {get_name $lib}] {, }])"

# clocks and their targets from the specification, in ns
set expected {clk_core clk_rx clk_tx hclk clk_pt}
set skew_limits {clk_core 0.6}
set insertion_limits {clk_core 3.5 clk_pt 3.0}
set other_skew_limit 0.8
set stage_limit 0.5
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set absent {}
foreach name $expected {
    if {$name ni $clocks} {
        lappend absent $name
    }
}
result [expr {![llength $absent]}] "the specification's five clocks are defined (missing: [expr {[llength $absent] ? [join $absent {, }] : "none"}])"

# The clock of a path and the edge at its source are read from the path's tag, which OpenSTA
# prints as "index scene ^max clock ^ (clock prop) ...". A tag in any other form fails the check.
proc rising_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return {}
    }
    if {![regexp {^\S+ \S+ \^max (\S+) ([\^v]) \(clock (\S+)\)} [$path tag] -> clock edge kind]} {
        return [list unparsed [$path tag]]
    }
    return [list $clock $edge $kind [sta::time_sta_ui [$path arrival]]]
}

sta::find_timing
set origins {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        result 0 "[get_name $clock] has one source pin ([llength $sources])"
        continue
    }
    lassign [rising_arrival $sources] name edge kind time
    if {$edge eq "^"} {
        dict set origins [get_name $clock] $time
    } else {
        result 0 "[get_name $clock] has a rising edge at its source"
    }
}

# with a SPEF, every driver of a clock net must be annotated
if {$spef ne ""} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set sections 0
    set unread {}
    set clock_drivers {}
    set open_outputs {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
            incr sections
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" && [llength [get_ports -quiet $name]]} {
                set pin [sta::get_port_pin [get_ports $name]]
            }
            if {$pin eq "NULL"} {
                lappend unread $line
            } elseif {[llength [get_property $pin clocks]]} {
                # an output that is connected to no net drives no wire and has nothing to annotate
                if {[$pin net] ne "NULL"} {
                    lappend clock_drivers $name
                } else {
                    lappend open_outputs $name
                }
            }
        } elseif {[string trim $line] ne ""} {
            lappend unread $line
        }
    }
    result [expr {$sections == 2 && ![llength $unread] && ![llength $clock_drivers]}] \
        "the SPEF annotates every clock net ([llength $clock_drivers] clock drivers without it[listed $clock_drivers], [llength $unread] report lines unread[listed $unread]; [llength $open_outputs] clock outputs on no net[listed $open_outputs])"
}

# Sinks: register clock pins, the clock pins of the integrated clock gates and of the macros. The
# spare flops are no sinks until a metal change connects them (SPARES_USED lists those it did):
# they are counted apart and must be on no clock.
set sinks {}
set spare_flops {}
set spares_used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : {}}]
foreach pin [all_registers -clock_pins] {
    if {[string match spare_* [get_full_name $pin]] && [lindex [split [get_full_name $pin] /] 0] ni $spares_used} {
        lappend spare_flops $pin
        continue
    }
    dict set sinks [get_full_name $pin] [list $pin register]
}
set clocked_spares {}
foreach pin $spare_flops {
    if {[llength [get_property $pin clocks]]} {
        lappend clocked_spares [get_full_name $pin]
    }
}
set gates [get_cells -quiet -filter "ref_name =~ *dlclkp_*" *]
foreach pin [get_pins -quiet -of_objects $gates -filter "direction == input && is_clock == 1"] {
    dict set sinks [get_full_name $pin] [list $pin gate]
}
set missing_macro_pins {}
foreach wrapper {dly0 dly1 sw0 sw1 acc0 acc1} {
    foreach port {clk0 clk1} {
        set found [get_pins -quiet "$wrapper.*/$port"]
        if {[llength $found] == 1} {
            dict set sinks [get_full_name $found] [list $found macro]
        } else {
            lappend missing_macro_pins "$wrapper/$port"
        }
    }
}

set times {}
set faults {unclocked {} shared {} inverted {} ideal {} unparsed {}}
dict for {name sink} $sinks {
    lassign $sink pin kind
    set on [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $on] != 1} {
        dict lappend faults [expr {[llength $on] ? "shared" : "unclocked"}] $name
        continue
    }
    set arrival [rising_arrival $pin]
    lassign $arrival clock edge path_kind time
    if {[llength $arrival] != 4 || $clock ne $on || ![dict exists $origins $clock]} {
        dict lappend faults unparsed $name
    } elseif {$edge ne "^"} {
        dict lappend faults inverted $name
    } elseif {$path_kind ne "prop"} {
        dict lappend faults ideal $name
    } else {
        dict lappend times $clock [list $name [expr {$time - [dict get $origins $clock]}] $kind]
    }
}

set measured 0
set counts {register 0 gate 0 macro 0}
dict for {clock found} $times {
    incr measured [llength $found]
    foreach sink $found {
        dict incr counts [lindex $sink 2]
    }
}
dict with faults {
    result [expr {$measured > 0 && ![llength $unclocked] && ![llength $shared]}] \
        "$measured sinks on exactly one clock, [dict get $counts register] registers, [dict get $counts gate] clock gates, [dict get $counts macro] macro pins ([llength $unclocked] on no clock[listed $unclocked], [llength $shared] on several[listed $shared])"
    result [expr {![llength $inverted] && ![llength $ideal] && ![llength $unparsed]}] \
        "every sink takes its clock's rising edge through a propagated tree ([llength $inverted] inverted[listed $inverted], [llength $ideal] ideal[listed $ideal], [llength $unparsed] unparsed[listed $unparsed])"
}
result [expr {![llength $clocked_spares]}] \
    "[llength $spare_flops] spare flops apart, on no clock ([llength $clocked_spares] on a clock[listed $clocked_spares])"
set core_macro_pins 0
if {[dict exists $times clk_core]} {
    set core_macro_pins [llength [lsearch -all -index 2 [dict get $times clk_core] macro]]
}
result [expr {$core_macro_pins == 12 && ![llength $missing_macro_pins]}] \
    "clk_core reaches the twelve SRAM clock pins ($core_macro_pins[expr {[llength $missing_macro_pins] ? ", not found: [join $missing_macro_pins {, }]" : ""}])"

# Insertion and skew by clock. A gate's clock pin lies inside its tree, ahead of the registers
# that it drives, so the gates count towards the insertion but not towards the skew.
note [format "%-9s %9s %6s %8s %8s %8s %8s %6s %8s %8s" clock registers macros min_ns max_ns mean_ns skew_ns gates gate_min gate_max]
set figures {}
foreach clock $clocks {
    if {![dict exists $times $clock]} {
        continue
    }
    set sinks [lsort -real -index 1 [dict get $times $clock]]
    set ends {}
    set gate_times {}
    foreach sink $sinks {
        if {[lindex $sink 2] eq "gate"} {
            lappend gate_times [lindex $sink 1]
        } else {
            lappend ends $sink
        }
    }
    if {![llength $ends]} {
        continue
    }
    set values [lmap sink $ends {lindex $sink 1}]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set macros [llength [lsearch -all -index 2 $ends macro]]
    set gate_range [expr {[llength $gate_times] ? [format "%8.3f %8.3f" [lindex $gate_times 0] [lindex $gate_times end]] : [format "%8s %8s" - -]}]
    note [format "%-9s %9d %6d %8.3f %8.3f %8.3f %8.3f %6d %s" $clock [expr {[llength $ends] - $macros}] $macros \
        $low $high $mean [expr {$high - $low}] [llength $gate_times] $gate_range]
    dict set figures $clock [list $low $high [lindex $ends 0 0] [lindex $ends end 0] [lindex $sinks end 1] [lindex $sinks end 0]]
}
foreach clock $clocks {
    if {![dict exists $figures $clock]} {
        result 0 "$clock has registers or macro pins to measure"
        continue
    }
    lassign [dict get $figures $clock] low high earliest latest insertion last
    set limit [expr {[dict exists $skew_limits $clock] ? [dict get $skew_limits $clock] : $other_skew_limit}]
    result [expr {$high - $low <= $limit}] [format "%s skew %.3f ns (at most %.1f), earliest %s, latest %s" $clock [expr {$high - $low}] $limit $earliest $latest]
    if {[dict exists $insertion_limits $clock]} {
        set limit [dict get $insertion_limits $clock]
        result [expr {$insertion <= $limit}] [format "%s insertion %.3f ns (at most %.1f) at %s" $clock $insertion $limit $last]
    }
}

# pass-through stages, west at the input pins and east at the output pins
set stage_means {}
foreach {stage pattern} {west passthrough.west_* east passthrough.pt_out_*} {
    set pins [lmap pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "is_register_clock == 1"] {get_full_name $pin}]
    set values {}
    foreach sink [expr {[dict exists $times clk_pt] ? [dict get $times clk_pt] : {}}] {
        if {[lindex $sink 0] in $pins} {
            lappend values [lindex $sink 1]
        }
    }
    result [expr {[llength $pins] > 0 && [llength $values] == [llength $pins]}] \
        "clk_pt $stage stage ($pattern): [llength $values] of [llength $pins] registers measured on clk_pt"
    if {[llength $values]} {
        dict set stage_means $stage [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
}
if {[dict size $stage_means] == 2} {
    set west [dict get $stage_means west]
    set east [dict get $stage_means east]
    result [expr {abs($west - $east) <= $stage_limit}] \
        [format "clk_pt stages %.3f ns apart (at most %.1f), mean arrival %.3f west, %.3f east" [expr {abs($west - $east)}] $stage_limit $west $east]
}

finish
