set failures {}

proc fail {text} {
    global failures
    lappend failures "FAIL  $text"
}

proc finish {lines} {
    global failures
    set report [open $::env(CLASSES_REPORT) w]
    puts $report [join [concat $lines $failures] \n]
    close $report
    puts [join [concat $lines $failures] \n]
    exit [expr {[llength $failures] > 0}]
}

file delete -force $::env(CLASSES_REPORT) $::env(CLASSES_PATHS)
set_thread_count $::env(CLASSES_THREADS)
source [file join [file dirname [info script]] .. flow stage_session.tcl]

# what the classes are made of
set macros {}
set macro_area 0.0
set cells 0
set units [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [$inst getName] 1
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        incr cells
    }
}
if {![dict size $macros]} {
    fail "query SRAM macros (blocks of the database) matches nothing"
}

set registers {}
foreach cell [all_registers -edge_triggered] {
    set name [get_full_name $cell]
    if {![dict exists $macros $name]} {
        dict set registers $name 1
    }
}
if {![dict size $registers]} {
    fail "query registers (all_registers -edge_triggered, macros apart) matches nothing"
}

set gates {}
foreach cell [get_cells -quiet -filter "ref_name =~ $::env(CLASSES_GATE_CELLS)" *] {
    dict set gates [get_full_name $cell] 1
}
if {![dict size $gates]} {
    fail "query clock gates ($::env(CLASSES_GATE_CELLS)) matches nothing"
}

set resets {}
foreach name $::env(CLASSES_RESETS) {
    set ports [get_ports -quiet $name]
    if {![llength $ports]} {
        fail "query reset pin $name matches nothing"
    }
    foreach port $ports {
        dict set resets [get_full_name $port] 1
    }
}

set core clk_core
set others [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$core ni $others} {
    fail "query clock $core matches nothing"
}
set others [lsearch -all -inline -not -exact $others $core]

set classes {
    core   "core logic stages"
    read   "SRAM read data to capture flops"
    inputs "SRAM address and data inputs"
    cross  "crossings into clk_core"
    gate   "clock-gate enables"
    reset  "reset recovery and removal"
    ports  "clk_core ports"
}
foreach clock $others {
    lappend classes $clock "$clock, every path"
}

if {[llength $failures]} {
    finish [list "path classes of $::env(TIMING_STAGE): not run, a query failed"]
}

proc instance_of {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        return ""
    }
    return [string range $name 0 [expr {$slash - 1}]]
}

proc clock_name {clock} {
    expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}
}

# A bound's path that ends at a clear pin carries no capture clock, and the reset pins' bounds also
# end at the inputs of the test-mode multiplexers. Such a path takes the clock of the register that
# it ends at, or else the clock of the reset pin that it starts from.
proc capture_clock {path end_cell} {
    global registers
    set clock [clock_name [get_property $path endpoint_clock]]
    if {$clock eq "" && [dict exists $registers $end_cell]} {
        set cell [[get_property $path endpoint] instance]
        set pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        set clocks [lsort -unique [concat {*}[lmap pin $pins {lmap on [get_property $pin clocks] {get_name $on}}]]]
        if {[llength $clocks] == 1} {
            set clock [lindex $clocks 0]
        }
    }
    if {$clock eq "" && ![dict exists $registers $end_cell]} {
        set clock [clock_name [get_property $path startpoint_clock]]
    }
    return $clock
}

proc classes_of {path} {
    global core others macros registers gates resets
    set group [$path path_group_name]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_cell [instance_of $start]
    set end_cell [instance_of $end]
    set clock [capture_clock $path $end_cell]
    set from_register [dict exists $registers $start_cell]
    set found {}
    if {$clock in $others} {
        lappend found $clock
    }
    if {$clock ne $core} {
        return $found
    }
    set stage [expr {$group eq $core}]
    if {$stage && $from_register && [dict exists $registers $end_cell]} {
        lappend found core
    }
    if {$stage && [dict exists $macros $start_cell]} {
        lappend found read
    }
    if {$stage && [dict exists $macros $end_cell]} {
        lappend found inputs
    }
    if {$group eq "path delay" && $from_register} {
        lappend found cross
    }
    if {$group eq "gated clock" || ($stage && [dict exists $gates $end_cell])} {
        lappend found gate
    }
    if {$group eq "asynchronous" || ($group eq "path delay" && [dict exists $resets $start])} {
        lappend found reset
    }
    if {$stage && ($start_cell eq "" || $end_cell eq "")} {
        lappend found ports
    }
    return $found
}

