set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc banks {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      regexp {u_bank([0-9]+)} [$inst getName] -> bank
      lappend found [list $bank $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Bank k holds bits 64k to 64k+63 of a row, so the banks go south to north
# like the lane slots.
set intake [banks u_intake.*]
set queue [banks u_output_queue.*]

# intake, up the west edge from the south-west corner, pins to the east
set y $core_bottom
foreach inst $intake {
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  $inst setPlacementStatus FIRM
  set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu)}]
}

# output queue, down the east edge from the north-east corner, pins to the west
set y $core_top
foreach inst [lreverse $queue] {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set y [expr {$y - [[$inst getMaster] getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0
  $inst setPlacementStatus FIRM
}
