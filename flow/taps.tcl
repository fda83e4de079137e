# halos and taps, with every cell within 15 um of a tap as sky130 requires
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# a row too short for a tap is removed, so that no cell can land in it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 14 * $dbu} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "rows under 14 um removed: $removed"

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
