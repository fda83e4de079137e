# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    global clock_roots
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getName]
    if {[info exists clock_roots($key)]} {
        return $clock_roots($key)
    }
    set root ""
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver ""
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                set root [$port getName]
            }
        }
        if {$root ne ""} {
            break
        }
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    set clock_roots($key) $root
    return $root
}

# a synchronizer's first stage must not end a chain, or scan_out would read it
proc is_first_stage {inst} {
    set name [string map {\\ {}} [$inst getName]]
    return [regexp {(^|\.)stage(\[[0-9]+\])?(\$|$)} $name]
}

# the flops whose asynchronous reset or set a pin reaches through logic
proc reset_sources {iterm} {
    set sources {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return $sources
    }
    set seen {}
    set pending [list $net]
    while {[llength $pending] && [dict size $seen] < 64} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                lappend sources $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $sources
}
