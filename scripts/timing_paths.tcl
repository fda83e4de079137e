set_thread_count $::env(VIEWS_THREADS)
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# func mode unless PATHS_MODE names another, without the port drivers as the timing views see it,
# or with them as sign-off does
set ::clock_tree_built 1
set sdc_mode [expr {[info exists ::env(PATHS_MODE)] ? $::env(PATHS_MODE) : "func"}]
set sdc_port_drivers [expr {[info exists ::env(PATHS_PORT_DRIVERS)] ? $::env(PATHS_PORT_DRIVERS) : 0}]
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# the worst path from each reset pin to its bound, the removal checks of each reset pin, the worst
# setup slack at given pins, or the setup or hold slack of every register input and output port
set out [open $::env(PATHS_REPORT).part w]
switch $::env(PATHS_KIND) {
    resets {
        foreach port $::env(VIEWS_RESETS) {
            with_output_to_variable text {
                report_checks -path_delay max -from [get_ports $port] -format full -fields {fanout cap slew} -digits 3
            }
            puts $out $text
        }
    }
    removal {
        foreach port $::env(VIEWS_RESETS) {
            set paths [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 100000 -endpoint_path_count 1]
            set worst ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                puts $out [format "%-12s no removal or hold check" $port]
            } else {
                puts $out [format "%-12s %6d endpoints, worst slack %.3f" $port [llength $paths] $worst]
            }
        }
        with_output_to_variable text {
            report_checks -path_delay min -from [get_ports $::env(VIEWS_RESETS)] -format full -digits 3
        }
        puts $out $text
    }
    slack {
        foreach pattern $::env(PATHS_PINS) {
            set pins [get_pins -quiet $pattern]
            if {[llength $pins] != 1} {
                error "[llength $pins] pins match $pattern"
            }
            puts $out [format "%-40s %8.3f" [get_full_name $pins] [get_property $pins slack_max]]
        }
    }
    endpoints {
        set delay $::env(PATHS_DELAY)
        foreach pin [concat [all_registers -data_pins] [get_pins -quiet -of_objects [all_registers] -filter "direction==input"]] {
            set name [get_full_name $pin]
            if {[info exists seen($name)]} {
                continue
            }
            set seen($name) 1
            set slack [get_property $pin slack_$delay]
            if {$slack ne "INF" && $slack ne "-INF" && abs($slack) < 1e6} {
                puts $out [format "%s %.3f" $name $slack]
            }
        }
        foreach port [all_outputs] {
            set slack [get_property $port slack_$delay]
            if {$slack ne "INF" && abs($slack) < 1e6} {
                puts $out [format "%s %.3f" [get_full_name $port] $slack]
            }
        }
    }
    default {
        error "unknown PATHS_KIND $::env(PATHS_KIND)"
    }
}
close $out
file rename -force $::env(PATHS_REPORT).part $::env(PATHS_REPORT)
