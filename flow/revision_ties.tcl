# The revision bits of ID each keep their own tie cell, so that a metal-only change can move a bit's
# wire from LO to HI or back. dont_touch keeps them out of the tie repair below, which would
# otherwise replace them, and out of every later repair.
set block [ord::get_db_block]
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match ahb_regs.revision.* [$inst getName]]
        && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        lappend revision_ties [$inst getName]
    }
}
if {[llength $revision_ties] != 8} {
    utl::error FLW 960 "[llength $revision_ties] revision tie cells found, not 8"
}
foreach name $revision_ties {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
puts "revision ties kept: [llength $revision_ties]"
