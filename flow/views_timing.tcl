set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# one corner in the session
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

read_spef $::env(VIEWS_SPEF)

# constraints of the mode, without the port drivers
set ::clock_tree_built 1
set sdc_mode $mode
set sdc_port_drivers 0
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# figures for the report beside the view
set out [open $::env(VIEWS_FIGURES).part w]
puts $out "corner $corner"
puts $out "mode $mode"
puts $out [format "setup_wns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "hold_wns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Worst slack of the clocked port paths, which the timing view must give again, and of the reset
# pins, whose bound ignores the clock latency that the view holds. The timer frees the paths it
# found at its next search, so each search is read before the next one.
set resets [get_ports $::env(VIEWS_RESETS)]
set clocked {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $resets} {
        lappend clocked $port
    }
}
foreach {name delay from} [list port_setup max $clocked port_hold min $clocked reset_setup max $resets] {
    set worst ""
    foreach ends {from to} {
        if {$ends eq "from"} {
            set found [find_timing_paths -path_delay $delay -from $from -group_path_count 1]
        } elseif {[string match port_* $name]} {
            set found [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1]
        } else {
            set found {}
        }
        foreach path $found {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    puts $out [format "${name}_wns %.3f" $worst]
}

# The port budgets count from the register nearest the mean arrival. Its early arrival times the
# hold side and its late one the setup side, so both are written for the standalone SDC.
foreach clock {clk_core clk_rx clk_tx hclk clk_pt} {
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text {report_arrival -digits 6 $reference}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $reference]"
    }
    puts $out [format "latency %s %.3f %.3f %.3f %s" $clock [mean_clock_arrival $clock] $early $late \
        [get_full_name $reference]]
}
close $out

write_timing_model -library_name murnau_csw_${mode}_$corner -cell_name murnau_csw $::env(VIEWS_LIB).part
file rename -force $::env(VIEWS_LIB).part $::env(VIEWS_LIB)
file rename -force $::env(VIEWS_FIGURES).part $::env(VIEWS_FIGURES)
