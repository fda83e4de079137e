# Timing-driven placement buffers scan_en as one long chain of repeaters along its wire, up to 43
# deep. The chain is taken out after global placement and scan_en is given a tree of clusters
# instead, each buffer placed at the middle of its loads.
set block [ord::get_db_block]
set root [[$block findBTerm scan_en] getNet]
set port_loads [$root getITerms]
set leaf_fanout 40
set branch_fanout 12
set tree_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

proc is_repeater {inst} {
    return [regexp {__(buf|inv|clkbuf|clkinv|bufbuf|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc inverts {inst} {
    return [regexp {__(inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

# the port keeps its own buffer
if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[is_repeater $port_buffer] && ![inverts $port_buffer]} {
        set root [[$port_buffer findITerm X] getNet]
    }
}

# loads of the present tree, each with the number of inversions above it
set repeaters {}
set loads {}
set pending [list [list $root 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            if {$inversions % 2} {
                utl::error FLW 940 "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
            }
            lappend loads $iterm
            continue
        }
        lappend repeaters $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {$inversions + [inverts $inst]}]]
            }
        }
    }
}

foreach iterm $loads {
    $iterm disconnect
}
foreach inst $repeaters {
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set net [$output getNet]
            $output disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# groups of at most size pins, halved along their wider side
proc split_pins {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] [split_pins [lrange $sorted $half end] $size]]
}

# the tree, from the loads up, one buffer a group at the group's middle
set pins {}
foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm [expr {round($x)}] [expr {round($y)}]]
}
set level 0
set size $leaf_fanout
set buffers 0
while {[llength $pins] > $size} {
    set above {}
    set index 0
    foreach group [split_pins $pins $size] {
        set buffer [odb::dbInst_create $block $tree_master "scan_en_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
        set x 0
        set y 0
        foreach pin $group {
            [lindex $pin 0] connect $net
            incr x [lindex $pin 1]
            incr y [lindex $pin 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        lappend above [list [$buffer findITerm A] $x $y]
        incr index
        incr buffers
    }
    set pins $above
    set size $branch_fanout
    incr level
}
foreach pin $pins {
    [lindex $pin 0] connect $root
}
global_connect
puts "scan_en: [llength $repeaters] repeaters replaced by a tree of $buffers buffers in $level levels over [llength $loads] loads"
