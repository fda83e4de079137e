read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $::env(CHECK_TOP)]
    if {$found ne "NULL" && $found ne ""} {
        set master $found
    }
}
if {$master eq ""} {
    puts stderr "no macro $::env(CHECK_TOP) in $::env(CHECK_LEF)"
    exit 1
}

set out [open $::env(CHECK_DUMP) w]
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc microns {value} {
    format %.3f [expr {$value / $::unit}]
}
puts $out "size [microns [$master getWidth]] [microns [$master getHeight]]"
foreach term [$master getMTerms] {
    puts $out "pin [$term getName] [$term getSigType] [$term getIoType]"
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            puts $out "shape [$term getName] [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
        }
    }
}
foreach box [$master getObstructions] {
    puts $out "obstruction [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
close $out
