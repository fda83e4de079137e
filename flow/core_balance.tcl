# Balancing of the project's own clk_core tree (CORE_TREE=own), sourced by clock_repair.tcl once
# the trees stand and before timing repair. Record: runs/clock-trees.rst, sections "Own trees for
# clk_core" and "A tree balanced by its structure".
#
# The tree step builds by count and wire, so its leaves arrive apart. This step delays the early
# ones, in rounds, timed at the slow corner with placement parasitics in the form that the
# clock-tree check reads (CORE_BALANCE_ESTIMATE, set in the make include):
# - the sinks are the register and macro clock pins on clk_core, clock gates aside;
# - every clock cell on a sink's way from the clock pin (buffer, inverter, delay cell or clock
#   gate) is a node, and a node spans the earliest and latest of the sinks below it;
# - in each round, from the top of the tree down, the first node on each way whose earliest sink
#   lies more than CORE_BALANCE_WINDOW (ns) before the latest sink of the clock gets one delay cell
#   in front of it, the longest that moves neither its earliest sink past that window nor its
#   latest sink past the latest of the clock; so one cell serves a whole early branch;
# - the cells are inserted by the timer's own buffer insertion, so that the next round reads their
#   delay, and kept from repair like the rest of the tree.
# The latest sink is never moved, so the step narrows the skew and leaves the insertion as it was.
# The ECO stage runs it once more on sign-off's parasitics of the routed design
# (CORE_BALANCE_PARASITICS=loaded): one timing, and a chain of cells for each early gate or leaf
# buffer.
# Settings (environment): CORE_BALANCE_WINDOW (ns), CORE_BALANCE_ROUNDS, CORE_BALANCE (0 skips it),
# CORE_BALANCE_UPPER_SHARE, CORE_BALANCE_UPPER_GUARD (ns), CORE_LEAF_SLEW (ns), CORE_GATE_BUFFER,
# CORE_BALANCE_ESTIMATE and CORE_BALANCE_RESTORE (commands that set the estimate and restore it).

proc balance_setting {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

# delay cells with their delay at the slow corner when they drive one clock pin nearby, in ns,
# longest first (measured in front of clock gates of run tr5's tree, with placement parasitics).
# Every cell switches at the full clock rate, so the list keeps only cells that spend little energy
# for their delay: a chain of clkbuf_1 takes a third of the power of dlymetal6s2s_1 for the same
# delay (run record "Clock trees", section "A tree balanced by its structure").
set ::balance_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.88
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.52
    sky130_fd_sc_hd__clkbuf_1 0.18
}

# In front of a cell that drives further clock cells, a delay cell's slow edge would slow the whole
# branch below by more than its own delay, so those nodes take cells with a stronger output, and
# at most CORE_BALANCE_UPPER_SHARE of their room in one round, keeping CORE_BALANCE_UPPER_GUARD (ns)
# clear of the latest sink (delays at the slow corner in front of a clkinv_16, estimated).
set ::balance_upper_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.80
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.45
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.35
    sky130_fd_sc_hd__clkbuf_4 0.18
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

# the input pins of the clock cells above a sink, from the top down, up to the clock pin or to a
# cell that is not a buffer, inverter or clock gate
proc balance_way {iterm} {
    set way {}
    set pin $iterm
    while {1} {
        set driver [balance_driver [$pin getNet]]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[balance_is_gate $inst]} {
            set input [$inst findITerm CLK]
        } else {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set input [lindex $inputs 0]
        }
        set way [linsert $way 0 $input]
        set pin $input
    }
    return $way
}

