proc clamp_to_core {box} {
    set core [[ord::get_db_block] getCoreArea]
    lassign $box x1 y1 x2 y2
    return [list [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
        [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]]
}

proc make_group {name box insts} {
    set block [ord::get_db_block]
    lassign [clamp_to_core $box] x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return $group
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    return $area
}

# Storage with its reader: the storage flops and the clock gates that clock them, the cells that
# their outputs reach through logic, and the registers where that logic ends (a head word or a
# read register).
# A net with more loads than a read multiplexer gives one flop is a select or a control net and is
# not followed.
proc read_cone {seeds grouped} {
    set members {}
    foreach inst $seeds {
        dict set members [$inst getName] $inst
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$clock getNet] getITerms] {
            set gate [$driver getInst]
            if {[$driver isOutputSignal] && [string match *clkp* [[$gate getMaster] getName]] && ![dict exists $grouped [$gate getName]]} {
                dict set members [$gate getName] $gate
            }
        }
    }
    set pending $seeds
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach output [$inst getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 9} {
                continue
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                set name [$cell getName]
                if {![$load isInputSignal] || [dict exists $members $name] || [dict exists $grouped $name] || [[$cell getMaster] isBlock]} {
                    continue
                }
                dict set members $name $cell
                if {![[$cell getMaster] isSequential]} {
                    lappend pending $cell
                }
            }
        }
    }
    return [dict values $members]
}

# storage flops by beam, the beam being the pattern's first group (none for a single store)
proc storage_by_beam {pattern} {
    set beams {}
    foreach inst [[ord::get_db_block] getInsts] {
        set beam ""
        if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> beam]} {
            dict lappend beams $beam $inst
        }
    }
    if {![dict size $beams]} {
        utl::error FLW 931 "no storage flop matches $pattern"
    }
    return $beams
}
