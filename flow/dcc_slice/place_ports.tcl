# port buffers at the pins
# Global placement leaves each port buffer near its loads, so that the top
# saw slice input pins of 10 to 28 fF. Each port buffer with no register
# file between it and its pin is moved next to the pin, and the cells are
# legalized again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(2.0 * $dbu)}]

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  }
}

proc clamp {value low high} {
  expr {$value < $low ? $low : ($value > $high ? $high : $value)}
}

set moved 0
set distance 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [clamp [expr {$pin_x - $width / 2}] [$core xMin] [expr {[$core xMax] - $width}]]
    set y [clamp [expr {$pin_y - $height / 2}] [$core yMin] [expr {[$core yMax] - $height}]]
    # Behind a register file the buffers crowd its face, where its M4 pins
    # then had no way out (1,260 router violations along the face). They
    # are spread 2 to 6 um in front of the face instead.
    foreach box $blocked {
      lassign $box left bottom right top
      if {$x + $width > $left && $x < $right && $y + $height > $bottom && $y < $top} {
        set offset [expr {round((2.0 + ($moved % 5)) * $dbu)}]
        if {$pin_x - [$core xMin] < [$core xMax] - $pin_x} {
          set x [expr {$right + $offset}]
        } else {
          set x [expr {$left - $width - $offset}]
        }
      }
    }
    set old [$inst getLocation]
    set distance [expr {$distance + (abs([lindex $old 0] - $x) + abs([lindex $old 1] - $y)) / double($dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts [format "place_ports: %d port buffers moved to their pins, %.0f um in all" $moved $distance]

detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] .. place_repair.tcl]

# Each output's port buffer and its wire to the pin are held, so that hold
# repair puts its delay cells ahead of the buffer. Placed behind it, or put
# in the buffer's place, an HB1xp67 drove the pin's 8 fF at up to 286 ps of
# slew, over the 250 ps limit (12 write-lane outputs in run S18, with their
# minimum output delay of -30 ps, and 22 in R17 with the wire alone held).
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^output[0-9]+$} [[$iterm getInst] getName]]} {
      $net setDoNotTouch 1
      [$iterm getInst] setDoNotTouch 1
      incr held
    }
  }
}
puts "place_ports: $held output wires held"
