set timing_mode flow
source [file join [file dirname [info script]] dcc_walker.sdc]
