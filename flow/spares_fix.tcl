# Spare cells stay where detailed placement put them, through the trees, repair and the ECO stage.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
if {!$fixed} {
    utl::error FLW 971 "no spare cells to fix"
}
puts "spare cells fixed: $fixed"
