# The flow builds the tree from the clock pin at the middle of the north
# edge, on estimates that follow the extraction rules, and drives each
# slice's clock pin early by the slice's own insertion delay, which its
# timing view gives. After it, the scan chains follow the tree's leaves,
# the groups of the plan are reported, and timing is repaired.
set here [file dirname [info script]]
source [file join $here .. clock_groups.tcl]
source [file join $here .. scan_order.tcl]

set_propagated_clock [all_clocks]
# The slices' own clock branch (slice_clock.tcl) is built where
# SLICE_CLOCK_BRANCH is 1, the default.
if {[info exists ::env(SLICE_CLOCK_BRANCH)] && $::env(SLICE_CLOCK_BRANCH)} {
  estimate_parasitics -placement
  source [file join $here slice_clock.tcl]
}
report_clock_groups "dcc_walker after the tree" [list \
  "west stations" [register_clock_pins u_west_stations.*] \
  "east stations" [register_clock_pins u_east_stations.*] \
  "order tracker" [register_clock_pins u_order_tracker.*] \
  "walk sequencer" [register_clock_pins u_walk_sequencer.*] \
  "dirty queue" [register_clock_pins u_dirty_queue.*] \
  "slice clock pins" [get_pins -of_objects [get_cells -filter "ref_name == dcc_slice" *] -filter "name == clk"] \
  "memories" [clock_pins [get_cells -filter "ref_name =~ fakeram7_*" *]] \
  "clock gates" [clock_pins [get_cells -hierarchical -filter "is_clock_gate == 1" *]]]

source [file join $here .. cts_repair.tcl]
