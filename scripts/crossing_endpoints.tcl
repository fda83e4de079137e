namespace eval crossing {
    variable lines {}
    variable failures {}
    variable bounds {}
    variable misses {}
    variable reading 0
    variable self [file normalize [info script]]
}

proc crossing::line {text} {
    variable lines
    lappend lines $text
}

proc crossing::setting {name} {
    if {[info exists ::env($name)]} {
        return [string trim $::env($name)]
    }
    return ""
}

proc crossing::fail {text} {
    variable failures
    lappend failures $text
}

proc crossing::finish {} {
    variable lines
    variable failures
    foreach text $failures {
        lappend lines "FAIL  $text"
    }
    if {[llength $failures]} {
        lappend lines "crossing endpoints: FAIL, [llength $failures] problems"
    } else {
        lappend lines "crossing endpoints: ok"
    }
    set report [setting CROSSING_REPORT]
    if {$report ne "" && [file isdirectory [file dirname $report]]} {
        set stream [open $report w]
        puts $stream [join $lines \n]
        close $stream
    }
    puts [join $lines \n]
    exit [expr {[llength $failures] ? 1 : 0}]
}

# inputs
foreach name {CROSSING_LEFS CROSSING_LIBS CROSSING_DEF CROSSING_SDC CROSSING_REPORT} {
    if {[crossing::setting $name] eq ""} {
        crossing::fail "$name is not given"
        continue
    }
    if {$name eq "CROSSING_REPORT"} {
        if {![file isdirectory [file dirname [crossing::setting $name]]]} {
            crossing::fail "CROSSING_REPORT: no directory [file dirname [crossing::setting $name]]"
        }
        continue
    }
    foreach file [crossing::setting $name] {
        if {![file readable $file]} {
            crossing::fail "$name: $file is missing or unreadable"
        }
    }
}
if {[llength $crossing::failures]} {
    crossing::finish
}
if {[crossing::setting CROSSING_REPORT] ne ""} {
    file delete -force [crossing::setting CROSSING_REPORT]
}

# design
set_thread_count [expr {[crossing::setting CROSSING_THREADS] eq "" ? 4 : [crossing::setting CROSSING_THREADS]}]
foreach lef [crossing::setting CROSSING_LEFS] {
    read_lef $lef
}
foreach lib [crossing::setting CROSSING_LIBS] {
    read_liberty $lib
}
if {[catch {read_def [crossing::setting CROSSING_DEF]} message]} {
    crossing::fail "DEF [crossing::setting CROSSING_DEF] not read: $message"
    crossing::finish
}
if {[llength [get_cells -quiet *]] == 0} {
    crossing::fail "DEF [crossing::setting CROSSING_DEF] holds no instances"
    crossing::finish
}

# Every object query of the SDC is checked pattern by pattern, because a query with several
# patterns only warns of one that matches nothing. Each set_max_delay is recorded with the SDC
# line that led to it, so the bounds drawn through the procs crossing and crossing_to keep
# their call site.
proc crossing::patterns {words} {
    set patterns {}
    set options {}
    set of_objects 0
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        if {$word in {-filter -hsc}} {
            lappend options $word [lindex $words [incr at]]
        } elseif {$word eq "-of_objects"} {
            set of_objects 1
            incr at
        } elseif {$word eq "-quiet"} {
            return {}
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {$of_objects} {
        return {}
    }
    return [list $options $patterns]
}

proc crossing::query {command real args} {
    variable reading
    variable misses
    # The timer reads each frame's command as a list, so none here may hold an expansion.
    set call [linsert $args 0 $real]
    set found [uplevel 1 $call]
    if {!$reading} {
        return $found
    }
    lassign [patterns $args] options patterns
    foreach pattern $patterns {
        if {[sta::is_object $pattern]} {
            continue
        }
        set call [concat [list $real -quiet] $options [list $pattern]]
        if {![llength [eval $call]]} {
            lappend misses "$command $pattern ([site])"
        }
    }
    return $found
}

proc crossing::site {} {
    variable self
    for {set level 1} {$level <= [info frame]} {incr level} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]
            && [file normalize [dict get $frame file]] ne $self} {
            set file [dict get $frame file]
            set line [dict get $frame line]
            return "[file tail $file]:$line: [statement $file $line]"
        }
    }
    return "[file tail [info script]]:$::sta::include_line: [statement [info script] $::sta::include_line]"
}

