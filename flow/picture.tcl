foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# microns per pixel, for a picture of the given width
set resolution 2.0
if {[info exists ::env(PICTURE_WIDTH)]} {
    set resolution [expr {[lindex $area 2] / $::env(PICTURE_WIDTH)}]
}
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
