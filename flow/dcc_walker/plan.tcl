# columns, channels and strip, um
set margin 1.08
set west_column 45.0
set channel 10.0
set east_column 80.0
set header_lane 30.0

# The tracker, the header buffer and the sequencer fill the strip. At 60 um
# global route left the strip 6% over capacity and -183 ps of slack, and at
# 90 um it routed with +21 ps.
set strip 90.0
set halo 2.0

# The slices stand this far above the core's south edge, so that the scan
# ports that go straight to them have rows for their buffers below them.
set port_band 5.4

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set slices [instances_of dcc_slice]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# West edges of the slices, on the site grid so that every channel is at
# least its planned width, and the common bottom of the row.
set slice_pitch [expr {ceil(($slice_width + $channel) / $site_width) * $site_width}]
set slice_left {}
for {set k 0} {$k < [llength $slices]} {incr k} {
  lappend slice_left [expr {$margin + ceil($west_column / $site_width) * $site_width + $k * $slice_pitch}]
}
set slices_right [expr {[lindex $slice_left end] + $slice_width}]
set slice_bottom [expr {$margin + $port_band}]
