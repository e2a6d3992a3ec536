# Bad input for flat timing's hold run at SS: the top's functional
# constraints with a hold uncertainty that no path can meet.
set timing_mode func
source [file join [file dirname [info script]] ../../../constraints/dcc_walker.sdc]

set_clock_uncertainty -hold 700 [get_clocks clk]
