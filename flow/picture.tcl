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

# Spare groups are highlighted in cyan, which stands out against the routes, and marked at their
# centres, because a group of 30 um takes only a few pixels.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        dict lappend xs $group [$box xMin] [$box xMax]
        dict lappend ys $group [$box yMin] [$box yMax]
    }
}
if {[dict size $xs]} {
    select -type Inst -name spare_* -highlight 2
}
dict for {group edges} $xs {
    set x [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2.0 / $dbu}]
    set edges [dict get $ys $group]
    set y [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color cyan -size 9 "\u25a0"
}
puts "spare groups marked: [dict size $xs]"

# microns per pixel, for a picture of the given width
set resolution 2.0
if {[info exists ::env(PICTURE_WIDTH)]} {
    set resolution [expr {[lindex $area 2] / $::env(PICTURE_WIDTH)}]
}
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