# The command that starts at a line of a file, read from the file itself, because the timer's
# frames give a garbled text for some commands.
proc crossing::statement {file line} {
    variable texts
    if {![info exists texts($file)]} {
        set stream [open $file]
        set texts($file) [split [read $stream] \n]
        close $stream
    }
    set text ""
    foreach part [lrange $texts($file) [expr {$line - 1}] end] {
        append text $part \n
        if {[info complete $text]} {
            break
        }
    }
    return [string trim $text]
}

proc crossing::bound {real args} {
    variable reading
    variable bounds
    if {$reading} {
        set from {}
        set to {}
        for {set at 0} {$at < [llength $args]} {incr at} {
            switch -- [lindex $args $at] {
                -from { set from [lindex $args [incr at]] }
                -to { set to [lindex $args [incr at]] }
                -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
                    fail "[site]: [lindex $args $at] is not handled by this check"
                    incr at
                }
            }
        }
        foreach {side objects} [list -from $from -to $to] {
            if {[lsearch -exact $args $side] >= 0 && ![llength $objects]} {
                fail "[site]: set_max_delay $side names no object"
            }
        }
        lappend bounds [list [site] $from $to]
    }
    set command [linsert $args 0 $real]
    uplevel 1 $command
}

foreach command {get_ports get_pins get_cells get_clocks get_nets get_lib_cells} {
    rename ::$command ::crossing::real_$command
    interp alias {} ::$command {} ::crossing::query $command ::crossing::real_$command
}
rename ::set_max_delay ::crossing::real_set_max_delay
interp alias {} ::set_max_delay {} ::crossing::bound ::crossing::real_set_max_delay

# constraints
set sta_continue_on_error 0
set crossing::reading 1
set read [catch {read_sdc [crossing::setting CROSSING_SDC]} message]
set crossing::reading 0
if {$read} {
    crossing::fail "SDC [crossing::setting CROSSING_SDC] not read: $message"
}
foreach miss $crossing::misses {
    crossing::fail "SDC pattern matches nothing: $miss"
}
if {![llength $crossing::bounds]} {
    crossing::fail "SDC [crossing::setting CROSSING_SDC] sets no set_max_delay"
}
if {[llength $crossing::failures]} {
    crossing::finish
}

# endpoint kinds and families
proc crossing::kind {pin} {
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set instance [$pin instance]
    set master [get_name [$instance liberty_cell]]
    set port [get_property $pin lib_pin_name]
    if {[get_property $instance is_macro]} {
        return "macro pin"
    }
    if {[string match *dlclkp* $master]} {
        if {[string match *_split* [get_full_name $instance]]} {
            return "gate copy $port"
        }
        return "gate $port"
    }
    if {$port in {RESET_B SET_B}} {
        return "reset pin"
    }
    if {[regexp {__s?e?(df|dl[xr])} $master]} {
        return "register $port"
    }
    # a pin where the paths stop without a check: a multiplexer input that case analysis cuts
    # off, an antenna diode, or the open output of an antenna load cell
    return "dead end $port"
}

proc crossing::family {pin} {
    if {[$pin is_top_level_port]} {
        return [regsub -all {\[\d+\]} [get_full_name $pin] {[*]}]
    }
    set name [get_full_name [$pin instance]]
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} $name {} name
    regsub {^clockgate\$_\d+} $name {clockgate$_N} name
    regsub {_split\d+$} $name {_splitK} name
    return $name
}

# what the crossing table of the specification names at the end of each bound: the SDC text
# that draws the bound, then the kinds and families it may reach (a family's brackets are
# literal, its asterisks wildcards)
set crossing::named {
    {set_max_delay*reset_inputs*}
        {* *}
    {crossing_to*stage*}
        {{register D} *.stage {register D} *.stage[*]}
    {crossing*clk_core*first_stages*}
        {{register D} *.stage {register D} *.stage[*]}
    {crossing*core_reset_synchronizer*}
        {{reset pin} core_clock_ctrl.restart_reset_synchronizer.*
         {reset pin} core_clock_ctrl.core_reset_synchronizer.*}
    {crossing*rx_fifo.storage*}
        {{register D} rx_fifo.rx_word[*]}
    {crossing*tx_fifo.fifo*storage*}
        {{register D} tx_fifo.fifo[*].head[*]}
    {crossing*coef_store.storage*table_store.shadow*}
        {{register D} coef_store.analysis_read_pair[*]
         {register D} coef_store.synthesis_read_pair[*]
         {register D} table_store.active[*]}
}

