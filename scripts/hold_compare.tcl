# Hold slack of chosen endpoints in one of two set-ups, one line per endpoint and corner in
# HOLD_OUT, to be set side by side with the other set-up by scripts/hold_buffers.py.
#   eco:     both corners in one session and the layout constraints, as the ECO stage times
#   signoff: one corner and one mode (HOLD_SDC) per session, as sign-off times
#   loaded:  the design as it stands in the session that sources this script, every corner
# HOLD_ENDPOINTS names the endpoint pins, one a line; without it every endpoint whose hold slack
# is under HOLD_LIMIT_NS is written.
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts stderr "hold_compare: $name is not given"
        exit 1
    }
    return [string trim $::env($name)]
}
proc input_file {name} {
    foreach path [setting $name] {
        if {![file readable $path]} {
            puts stderr "hold_compare: $name names $path, which cannot be read"
            exit 1
        }
    }
    return [setting $name]
}

set setup [setting HOLD_SETUP]
if {$setup ni {eco signoff loaded}} {
    puts stderr "hold_compare: HOLD_SETUP is $setup, not eco, signoff or loaded"
    exit 1
}
set output [setting HOLD_OUT]
if {$setup ne "loaded"} {
    set database [input_file HOLD_ODB]
    set_thread_count [expr {[info exists ::env(HOLD_THREADS)] ? $::env(HOLD_THREADS) : 4}]
}

# libraries, database, constraints and parasitics in each set-up's own order
if {$setup eq "eco"} {
    set corners {slow fast}
    set slow_libs [input_file HOLD_SLOW_LIBS]
    set fast_libs [input_file HOLD_FAST_LIBS]
    set slow_spef [input_file HOLD_SLOW_SPEF]
    set fast_spef [input_file HOLD_FAST_SPEF]
    read_db $database
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
    set ::clock_tree_built 1
    read_sdc [input_file HOLD_SDC]
    set_propagated_clock [all_clocks]
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
} elseif {$setup eq "loaded"} {
    set corners [lmap corner [sta::corners] { $corner name }]
} else {
    set corners [setting HOLD_CORNER]
    set libs [input_file HOLD_LIBS]
    set spef [input_file HOLD_SPEF]
    foreach lib $libs { read_liberty $lib }
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [input_file HOLD_SDC]
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    # constraints that ask for clock arrivals keep the nets' reduced models, so the parasitics are
    # read once more after them
    read_spef $spef
}

# endpoints
set wanted {}
if {[info exists ::env(HOLD_ENDPOINTS)] && [string trim $::env(HOLD_ENDPOINTS)] ne ""} {
    set handle [open [input_file HOLD_ENDPOINTS]]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            dict set wanted $line 1
        }
    }
    close $handle
    if {![dict size $wanted]} {
        puts stderr "hold_compare: HOLD_ENDPOINTS lists no endpoint"
        exit 1
    }
    set limit 1e6
} else {
    set limit [setting HOLD_LIMIT_NS]
}

# One path to each endpoint and corner. The launch arrival is the earliest clock arrival at the
# launching register's clock pin over the session's corners, so with two corners it holds for the
# fast one alone; for a port it is the arrival at the port. The capture arrival is the corner's
# own where the path gives it, else the latest arrival at the capturing register's clock pin (one
# corner, and every hold check here at time zero).
proc ns {time} {
    return [format %.4f [expr {$time * 1e9}]]
}
proc pin_name {pin} {
    if {$pin eq "NULL" || $pin eq ""} {
        return -
    }
    return [get_full_name $pin]
}
proc clock_pin {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    return [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
}
proc clock_arrival {pin property} {
    if {$pin eq ""} {
        return -
    }
    return [format %.4f [get_property $pin $property]]
}

# Every path object is read before any pin arrival is asked for, since the sign-off timer frees
# its path objects on a new query.
set records {}
foreach corner $corners {
    set scope [expr {$setup eq "signoff" ? {} : [list -corner $corner]}]
    set ends [find_timing_paths -path_delay min {*}$scope -group_path_count 10000000 \
        -endpoint_path_count 1 -slack_max $limit]
    foreach end $ends {
        set endpoint [pin_name [$end pin]]
        if {[dict size $wanted] && ![dict exists $wanted $endpoint]} {
            continue
        }
        set start [get_property $end startpoint]
        set launch [get_property $end startpoint_clock]
        set capture [$end target_clk]
        set first [format %.4f [get_property [lindex [get_property $end points] 0] arrival]]
        set capture_time [expr {[catch {$end target_clk_arrival} time] ? "" : [ns $time]}]
        set crpr [expr {[catch {$end crpr} time] ? "-" : [ns $time]}]
        lappend records [list $corner $endpoint [ns [$end slack]] $start \
            [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}] \
            [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}] \
            $first $capture_time $crpr [ns [$end data_arrival_time]] [ns [$end data_required_time]] \
            [$end check_role] [$end pin]]
    }
}
set handle [open $output w]
puts $handle [join {setup corner endpoint slack startpoint launch_clock capture_clock launch_arrival capture_arrival crpr data_arrival required role} \t]
set written 0
set seen {}
foreach record $records {
    lassign $record corner endpoint slack start launch capture first capture_time crpr arrival required role end_pin
    set launch_pin [clock_pin $start]
    set launch_time [expr {$launch_pin eq "" ? $first : [clock_arrival $launch_pin arrival_min_rise]}]
    if {$capture_time eq ""} {
        set capture_time [clock_arrival [clock_pin $end_pin] arrival_max_rise]
    }
    puts $handle [join [list $setup $corner $endpoint $slack [pin_name $start] $launch $capture \
        $launch_time $capture_time $crpr $arrival $required $role] \t]
    dict set seen $endpoint 1
    incr written
}

# an empty result is an error, and a listed endpoint without a path is marked as such
if {!$written} {
    close $handle
    puts stderr "hold_compare: no hold path written to $output"
    exit 1
}
set unconstrained 0
foreach name [dict keys $wanted] {
    if {![dict exists $seen $name]} {
        puts $handle [join [list $setup - $name - - - - - - - - - unconstrained] \t]
        incr unconstrained
    }
}
close $handle
puts "hold_compare: $written paths of [dict size $seen] endpoints in $setup ([join $corners {, }]) to $output"
if {$unconstrained} {
    puts "hold_compare: $unconstrained listed endpoints have no hold path here"
}
