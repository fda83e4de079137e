read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(CHECK_WRAPPER_TOP)

set views_corner $::env(CHECK_CORNER)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(CHECK_RESULT) w]
set cell [get_lib_cells */$::env(CHECK_TOP)]
foreach pin [get_lib_pins -of_objects $cell] {
    puts $out "pin [get_name $pin]"
}
set resets [get_ports $::env(CHECK_RESETS)]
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
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
puts $out "unconstrained [regexp -all -line {^\s+\S} $unconstrained]"

# latest arrival at each output; every clock has its first rising edge at 0
foreach port [get_ports -filter "direction == output" *] {
    foreach end [find_timing_paths -path_delay max -to $port -group_path_count 1 -endpoint_path_count 1] {
        puts $out [format "output %s %.4f" [get_full_name $port] [sta::time_sta_ui [$end data_arrival_time]]]
    }
}
close $out
