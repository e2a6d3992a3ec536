source [file join [file dirname [info script]] handoff_common.tcl]
require {DESIGN DATABASE SPEF CORNER SDC VIEW_SDC LIBERTY}
require_files [list $::env(DATABASE) $::env(SPEF) $::env(SDC)]
set design $::env(DESIGN)
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock to output.
foreach library [concat [kit_libraries $corner] [macro_libraries $corner]] {
  read_liberty $library
}
read_db $::env(DATABASE)

# The view is timed from the shipped constraints without their driving
# cells, which would else be counted into every input arc of the model.
set input [open $::env(SDC)]
set output [open $::env(VIEW_SDC) w]
while {[gets $input line] >= 0} {
  if {![string match "set_driving_cell *" $line]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIBERTY)

finish
