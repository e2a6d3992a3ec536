# The floorplan step sizes cells before any step has set the bars on cells,
# so they are set here.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] plan.tcl]

set core_width [expr {$slices_right - $margin + $east_column}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$port_band + $slice_height + $halo + $strip}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts "top outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
