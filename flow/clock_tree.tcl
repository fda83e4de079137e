# Before the clock trees: the clk_core root gate goes to the clock's entry and clk_pt gets its
# trunk. The tree builder balances the SRAM clock pins with the registers by itself.
source [file join [file dirname [info script]] tie_padding.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]

proc pin_center {name} {
    set port [[ord::get_db_block] findBTerm $name]
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_cell {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc new_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    place_cell $inst $x $y
    set_dont_touch [list $name]
    return $net
}

# root gate just inside the core below the clk_core pin
set gate [$block findInst core_clock_ctrl.root_gate.gate]
if {$gate eq "NULL"} {
    utl::error FLW 950 "no root gate core_clock_ctrl.root_gate.gate"
}
lassign [pin_center clk_core] x y
place_cell $gate $x [expr {[$core yMax] - [[$gate getMaster] getHeight]}]
set_dont_touch [list [$gate getName]]
puts "root gate at [format %.1f [expr {$x / 1000.0}]] um, under the clk_core pin"


# groups of at most size pins within reach of each other, halved along their wider side
proc split_pins {pins size reach} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] == 1 || ([llength $pins] <= $size && $dx + $dy <= $reach)} {
        return [list $pins]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
        [split_pins [lrange $sorted $half end] $size $reach]]
}

proc middle_of {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        incr x [lindex $pin 1]
        incr y [lindex $pin 2]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# The pass-through stages stand at the west and east pins, 2 mm apart. clk_pt gets a buffer at its
# pin and one trunk from there that splits midway between the stages into a tap for each, with
# leaf buffers of at most 8 registers within 60 um under each tap, so that both stages are
# clocked alike. The tree builder leaves every net of it as laid, or it would build trees anew
# below each buffer.
set port_net [[$block findBTerm clk_pt] getNet]
set stages {west {} east {}}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend stages [expr {$x < $middle ? "west" : "east"}] [list $iterm $x $y]
}
foreach side {west east} {
    if {![llength [dict get $stages $side]]} {
        utl::error FLW 951 "no clk_pt registers on the $side side"
    }
    foreach pin [dict get $stages $side] {
        [lindex $pin 0] disconnect
    }
}
lassign [pin_center clk_pt] x y
set entry [new_buffer clk_pt_entry sky130_fd_sc_hd__clkbuf_16 $port_net $x [expr {[$core yMax] - 2720}]]
lassign [middle_of [dict get $stages west]] west_x west_y
lassign [middle_of [dict get $stages east]] east_x east_y
set trunk [new_buffer clk_pt_trunk sky130_fd_sc_hd__clkbuf_16 $entry \
    [expr {($west_x + $east_x) / 2}] [expr {($west_y + $east_y) / 2}]]
set laid [list $port_net $entry $trunk]
foreach side {west east} {
    lassign [middle_of [dict get $stages $side]] x y
    set tap [new_buffer clk_pt_$side sky130_fd_sc_hd__clkbuf_16 $trunk $x $y]
    lappend laid $tap
    set index 0
    foreach group [split_pins [dict get $stages $side] 8 [expr {round(60.0 * [$block getDbUnitsPerMicron])}]] {
        lassign [middle_of $group] x y
        set leaf [new_buffer clk_pt_${side}_$index sky130_fd_sc_hd__clkbuf_8 $tap $x $y]
        foreach pin $group {
            [lindex $pin 0] connect $leaf
        }
        lappend laid $leaf
        incr index
    }
    puts "clk_pt $side tap: [llength [dict get $stages $side]] registers under $index leaf buffers"
}
set_cts_config -skip_nets [lmap net $laid {$net getName}]

# clk_core below the root gate gets the project's own tree (flow/core_tree.tcl) where CORE_TREE is
# "own", as the flow sets it, and is left to the tree builder otherwise
if {[info exists ::env(CORE_TREE)] && $::env(CORE_TREE) eq "own"} {
    source [file join [file dirname [info script]] core_tree.tcl]
}
