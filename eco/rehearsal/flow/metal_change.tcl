set_thread_count $::env(NUM_CORES)
read_db $::env(METAL_ODB)
source [file join [file dirname [info script]] route_setup.tcl]

# A metal-only change: cells, places and fill stay as they are, and only wires move. Nothing is
# placed, sized, removed or buffered, and no diode is added.
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# loads of a net, cell inputs and output ports
proc net_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# revision bits: each bit's loads go to the output of its tie cell that gives the wanted value
set revision [expr {$::env(METAL_REVISION)}]
set touched {}
set bits 0
foreach inst [$block getInsts] {
    if {![regexp {^ahb_regs\.revision\.bits\\?\[([0-7])\\?\]\.tie$} [$inst getName] -> bit]} {
        continue
    }
    incr bits
    set high [[$inst findITerm HI] getNet]
    set low [[$inst findITerm LO] getNet]
    if {$high eq "NULL" || $low eq "NULL"} {
        utl::error FLW 970 "[$inst getName] lacks a net on HI or LO"
    }
    if {($revision >> $bit) & 1} {
        set from $low
        set to $high
    } else {
        set from $high
        set to $low
    }
    set moved [net_loads $from]
    if {[llength $moved] == 0} {
        continue
    }
    if {[llength [net_loads $to]] > 0} {
        utl::error FLW 971 "[$inst getName] drives loads from both outputs"
    }

    # the tie nets are kept from repair, and only for the move itself
    $from setDoNotTouch 0
    $to setDoNotTouch 0
    foreach load $moved {
        set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
        $load disconnect
        $load connect $to
        puts "metal: revision bit $bit, $pin from [$from getName] to [$to getName]"
    }
    $from setDoNotTouch 1
    $to setDoNotTouch 1
    lappend touched $from $to
}
if {$bits != 8} {
    utl::error FLW 972 "$bits revision tie cells found, not 8"
}

# A change's own edits (METAL_EDITS) join spare cells to the logic with these procedures. Tie nets
# and spare cells are kept from repair, and only for the edit itself.
# a change's new nets are named metal_*, and any other name must be a net of the design
proc metal_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match metal_* $name]} {
            utl::error FLW 976 "no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc metal_connect {inst_name pin net_name} {
    global touched
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 974 "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 975 "$inst_name has no pin $pin"
    }
    set net [metal_net $net_name]
    set kept_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set kept_net [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept_net
        lappend touched $old
    }
    set kept_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept_net
    $inst setDoNotTouch $kept_inst
    lappend touched $net
    puts "metal: $inst_name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# chains that a change lengthens, for the scan check's report
set chain_growth {}
proc metal_chain_grows {chain flops} {
    global chain_growth
    dict incr chain_growth $chain $flops
}

if {[info exists ::env(METAL_EDITS)] && $::env(METAL_EDITS) ne ""} {
    source $::env(METAL_EDITS)
}
set touched [lsort -unique $touched]

# the touched nets lose their wires and are routed again
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(METAL_REPORTS)/metal_congestion.rpt
detailed_route -output_drc $::env(METAL_REPORTS)/metal_route_drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer met4 -verbose 1
check_antennas -report_file $::env(METAL_REPORTS)/metal_antennas.log

foreach net $touched {
    set length 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [expr {[$wire getLength] / 1000.0}]
    }
    puts [format "metal: net %s routed, %.2f um" [$net getName] $length]
}
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    utl::error FLW 973 "cells changed from $cells_before to $cells_after"
}
puts "metal: $cells_after cells, as before"

# the chains as the change leaves them, in the form of the tree step's report
if {[info exists ::env(METAL_CHAINS_LOG)]} {
    set handle [open $::env(METAL_CHAINS_LOG)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^scan chain ([0-9]+): (\S+), ([0-9]+) flops, (.*)$} $line -> chain clock flops ends]} {
            if {[dict exists $chain_growth $chain]} {
                incr flops [dict get $chain_growth $chain]
            }
            puts "scan chain $chain: $clock, $flops flops, $ends"
        }
    }
    close $handle
}
write_db $::env(METAL_OUT)
