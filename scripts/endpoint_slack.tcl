# Slack at every endpoint of one level as its own flow times it: the routed
# database with its extracted wires, the level's constraints, clocks
# propagated, and hardened blocks by their timing views, at one corner.
source [file join [file dirname [info script]] metrics_common.tcl]
require {DESIGN_DATA SPEF SDC CORNER SIDE OUT}
set_thread_count 2
if {$::env(SIDE) ni {max min}} {
  puts "FAIL SIDE is $::env(SIDE), not max or min"
  exit 1
}
read_corner_libraries $::env(CORNER)
read_design $::env(DESIGN_DATA)
require_files [list $::env(SPEF) $::env(SDC)]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set worst [sta::worst_slack -$::env(SIDE)]
puts [format "%s of %s at %s, worst slack %s %.2f ps" [[ord::get_db_block] getName] $::env(DESIGN_DATA) \
  [dict get {slow SS fast FF} $::env(CORNER)] $::env(SIDE) $worst]
write_endpoint_slacks $::env(SIDE) $::env(OUT)
puts "endpoint slacks in $::env(OUT)"
finish endpoint_slack
