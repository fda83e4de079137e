foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

# a metal-only change: its spare cells and new nets in the window around them
select -type Inst -name spare_* -highlight 2
foreach name $::env(PICTURE_CELLS) {
    select -type Inst -name $name -highlight 1
}
set nets 0
foreach net [$block getNets] {
    if {[string match $::env(PICTURE_NETS) [$net getName]]} {
        select -type Net -name [$net getName] -highlight 4
        incr nets
    }
}
puts "change cells: [llength $::env(PICTURE_CELLS)], nets: $nets"

set area $::env(PICTURE_AREA)
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / double($::env(PICTURE_WIDTH))}]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
