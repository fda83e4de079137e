# Balancing of the project's own clk_core tree (CORE_TREE=own), sourced by clock_repair.tcl once
# the trees stand and before timing repair. Record: runs/clock-trees.rst, section "Own trees for
# clk_core".
#
# The tree step builds by count and wire, so its leaves arrive up to a nanosecond apart. This step
# delays the early ones, in rounds, timed at the slow corner with placement parasitics in the form
# that the clock-tree check reads (CORE_BALANCE_ESTIMATE, set in the make include):
# - the sinks are the register and macro clock pins on clk_core, clock gates aside;
# - each sink has a balance point: the clock pin of the gate that drives it (also through the one
#   buffer under a far gate), else the input of the buffer or inverter that drives it, else the
#   sink itself;
# - in each round, every balance point whose earliest sink lies more than CORE_BALANCE_WINDOW (ns)
#   before the latest sink of the clock gets one delay cell in front of it, the longest that moves
#   neither its earliest sink past that window nor its latest sink past the latest of the clock;
# - the cells are inserted by the timer's own buffer insertion, so that the next round reads their
#   delay, and kept from repair like the rest of the tree.
# The latest sink is never moved, so the step narrows the skew and leaves the insertion as it was.
# The ECO stage runs it once more on sign-off's parasitics of the routed design
# (CORE_BALANCE_PARASITICS=loaded): one timing, and a chain of cells for each early point.
# Settings (environment): CORE_BALANCE_WINDOW (ns), CORE_BALANCE_ROUNDS, CORE_BALANCE (0 skips it),
# CORE_BALANCE_ESTIMATE and CORE_BALANCE_RESTORE (commands that set the estimate and restore it).

proc balance_setting {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

# delay cells with their delay at the slow corner when they drive one clock pin nearby, in ns,
# longest first (measured in front of clock gates of run tr5's tree, with placement parasitics)
set ::balance_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.88
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.52
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.40
    sky130_fd_sc_hd__dlymetal6s2s_1 0.22
    sky130_fd_sc_hd__clkbuf_1 0.18
}

proc balance_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc balance_is_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc balance_point {iterm} {
    set driver [balance_driver [$iterm getNet]]
    if {$driver eq ""} {
        return $iterm
    }
    set inst [$driver getInst]
    if {[balance_is_gate $inst]} {
        return [$inst findITerm CLK]
    }
    set inputs {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend inputs $input
        }
    }
    if {[llength $inputs] != 1} {
        return $iterm
    }
    set input [lindex $inputs 0]
    set above [balance_driver [$input getNet]]
    if {$above ne "" && [balance_is_gate [$above getInst]]} {
        return [[$above getInst] findITerm CLK]
    }
    return $input
}

proc balance_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        utl::error FLW 960 "no rising arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

if {[balance_setting CORE_BALANCE 1]} {
    # With CORE_BALANCE_PARASITICS=loaded (the ECO stage), the step reads the parasitics that are
    # loaded, times once, and gives each early point a chain of cells for its whole delay; with
    # placement parasitics it estimates them anew in each round, in the form that the make include
    # names, and adds one cell a round.
    set loaded [expr {[balance_setting CORE_BALANCE_PARASITICS placement] eq "loaded"}]
    set prefix [balance_setting CORE_BALANCE_PREFIX core_bal]
    if {!$loaded && [balance_setting CORE_BALANCE_ESTIMATE ""] ne ""} {
        eval $::env(CORE_BALANCE_ESTIMATE)
    }
    set window [balance_setting CORE_BALANCE_WINDOW 0.3]
    set rounds [balance_setting CORE_BALANCE_ROUNDS 8]
    set shortest [lindex $::balance_cells end]
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[balance_is_gate [$iterm getInst]]} {
            continue
        }
        if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            lappend sinks [list $pin $iterm]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk0 clk1}} {
                set pin [sta::db_to_sta_pin $iterm]
                if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
                    lappend sinks [list $pin $iterm]
                }
            }
        }
    }
    if {![llength $sinks]} {
        utl::error FLW 961 "no clk_core sinks to balance"
    }
    set inserted 0
    for {set round 1} {$round <= $rounds} {incr round} {
        if {!$loaded} {
            estimate_parasitics -placement
        }
        set points {}
        set latest ""
        set earliest ""
        foreach sink $sinks {
            lassign $sink pin iterm
            set time [balance_arrival $pin]
            set point [balance_point $iterm]
            if {![dict exists $points $point]} {
                dict set points $point [list $time $time]
            } else {
                lassign [dict get $points $point] low high
                dict set points $point [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
            }
            set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
            set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
        }
        puts [format "clk_core balance round %d: %d sinks under %d points, earliest %.3f ns, latest %.3f ns" \
            $round [llength $sinks] [dict size $points] $earliest $latest]
        set moved 0
        dict for {point span} $points {
            lassign $span low high
            set delay [expr {min($latest - $window - $low, $latest - $high)}]
            if {$delay < $shortest} {
                continue
            }
            set cells {}
            while {$delay >= $shortest} {
                foreach {master value} $::balance_cells {
                    if {$value <= $delay} {
                        lappend cells $master
                        set delay [expr {$loaded ? $delay - $value : 0}]
                        break
                    }
                }
            }
            set inst [$point getInst]
            set kept [$inst isDoNotTouch]
            if {$kept} {
                $inst setDoNotTouch 0
            }
            foreach cell $cells {
                set name ${prefix}_${round}_${moved}_
                insert_buffer -load_pins [list [sta::db_to_sta_pin $point]] -buffer_cell $cell \
                    -buffer_name $name -net_name ${name}clock
                set buffer [get_cells ${name}*]
                if {[llength $buffer] != 1} {
                    utl::error FLW 962 "the balancing cell $name was not found once"
                }
                set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
                foreach iterm [$buffer getITerms] {
                    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
                        [$iterm getNet] setSigType CLOCK
                    }
                }
                $buffer setDoNotTouch 1
                # beside its load, in the load's placement group, which the detailed placer keeps
                if {[$inst getGroup] ne "NULL"} {
                    [$inst getGroup] addInst $buffer
                }
                incr moved
            }
            if {$kept} {
                $inst setDoNotTouch 1
            }
        }
        incr inserted $moved
        if {!$moved} {
            break
        }
    }
    if {$loaded} {
        puts "clk_core balance: $inserted delay cells from one timing of the loaded parasitics, not timed again here"
    } elseif {$moved} {
        estimate_parasitics -placement
        set times [lmap sink $sinks {balance_arrival [lindex $sink 0]}]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
    }
    if {!$loaded && [balance_setting CORE_BALANCE_RESTORE ""] ne ""} {
        eval $::env(CORE_BALANCE_RESTORE)
    }
    if {!$loaded} {
        puts [format "clk_core balance: %d delay cells in %d rounds, earliest %.3f ns, latest %.3f ns" \
            $inserted [expr {min($round, $rounds)}] $earliest $latest]
    }
}
