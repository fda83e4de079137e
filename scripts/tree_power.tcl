# Power of the clock trees at typical, for the tree trials (make tree-trial): the buffers,
# inverters and delay cells of every clock tree, and the clock gates' own internal power, with
# clock activity on the clock nets and the parasitics of POWER_SPEF or of the placement. The
# registers' clock pins and the nets behind the gates, whose activity follows their enables, are
# left out, so the figure compares trees and is no sign-off figure.
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "tree_power: $name is not given"
        exit 1
    }
    return [string trim $::env($name)]
}
foreach lef [setting POWER_LEFS] { read_lef $lef }
foreach lib [setting POWER_LIBS] { read_liberty $lib }
read_def [setting POWER_DEF]
read_sdc [setting POWER_SDC]
source [setting POWER_RC]
set_propagated_clock [all_clocks]
if {[info exists ::env(POWER_SPEF)] && [string trim $::env(POWER_SPEF)] ne ""} {
    read_spef [setting POWER_SPEF]
    set parasitics "parasitics of [file tail [setting POWER_SPEF]]"
} else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}

# the clock cells by kind, from the clock nets that they drive
proc kind_of {name master} {
    if {[string match *dlclkp* $master]} {
        return [expr {[string match *_split* $name] ? "gate copies" : "clock gates"}]
    }
    if {[regexp {^core_l([0-9]+)} $name -> level]} {
        return "clk_core level $level"
    }
    foreach {pattern kind} {core_bal* "delay cells" eco_bal* "delay cells" core_leaf* "clk_core leaves"
            core_* "clk_core upper tree" eco_* "ECO clock cells"} {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return "other trees"
}
set totals {}
set counts {}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    if {[$db_inst isBlock] || [regexp {__s?df[a-z]+_[0-9]+$} $master]} {
        continue
    }
    set clocked 0
    foreach iterm [$db_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {!$clocked} {
        continue
    }
    set name [$db_inst getName]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set kind [kind_of $name $master]
    # the gates' switching is their gated net's, which follows the enable
    if {[string match *dlclkp* $master]} {
        set total [expr {$internal + $leakage}]
    }
    dict incr counts $kind
    dict set totals $kind [expr {[dict exists $totals $kind] ? [dict get $totals $kind] + $total : $total}]
}
if {![dict size $totals]} {
    puts "tree_power: no clock cells found"
    exit 1
}
set report [open [setting POWER_REPORT] w]
puts $report "clock tree power at [file rootname [file tail [lindex [setting POWER_LIBS] 0]]], $parasitics, mW"
set sum 0.0
foreach kind [lsort [dict keys $totals]] {
    set value [expr {1e3 * [dict get $totals $kind]}]
    set sum [expr {$sum + $value}]
    puts $report [format "%-22s %6d cells  %8.3f" $kind [dict get $counts $kind] $value]
}
puts $report [format "%-22s %6s        %8.3f" total "" $sum]
close $report
