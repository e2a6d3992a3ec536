set timing_mode func
source [file join [file dirname [info script]] ../../../constraints/dcc_walker.sdc]

# no path can meet this uncertainty
set_clock_uncertainty -setup 700 [get_clocks clk]
