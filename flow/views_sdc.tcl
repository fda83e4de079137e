# Runs in tclsh. The project's SDC is read with its commands recorded instead of applied, so that
# its procedures, loops and chain table come out expanded.
lassign $argv sdc_file mode target note
set figure_files [lrange $argv 4 end]

set arrivals [dict create]
set corners {}
foreach file $figure_files {
    set in [open $file]
    while {[gets $in line] >= 0} {
        switch [lindex $line 0] {
            corner {
                set corner [lindex $line 1]
                lappend corners $corner
            }
            latency {
                lassign $line - clock mean early late
                dict set arrivals $corner $clock [list $early $late]
            }
        }
    }
    close $in
}
if {![dict size $arrivals]} {
    error "no clock arrivals in $figure_files"
}

set lines {}
set objects {}

proc object {text} {
    set token @[dict size $::objects]
    dict set ::objects $token $text
    return $token
}
foreach command {get_ports get_pins get_cells get_clocks get_lib_cells} {
    proc $command {args} "object \"\\\[\[list $command {*}\$args\]\\\]\""
}
foreach command {all_inputs all_outputs current_design} {
    proc $command {} "object {\[$command\]}"
}

proc word {value} {
    if {[dict exists $::objects $value]} {
        return [dict get $::objects $value]
    }
    return [list $value]
}

proc record {command args} {
    lappend ::lines [join [concat $command [lmap value $args { word $value }]]]
}
foreach command {create_clock set_clock_uncertainty set_case_analysis set_load set_max_transition
                 set_max_delay set_false_path} {
    proc $command {args} "record $command {*}\$args"
}

# drivers and derates, which are the chip top's own
foreach command {set_driving_cell set_timing_derate} {
    proc $command {args} {}
}

# The mean arrival is marked here, and the delay commands add the reference register's arrival to
# an input and take it off an output: the late one where it counts against setup, the early one
# where it counts against hold.
proc at_mean_arrival {clock} {
    return [list -clock $clock -mean_arrival]
}
proc port_delay {command args} {
    set at [lsearch -exact $args -mean_arrival]
    if {$at < 0} {
        record $command {*}$args
        return
    }
    set args [lreplace $args $at $at]
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    set index [lsearch -regexp $args {^-?[0-9.]+$}]
    set delay [lindex $args $index]
    set late [expr {"-max" in $args}]
    if {$command eq "set_input_delay"} {
        set value "$delay + \$clock_[expr {$late ? "late" : "early"}](\$views_corner,$clock)"
    } else {
        set value "$delay - \$clock_[expr {$late ? "early" : "late"}](\$views_corner,$clock)"
    }
    record $command {*}[lreplace $args $index $index [object "\[expr {$value}\]"]]
}
proc set_input_delay {args} {
    port_delay set_input_delay {*}$args
}
proc set_output_delay {args} {
    port_delay set_output_delay {*}$args
}

# A bus index in double quotes, such as "scan_in[$index]", is read as a command, which the
# timer answers with the index itself.
proc unknown {args} {
    if {[llength $args] == 1 && [string is integer -strict [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
    }
    error "views_sdc: unknown command $args"
}

# the sign-off helper is replaced by the procedure above
rename source tcl_source
proc source {file} {
    if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
        return
    }
    uplevel #0 [list tcl_source $file]
}

set sdc_mode $mode
set sdc_port_drivers 0
set ::clock_tree_built 1
tcl_source $sdc_file

set out [open $target.part w]
puts $out "# $note"
puts $out "# Set views_corner to the corner being timed before this file is read."
puts $out "if {!\[info exists views_corner\]} {"
puts $out "    set views_corner [lindex $corners 0]"
puts $out "}"
puts $out ""
puts $out "# Early and late clock arrival, in ns, at the register nearest the mean arrival of each clock,"
puts $out "# from which the port budgets of the specification count."
foreach corner $corners {
    dict for {clock times} [dict get $arrivals $corner] {
        lassign $times early late
        puts $out [format "set clock_early(%s,%s) %.3f" $corner $clock $early]
        puts $out [format "set clock_late(%s,%s) %.3f" $corner $clock $late]
    }
}
puts $out ""
set inside 0
foreach line $lines {
    if {!$inside && [string match "set_max_delay *" $line]} {
        puts $out ""
        puts $out "# Resets and crossings. The inner pins and cells match only where the block's netlist is read,"
        puts $out "# and nothing against its timing view, which holds these paths already."
        set inside 1
    }
    puts $out $line
}
close $out
file rename -force $target.part $target
