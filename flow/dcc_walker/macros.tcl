source [file join [file dirname [info script]] plan.tcl]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc fix {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Every slice is placed alike, so every lane station and pin is the same in
# each copy.
foreach inst $slices x $slice_left {
  fix $inst $x $slice_bottom R0
}

# The queue SRAM hangs from the north edge at the east side of the west
# column, pins to the west where the stations and the FIFO logic stand.
foreach inst [instances_of fakeram7_2048x39] {
  lassign [size_of $inst] width height
  fix $inst [expr {[lindex $slice_left 0] - $halo - $width}] [expr {$core_top - $height}] R0
}

# The header SRAMs are stacked from the north edge, pins to the west, where
# a lane is kept for the header buffer's datapath.
set y $core_top
foreach inst [instances_of fakeram7_256x256] {
  lassign [size_of $inst] width height
  set y [expr {$y - $height}]
  fix $inst [expr {$slices_right + $header_lane}] $y R0
  set y [expr {$y - $halo}]
}

