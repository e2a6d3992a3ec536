# The floorplan step sizes cells before any step has set the bars on cells,
# so they are set here.
set_dont_use $::env(DONT_USE_CELLS)

# The slice height is set by the top's outline of about 2:1, and its width
# follows from the netlist. Taps and the repair at placement add about 1.2
# points, so the netlist is sized at 54.5% to start at 56% or less.
set utilization 0.545
set core_rows 646
set margin 1.08

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# cell and macro area, with every flip-flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [$master getName] -> size]} {
    set master [$db findMaster SDFH$size]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# one buffer on each signal port, the smallest that placement may use
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr ports
  }
}
set cell_area [expr {$cell_area + $ports * $buffer_area}]

set core_height [expr {$core_rows * $row_height}]
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "slice outline: cells %.0f um2, macros %.0f um2, %d ports, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $ports $core_width $core_height $die_width $die_height]
