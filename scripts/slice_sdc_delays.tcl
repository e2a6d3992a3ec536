source [file join [file dirname [info script]] metrics_common.tcl]
require {DESIGN_DATA SDC WRITTEN}
require_files [list $::env(SDC)]
file delete $::env(WRITTEN)
set_thread_count 2

read_corner_libraries slow
read_design $::env(DESIGN_DATA)

# Before the clock tree flag is set the budgets count from the clock itself,
# so the values are written back without a reference pin.
read_sdc $::env(SDC)
write_sdc $::env(WRITTEN)

set delays 0
set source [open $::env(WRITTEN)]
while {[gets $source line] >= 0} {
  if {[regexp {^set_(input|output)_delay\M} $line]} {
    incr delays
  }
}
close $source
if {!$delays} {
  fail "no port delay in $::env(WRITTEN)"
}
puts "wrote $::env(WRITTEN), $delays port delays"
finish slice_sdc_delays
