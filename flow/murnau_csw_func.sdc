set sdc_mode func
source [file join [file dirname [info script]] murnau_csw.sdc]