# a node drives sinks (a leaf buffer or a gate) or further clock cells
proc balance_is_upper {iterm} {
    set inst [$iterm getInst]
    if {[balance_is_gate $inst]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [dict exists $::balance_sink_pins [$load getId]]} {
                return 0
            }
        }
    }
    return 1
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
    set window [balance_setting CORE_BALANCE_WINDOW 0.4]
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
    set ::balance_sink_pins {}
    foreach sink $sinks {
        dict set ::balance_sink_pins [[lindex $sink 1] getId] 1
    }
    set share [balance_setting CORE_BALANCE_UPPER_SHARE 0.7]
    set guard [balance_setting CORE_BALANCE_UPPER_GUARD 0.15]
    set reference ""
    # Leaf buffers whose registers see a slew over CORE_LEAF_SLEW (ns, at the slow corner) take
    # the next size up before the balancing, which then times them at that size. The leaves start
    # small, since most drive a few registers nearby.
    set slew_limit [balance_setting CORE_LEAF_SLEW 0.22]
    if {$slew_limit ne "" && !$loaded} {
        estimate_parasitics -placement
        set slow {}
        foreach sink $sinks {
            lassign $sink pin iterm
            if {[get_property $pin slew_max] <= $slew_limit} {
                continue
            }
            set driver [balance_driver [$iterm getNet]]
            if {$driver ne ""} {
                dict set slow [[$driver getInst] getName] [$driver getInst]
            }
        }
        # A gate at its largest size drives its registers through a buffer instead. The buffer
        # switches only while the gate is open, so it costs less than a copy of the gate.
        set sized 0
        set buffered 0
        dict for {name inst} $slow {
            set master [[$inst getMaster] getName]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {[regexp {^(sky130_fd_sc_hd__clkbuf)_([0-9]+)$} $master -> family size] && $size < 16} {
                $inst swapMaster [[ord::get_db] findMaster ${family}_[expr {$size < 4 ? 4 : 2 * $size}]]
                incr sized
            } elseif {[string match *dlclkp_4 $master] && [balance_setting CORE_GATE_BUFFER ""] ne ""} {
                set net [[$inst findITerm GCLK] getNet]
                set name core_gatebuf_${buffered}_
                insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(CORE_GATE_BUFFER) \
                    -buffer_name $name -net_name ${name}clock
                set buffer [[ord::get_db_block] findInst [get_full_name [get_cells ${name}*]]]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        [$iterm getNet] setSigType CLOCK
                    }
                }
                $buffer setDoNotTouch 1
                if {[$inst getGroup] ne "NULL"} {
                    [$inst getGroup] addInst $buffer
                }
                incr buffered
            }
            $inst setDoNotTouch $kept
        }
        puts "clk_core leaves: $sized of [dict size $slow] drivers of registers over $slew_limit ns of slew sized up, $buffered gates buffered"
    }

    set inserted 0
    for {set round 1} {$round <= $rounds} {incr round} {
        if {!$loaded} {
            estimate_parasitics -placement
        }
        set spans {}
        set ways {}
        set latest ""
        set earliest ""
        foreach sink $sinks {
            lassign $sink pin iterm
            set time [balance_arrival $pin]
            set way [balance_way $iterm]
            lappend ways $way
            foreach node $way {
                if {![dict exists $spans $node]} {
                    dict set spans $node [list $time $time]
                } else {
                    lassign [dict get $spans $node] low high
                    dict set spans $node [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
                }
            }
            set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
            set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
        }
        # the latest sink of the first round stays the bound, so that a cell that delays more than
        # its estimate is not followed by the others
        if {$reference eq ""} {
            set reference $latest
        }
        # the first node from the top on each way that can take a delay
        set chosen {}
        foreach way $ways {
            foreach node $way {
                if {[dict exists $chosen $node]} {
                    break
                }
                lassign [dict get $spans $node] low high
                set delay [expr {min($reference - $window - $low, $reference - $high)}]
                if {[balance_is_upper $node]} {
                    # one timing of loaded parasitics gives no second round to finish a branch
                    # that an upper node delayed in part, so the points below take it all
                    if {$loaded} {
                        continue
                    }
                    set delay [expr {$share * min($delay, $reference - $high - $guard)}]
                    set least [lindex $::balance_upper_cells end]
                } else {
                    set least $shortest
                }
                if {$delay >= $least} {
                    dict set chosen $node $delay
                    break
                }
            }
        }
        puts [format "clk_core balance round %d: %d sinks under %d nodes, earliest %.3f ns, latest %.3f ns, %d nodes to delay" \
            $round [llength $sinks] [dict size $spans] $earliest $latest [dict size $chosen]]
        set moved 0
        dict for {point delay} $chosen {
            set table [expr {[balance_is_upper $point] ? $::balance_upper_cells : $::balance_cells}]
            set cells {}
            while {$delay >= [lindex $table end]} {
                foreach {master value} $table {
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
