# Port buffering leaves apb_presetn without a buffer (it reaches only the
# reset pins of the APB reset synchronizer), so that the port drives logic
# directly. Any input port left without a port buffer gets one here, next to
# its pin, of the cell that port buffering used for the others.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inserted 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set buffered 0
  if {[llength $loads] == 1} {
    set load_master [[[lindex $loads 0] getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$load_master getName]]} {
      set buffered 1
    }
  }
  # A repair buffer that stands alone on a port counts as its port buffer,
  # so it is held too: later repair took the one on apb_presetn out (T14).
  if {$buffered} {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set name [string map {[ _ ] _} [$bterm getName]]_port_buffer
  insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -location [list $x $y] -buffer_name $name
  # repair after the tree took the buffer on apb_presetn out again (run T7)
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  puts "place_ports: port buffer inserted on [$bterm getName]"
  incr inserted
}
puts "place_ports: $inserted port buffers inserted"

# ties at the slices
# Lane inputs with no neighbour are tied low. Repair puts a buffer behind
# each tie, and the channels between slices have no rows, so legalization
# left the pairs for the inner edges in the end column beyond the next
# slice, up to 500 um of wire from their pin and far over the slew limit.
# The buffers are taken out, and each tie is set down and held in the
# nearest rows that its wire reaches straight: beside the pin where the
# slice faces an end column, else under or over the channel. A tie has no
# timing arc, but repair buffered the longest of these wires again and put
# the pair back in the end column (run T6), so the nets are left untouched.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# row segments as {y left right site orient}
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set ::rows [lsort -integer -index 0 $::rows]
set row_height [expr {[lindex $::rows 1 0] - [lindex $::rows 0 0]}]
set halo [expr {round(2.1 * $dbu)}]
set channel [expr {round(10.0 * $dbu)}]
set ::used [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::used [$box yMin] [$box xMin] [$box xMax]
  }
}

proc segment_at {y left right} {
  foreach segment $::rows {
    lassign $segment row_y row_left row_right
    if {$row_y == $y && $row_left <= $left && $right <= $row_right} {
      return $segment
    }
  }
  return {}
}

# first free site of a row segment from x, going right (step 1) or left (-1)
proc take_site {segment x width step limit} {
  lassign $segment row_y row_left row_right site orient
  set x [expr {$row_left + (($x - $row_left) / $site) * $site}]
  while {($step > 0 && $x + $width <= min($row_right, $limit)) || ($step < 0 && $x >= max($row_left, $limit))} {
    set free 1
    foreach {left right} [expr {[dict exists $::used $row_y] ? [dict get $::used $row_y] : {}}] {
      if {$x < $right && $left < $x + $width} {
        set free 0
        break
      }
    }
    if {$free} {
      dict lappend ::used $row_y $x [expr {$x + $width}]
      return $x
    }
    set x [expr {$x + $step * $site}]
  }
  return {}
}

set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
set beside 0
set channel_ties 0
set removed 0
set unplaced 0
foreach inst $ties {
  set net [output_net $inst]
  set buffers {}
  set target {}
  while {$net ne "NULL"} {
    set loads [input_loads $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {[[$load_inst getMaster] getName] eq "dcc_slice"} {
      set target $load
      break
    }
    if {![regexp {^(BUF|HB)} [[$load_inst getMaster] getName]]} {
      break
    }
    lappend buffers $load_inst
    set net [output_net $load_inst]
  }
  if {$target eq ""} {
    continue
  }
  set slice [[$target getInst] getBBox]
  set pin [$target getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {abs($pin_x - [$slice xMin]) < $dbu} {
    set side west
  } elseif {abs($pin_x - [$slice xMax]) < $dbu} {
    set side east
  } else {
    continue
  }

  # tie straight to the pin
  if {[llength $buffers] > 0} {
    set tie_net [output_net $inst]
    $target disconnect
    $target connect $tie_net
    foreach buffer $buffers {
      set buffer_net [output_net $buffer]
      odb::dbInst_destroy $buffer
      if {[llength [$buffer_net getITerms]] == 0} {
        odb::dbNet_destroy $buffer_net
      }
      incr removed
    }
  }

  set width [[$inst getMaster] getWidth]
  set place {}

  # beside the pin, in the nearest row segment within 40 um on its side
  set row_y {}
  foreach segment $::rows {
    if {[lindex $segment 0] <= $pin_y - $row_height / 2} {
      set row_y [lindex $segment 0]
    }
  }
  set reach [expr {round(40.0 * $dbu)}]
  foreach segment [lsearch -all -inline -index 0 -integer -exact $::rows $row_y] {
    lassign $segment y row_left row_right
    if {$side eq "west" && $row_left < [$slice xMin] - $halo && $row_right > [$slice xMin] - $reach} {
      set start [expr {min($row_right, [$slice xMin] - $halo) - $width}]
      set x [take_site $segment $start $width -1 $row_left]
    } elseif {$side eq "east" && $row_right > [$slice xMax] + $halo && $row_left < [$slice xMax] + $reach} {
      set start [expr {max($row_left, [$slice xMax] + $halo)}]
      set x [take_site $segment $start $width 1 $row_right]
    } else {
      continue
    }
    if {$x ne ""} {
      set place [list $x $segment]
      break
    }
  }
  if {$place ne ""} {
    incr beside
  } else {
    # under or over the channel, in the rows nearest the slice
    set reach [expr {round(8.0 * $dbu)}]
    if {$side eq "west"} {
      set left [expr {[$slice xMin] - $channel - $reach}]
      set right [expr {[$slice xMin] + $reach}]
    } else {
      set left [expr {[$slice xMax] - $reach}]
      set right [expr {[$slice xMax] + $channel + $reach}]
    }
    if {$pin_y < ([$slice yMin] + [$slice yMax]) / 2} {
      set band {}
      foreach segment $::rows {
        if {[lindex $segment 0] + $row_height <= [$slice yMin] - $halo} {
          set band [linsert $band 0 $segment]
        }
      }
    } else {
      set band {}
      foreach segment $::rows {
        if {[lindex $segment 0] >= [$slice yMax] + $halo} {
          lappend band $segment
        }
      }
    }
    foreach segment $band {
      if {[lindex $segment 1] > $left || [lindex $segment 2] < $right} {
        continue
      }
      set x [take_site $segment $left $width 1 $right]
      if {$x ne ""} {
        set place [list $x $segment]
        incr channel_ties
        break
      }
    }
  }
  if {$place eq ""} {
    incr unplaced
    continue
  }
  lassign $place x segment
  $inst setOrient [lindex $segment 4]
  $inst setLocation $x [lindex $segment 0]
  $inst setPlacementStatus FIRM
  [output_net $inst] setDoNotTouch 1
}
puts "place_ports: ties held beside $beside slice pins and under or over the channels for $channel_ties,\
  $removed buffers behind them taken out, $unplaced left to legalization"
detailed_placement

source [file join [file dirname [info script]] .. place_repair.tcl]
