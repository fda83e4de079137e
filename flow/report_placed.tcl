foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_def $::env(REPORT_DEF)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]

set out [open $::env(REPORT_FILE) w]
puts $out "placed timing, func mode, ss_100C_1v60, ideal clocks, placement parasitics"
puts $out [format "%-10s %10s %12s %10s %10s" clock wns_ns tns_ns failing endpoints]
foreach clock $clocks {
    set ends [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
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
        set worst nan
    }
    puts $out [format "%-10s %10.3f %12.3f %10d %10d" $clock $worst $total $failing [llength $ends]]
}
close $out

foreach clock $clocks {
    report_checks -path_group $clock -group_path_count 10 -endpoint_path_count 1 -format summary >> $::env(REPORT_FILE)
    report_checks -path_group $clock -group_path_count 1 -fields {fanout cap slew} -digits 3 >> $::env(REPORT_PATHS)
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_ELECTRICAL)
check_setup -verbose > $::env(REPORT_SETUP)

# legality of macros and supplies, where a line that starts with FAIL stops the CI flow
set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
    }
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend faults "FAIL macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "FAIL macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend faults "FAIL macro [$inst getName] is off the 5 nm grid"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "FAIL macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "FAIL supply net $net: $message"
    }
}
set handle [open $::env(REPORT_LEGALITY) w]
puts $handle "macros checked: [llength $macros]"
foreach fault $faults {
    puts $handle $fault
}
close $handle

source $::env(REPORT_ROUTE_LAYERS)
global_route -allow_congestion -congestion_report_file $::env(REPORT_CONGESTION)