# One path per endpoint and path group, its worst, as the stage timing report counts them. Each
# must match exactly one class. The classes are tested apart rather than in order, so that two
# that overlap show up instead of the first one taking the path.
set checks {max slow setup min fast hold}
set worst_path {}
foreach {delay corner check} $checks {
    dict for {class label} $classes {
        dict set worst $check $class ""
        dict set failing $check $class 0
        dict set count $check $class 0
    }
    set unclassed {}
    set overlapping {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set found [classes_of $path]
        set end [get_full_name [get_property $path endpoint]]
        if {[llength $found] == 0} {
            lappend unclassed "$end ([$path path_group_name] from [get_full_name [get_property $path startpoint]])"
            continue
        }
        if {[llength $found] > 1} {
            lappend overlapping "$end ([join $found { and }])"
            continue
        }
        set class [lindex $found 0]
        set slack [get_property $path slack]
        dict set count $check $class [expr {[dict get $count $check $class] + 1}]
        if {$slack < 0} {
            dict set failing $check $class [expr {[dict get $failing $check $class] + 1}]
        }
        set before [dict get $worst $check $class]
        if {$before eq "" || $slack < $before} {
            dict set worst $check $class $slack
            dict set worst_path $check $class [list [get_full_name [get_property $path startpoint]] $end]
        }
    }
    if {[llength $unclassed]} {
        fail "$check at $corner: [llength $unclassed] endpoints in no class, first [lrange $unclassed 0 4]"
    }
    if {[llength $overlapping]} {
        fail "$check at $corner: [llength $overlapping] endpoints in more than one class, first [lrange $overlapping 0 4]"
    }
}

# Every class must have setup endpoints. Crossings and reset pins have no hold check, since the
# constraints take it off them.
dict for {class label} $classes {
    if {[dict get $count setup $class] == 0} {
        fail "class $label has no setup endpoint"
    }
}

set period [get_property [get_clocks $core] period]
set lines [list "path classes of $::env(TIMING_STAGE), func mode, $core [format %.3f $period] ns, parasitics from $source"]
lappend lines [format "%-34s %10s %8s %9s %10s %8s %9s" class setup_ss failing endpoints hold_ff failing endpoints]
proc figure {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.3f $value]
}
dict for {class label} $classes {
    lappend lines [format "%-34s %10s %8d %9d %10s %8d %9d" $label \
        [figure [dict get $worst setup $class]] [dict get $failing setup $class] [dict get $count setup $class] \
        [figure [dict get $worst hold $class]] [dict get $failing hold $class] [dict get $count hold $class]]
}
with_output_to_variable area {report_design_area}
if {![regexp {Design area ([0-9.]+) u} $area -> total]} {
    fail "design area not read: [string trim $area]"
    set total $macro_area
}
lappend lines [format "cells %d, standard cell area %.0f um2 (%d macros apart, %.0f um2)" \
    $cells [expr {$total - $macro_area}] [dict size $macros] $macro_area]

# the worst path of each class, as the timer reports it
set paths [open $::env(CLASSES_PATHS) w]
foreach {delay corner check} $checks {
    dict for {class label} $classes {
        if {![dict exists $worst_path $check $class]} {
            continue
        }
        lassign [dict get $worst_path $check $class] start end
        if {[instance_of $start] eq ""} {
            set from [list -from [get_ports $start]]
        } else {
            set from [list -through [get_pins $start]]
        }
        set to [expr {[instance_of $end] eq "" ? [get_ports $end] : [get_pins $end]}]
        puts $paths "==== $label, $check at $corner"
        with_output_to_variable text {
            report_checks -path_delay $delay -corner $corner {*}$from -to $to -fields {fanout cap slew} -digits 3
        }
        puts $paths $text
    }
}
close $paths

finish $lines