proc crossing::allowed {site kind family} {
    variable named
    regsub {^[^:]*:\d+: } $site {} command
    foreach {pattern pairs} $named {
        if {![string match $pattern $command]} {
            continue
        }
        foreach {kinds families} $pairs {
            if {[string match $kinds $kind] && [string match [string map {[ \\[ ] \\]} $families] $family]} {
                return 1
            }
        }
        return 0
    }
    return -1
}

# covered endpoints
set total 0
set beyond {}
set gates {}
set index 0
crossing::line "crossing endpoints of [file tail [crossing::setting CROSSING_DEF]] ([crossing::setting CROSSING_DEF]) under [crossing::setting CROSSING_SDC]"
crossing::line "covered endpoints are those of the max paths that match each bound's -from and -to"
foreach bound $crossing::bounds {
    lassign $bound site from to
    incr index
    set filter {}
    if {[llength $from]} { lappend filter -from $from }
    if {[llength $to]} { lappend filter -to $to }
    if {[crossing::allowed $site "" ""] < 0} {
        crossing::fail "bound $index ($site) is not in this check's crossing table"
    }
    set ends [find_timing_paths -path_delay max {*}$filter -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set pins {}
    foreach end $ends {
        dict set pins [get_full_name [$end pin]] [$end pin]
    }
    set counts {}
    dict for {name pin} $pins {
        set kind [crossing::kind $pin]
        set family [crossing::family $pin]
        dict incr counts [list $kind $family]
        if {$kind in {"gate GATE" "gate copy GATE"}} {
            dict incr gates $kind
        }
        if {[crossing::allowed $site $kind $family] == 0} {
            lappend beyond [list $index $kind $family $name]
        }
    }
    incr total [dict size $pins]
    crossing::line ""
    crossing::line "bound $index: $site"
    crossing::line "  [dict size $pins] endpoints"
    crossing::line [format "  %7s  %-18s  %s" count kind family]
    foreach key [lsort -index 1 [lsort -index 0 [dict keys $counts]]] {
        lassign $key kind family
        set mark [expr {[crossing::allowed $site $kind $family] == 1 ? "" : "  beyond the table"}]
        crossing::line [format "  %7d  %-18s  %s%s" [dict get $counts $key] $kind $family $mark]
    }
    if {![dict size $pins]} {
        crossing::line "  note: this bound covers no endpoint in this mode"
    }
}

crossing::line ""
crossing::line "covered endpoints, all bounds: $total (each pin counted once per bound)"
set classes {}
foreach item $beyond {
    lassign $item index kind family name
    if {[string match "gate copy GATE" $kind]} {
        dict incr classes "clock-gate copy GATE"
    } elseif {[string match "gate GATE" $kind]} {
        dict incr classes "original clock-gate GATE"
    } else {
        dict incr classes "other"
    }
}
foreach kind {"gate copy GATE" "gate GATE"} {
    if {![dict exists $gates $kind]} {
        dict set gates $kind 0
    }
}
crossing::line "clock-gate enable pins covered, named by the table or not: [dict get $gates "gate copy GATE"] of copies (*_split*), [dict get $gates "gate GATE"] of original gates"
crossing::line "endpoints beyond the crossing table: [llength $beyond]"
foreach class {"clock-gate copy GATE" "original clock-gate GATE" other} {
    crossing::line [format "  %7d  %s" [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}] $class]
}
foreach item [lsort -index 3 [lsort -integer -index 0 $beyond]] {
    lassign $item index kind family name
    crossing::line "  beyond  bound $index  $kind  $name"
}
if {$total == 0} {
    crossing::fail "the bounds cover no endpoint at all"
}
crossing::finish
