set timing_mode shift
source [file join [file dirname [info script]] dcc_walker.sdc]
