# Every flop becomes its scan twin, with scan_en on its scan enable. The chains are stitched after
# the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
    utl::error FLW 910 "no scan_en port"
}
set scan_en [$scan_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_en
}

proc scan_twin {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} {
        return ""
    }
    return "sky130_fd_sc_hd__s$base"
}

set swapped 0
foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        utl::error FLW 911 "no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan flops: $swapped swapped for their scan twins"

# clock gates that synthesis built with a tied test enable get scan_en there
proc tied {net} {
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set gates 0
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    if {![tied [$test_enable getNet]]} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_en
    incr gates
}
puts "clock gates: $gates test enables moved to scan_en"

# tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
