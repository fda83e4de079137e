source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] route_adjust.tcl]
source [file join [file dirname [info script]] tie_padding.tcl]
