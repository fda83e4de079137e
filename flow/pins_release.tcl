# The pins stand where release 1.4 has them (flow/pins_release_1_4.txt, written by make
# release-1.4-pins), so that the chip top keeps its connections to the block. The shapes that the
# pin placer gave are replaced by release 1.4's before global placement.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open [file join [file dirname [info script]] pins_release_1_4.txt]]
set placed {}
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 980 "release 1.4 has a pin $name, which this design lacks"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    dict set placed $name 1
}
close $handle

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
        utl::error FLW 981 "pin [$bterm getName] has no place in release 1.4"
    }
}
puts "pins placed as in release 1.4: [dict size $placed]"
