set sdc_mode shift
source [file join [file dirname [info script]] murnau_csw.sdc]
