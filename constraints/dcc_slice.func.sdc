set timing_mode func
source [file join [file dirname [info script]] dcc_slice.sdc]
