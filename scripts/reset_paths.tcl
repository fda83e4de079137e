set_thread_count $::env(VIEWS_THREADS)
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# func mode as the timing views see it, without the port drivers
set ::clock_tree_built 1
set sdc_mode func
set sdc_port_drivers 0
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# the worst path from each reset pin to its bound, or the removal paths through given pins
set out [open $::env(RESET_REPORT).part w]
if {[info exists ::env(RESET_THROUGH)]} {
    if {[llength $::env(RESET_THROUGH)] == 0} {
        puts $out "no delay cell on the reset paths"
    }
    foreach pin $::env(RESET_THROUGH) {
        with_output_to_variable text {
            report_checks -path_delay min -through [get_pins $pin] -format full -digits 3
        }
        puts $out $text
    }
} else {
    foreach port $::env(VIEWS_RESETS) {
        with_output_to_variable text {
            report_checks -path_delay max -from [get_ports $port] -format full -fields {fanout cap slew} -digits 3
        }
        puts $out $text
    }
}
close $out
file rename -force $::env(RESET_REPORT).part $::env(RESET_REPORT)
