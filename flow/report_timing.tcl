source [file join [file dirname [info script]] stage_session.tcl]

proc summary {delay corner group} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $ends {
        set slack [get_property $path slack]
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        return [list nan 0.0 0 0]
    }
    return [list $worst $total $failing [llength $ends]]
}

set groups {}
foreach clock [all_clocks] {
    lappend groups [get_name $clock]
}
set groups [concat [lsort $groups] [list asynchronous {path delay} {gated clock}]]

set out [open $::env(TIMING_FILE) w]
puts $out "timing of $::env(TIMING_STAGE), func mode, propagated clocks, parasitics from $source"
puts $out [format "%-8s %-6s %-14s %10s %12s %8s %10s" check corner group wns_ns tns_ns failing endpoints]
foreach {check delay corners} {setup max {slow fast} hold min {slow fast}} {
    foreach corner $corners {
        foreach group $groups {
            lassign [summary $delay $corner $group] worst total failing count
            if {!$count} {
                continue
            }
            set name [expr {$group eq "asynchronous" ? [dict get {max recovery min removal} $delay] : $check}]
            puts $out [format "%-8s %-6s %-14s %10.3f %12.3f %8d %10d" $name $corner [string map {" " _} $group] $worst $total $failing $count]
        }
    }
}
foreach corner {slow fast} {
    foreach delay {max min} {
        set kind [dict get {max setup min hold} $delay]
        with_output_to_variable skew {report_clock_skew -corner $corner -$kind -digits 3}
        puts $out "clock skew, $corner, $kind:"
        puts $out [string trim $skew]
    }
}

# clock arrival at the SRAM clock pins against that at the registers of the same clock
proc arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {clk0 clk1} {
            lappend macro_pins [get_pins "[$inst getName]/$name"]
        }
    }
}
puts $out "clock arrival (mean of early and late), ns:"
foreach corner {slow fast} {
    set times {}
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set time [arrival $pin $corner clk_core]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "  %-6s clk_core registers   mean %6.3f  from %6.3f to %6.3f (%d)" $corner $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    foreach pin $macro_pins {
        set time [arrival $pin $corner clk_core]
        puts $out [format "  %-6s %-20s %6.3f  %+6.3f from the mean" $corner [get_full_name $pin] $time [expr {$time - $mean}]]
    }
}
close $out

foreach group $groups {
    report_checks -path_delay max -corner slow -path_group [list $group] -fields {fanout cap slew} -digits 3 >> $::env(TIMING_PATHS)
    report_checks -path_delay min -corner fast -path_group [list $group] -fields {fanout cap slew} -digits 3 >> $::env(TIMING_PATHS)
}
