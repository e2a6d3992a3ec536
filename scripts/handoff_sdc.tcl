source [file join [file dirname [info script]] handoff_common.tcl]
require {DESIGN DATABASE SPEF CORNERS CONSTRAINTS SDC}
require_files [list $::env(DATABASE) $::env(SPEF) $::env(CONSTRAINTS)]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library [concat [kit_libraries $corner] [macro_libraries $corner]] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The port budgets count from the mean clock arrival, which the constraints
# measure on the routed tree only once it is marked as built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC).written

# write_sdc names the slow library of the driving cell, which a reader at
# another corner lacks, so the name is dropped and the cell found by name.
set input [open $::env(SDC).written]
set output [open $::env(SDC) w]
while {[gets $input line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $output $line
}
close $input
close $output
file delete $::env(SDC).written

finish
