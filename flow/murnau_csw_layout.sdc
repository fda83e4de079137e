set sdc_mode layout
source [file join [file dirname [info script]] murnau_csw.sdc]
