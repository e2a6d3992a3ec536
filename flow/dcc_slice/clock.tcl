# The flow builds the tree from the clock pin at the middle of the north
# edge, on estimates that follow the extraction rules. After it, the scan
# chains follow the tree's leaves, the groups of the plan are reported, and
# timing is repaired.
set here [file dirname [info script]]
source [file join $here .. clock_groups.tcl]
source [file join $here .. scan_order.tcl]

# lane stations, by the edge that they serve
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west {}
set east {}
foreach cell [get_cells -quiet -filter "is_sequential == 1" u_lane_stations.*] {
  set box [[[ord::get_db_block] findInst [get_full_name $cell]] getBBox]
  if {[$box xMin] < $middle} {
    lappend west $cell
  } else {
    lappend east $cell
  }
}

set_propagated_clock [all_clocks]
report_clock_groups "dcc_slice after the tree" [list \
  "west lane stations" [clock_pins $west] \
  "east lane stations" [clock_pins $east] \
  "intake" [register_clock_pins u_intake.*] \
  "encoder" [register_clock_pins u_encoder.*] \
  "output queue" [register_clock_pins u_output_queue.*] \
  "block table" [register_clock_pins u_block_table.*] \
  "register files" [clock_pins [get_cells -filter "ref_name == fakeregfile_128x64" *]] \
  "clock gates" [clock_pins [get_cells -hierarchical -filter "is_clock_gate == 1" *]]]

source [file join $here .. cts_repair.tcl]
