source [file join [file dirname [info script]] metrics_common.tcl]
require {DESIGN_DATA NETLIST SPEF_OUT}

# The estimate is written in the units of the Liberty read, and without one
# its values come out a billion times off, so the libraries are read first.
read_corner_libraries slow
read_design $::env(DESIGN_DATA)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
write_verilog $::env(NETLIST)
puts "placed top [[ord::get_db_block] getName]: netlist $::env(NETLIST), parasitics estimated from placement $::env(SPEF_OUT)"
