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
set needed_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]

# The outline is frozen at the 1,773 sites that R7's netlist needed, so the
# die and the top keep their size when synthesis moves the cell area. A
# netlist that needs more stops here.
set frozen_sites 1773
set core_width [expr {$frozen_sites * $site_width}]
if {$needed_width > $core_width} {
  error [format "slice outline: the netlist needs a core %.2f um wide, more than the frozen %.2f um" \
    $needed_width $core_width]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "slice outline: cells %.0f um2, macros %.0f um2, %d ports, needs a core %.2f um wide, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $ports $needed_width $core_width $core_height $die_width $die_height]
