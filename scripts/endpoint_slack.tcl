set_thread_count $::env(VIEWS_THREADS)
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# func mode with the port drivers, as sign-off times it
set ::clock_tree_built 1
set sdc_mode func
set sdc_port_drivers 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# worst setup slack at each listed pin
set out [open $::env(SLACK_REPORT).part w]
foreach pattern $::env(SLACK_PINS) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] != 1} {
        error "[llength $pins] pins match $pattern"
    }
    puts $out [format "%-40s %8.3f" [get_full_name $pins] [get_property $pins slack_max]]
}
close $out
file rename -force $::env(SLACK_REPORT).part $::env(SLACK_REPORT)
