# The slices' clock pins get a branch of their own, built as an H-tree.
#
# The tree builder hangs each slice pin on a leaf of its own, high in the
# register tree, and reaches the end copies through branch wires about
# 100 um longer than the middle copies' (run T26: 16.0 ps apart at SS and
# 19.4 ps at FF once extracted, against 15 ps in the clock plan). Since the
# pins stand in one row at one pitch, a branch whose wires are equal from
# its root to every pin gives each copy the same clock by construction, at
# every corner and with any extraction.
#
# The pins are found by query (every copy of the slice, with its clock pin
# on the tree), sorted west to east and halved until each buffer
# drives two pins; each buffer stands midway between the groups that it
# drives, on the row above the pins. The branch starts on a net that all
# the pins' paths share, and its buffers are cells that the tree builder
# used: the start net and the cell of each level are chosen so that the
# pins' mean arrival, from the registers' mean, comes nearest to what the
# tree builder gave them, and the copies keep their balance against the
# top's registers. The leaves and branches that no longer drive anything
# are removed. Timing is repaired after this step, on the new branch.
set ::block [ord::get_db_block]
set scale [expr {double([$::block getDbUnitsPerMicron])}]

proc slice_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "dcc_slice"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc sta_pin {iterm} {
  get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# nets from the pin up to the clock's root, nearest first
proc path_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set out [driver $net]
    if {$out eq ""} break
    set in ""
    foreach candidate [[$out getInst] getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set in $candidate
      }
    }
    if {$in eq ""} break
    set net [$in getNet]
  }
  return $nets
}

proc mean_arrival {pins} {
  set values {}
  foreach iterm $pins {
    lappend values [get_property [sta_pin $iterm] arrival_max_rise]
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [expr {$total / [llength $values]}] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Builds the branch below $net for the pins (sorted by x) and returns the
# new buffers. Each buffer drives two groups, or two pins at the bottom.
proc build_branch {net pins master y level index} {
  set x [expr {([iterm_x [lindex $pins 0]] + [iterm_x [lindex $pins end]]) / 2}]
  set name "clkbuf_slices_${level}_$index"
  set buffer [odb::dbInst_create $::block $master $name]
  set box [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$x - $box / 2}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block "clknet_slices_${level}_$index"]
  $output setSigType CLOCK
  $output setNonDefaultRule [$net getNonDefaultRule]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  set buffers [list $buffer]
  if {[llength $pins] <= 2} {
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
  } else {
    set half [expr {[llength $pins] / 2}]
    lappend buffers {*}[build_branch $output [lrange $pins 0 [expr {$half - 1}]] $master $y [expr {$level + 1}] [expr {2 * $index}]]
    lappend buffers {*}[build_branch $output [lrange $pins $half end] $master $y [expr {$level + 1}] [expr {2 * $index + 1}]]
  }
  return $buffers
}

# Removes clock buffers left with no loads, from the leaves upwards.
proc remove_unloaded {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
      set output ""
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      if {$output eq "" || $output eq "NULL" || $input eq "" || $input eq "NULL"} continue
      if {[$input getSigType] ne "CLOCK" || [llength [$output getITerms]] != 1 || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  return $removed
}

set pins [lsort -command {apply {{a b} {expr {[iterm_x $a] - [iterm_x $b]}}}} [slice_clock_pins]]
set count [llength $pins]
if {$count < 2 || ($count & ($count - 1))} {
  error "slice clock branch: [llength $pins] slice clock pins, not a power of two"
}
set pitches {}
for {set i 1} {$i < $count} {incr i} {
  lappend pitches [expr {[iterm_x [lindex $pins $i]] - [iterm_x [lindex $pins [expr {$i - 1}]]]}]
}
if {[tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] > 1} {
  error "slice clock branch: the pins do not stand at one pitch ($pitches)"
}

# the lowest net that every pin's path shares
set shared [path_nets [lindex $pins 0]]
foreach pin [lrange $pins 1 end] {
  set nets [path_nets $pin]
  set kept {}
  foreach net $shared {
    if {[lsearch -exact $nets $net] >= 0} {
      lappend kept $net
    }
  }
  set shared $kept
}
if {![llength $shared]} {
  error "slice clock branch: the pins share no clock net"
}
set root [lindex $shared 0]

# the buffer cells of the tree, from its nets
set masters {}
foreach net [$::block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set out [driver $net]
  if {$out eq ""} continue
  set master [[$out getInst] getMaster]
  if {[string match "BUF*" [$master getName]] && [lsearch -exact $masters $master] < 0} {
    lappend masters $master
  }
}
if {![llength $masters]} {
  error "slice clock branch: the tree has no buffer cells"
}

# The copies' clock is judged against the mean arrival at the top's own
# registers, which a new load on a shared net moves too.
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == 1 && is_clock_gate == 0 && is_macro == 0" *] \
    -filter "direction == input && is_clock == 1"] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "slice clock branch: no register clock pins"
  }
  expr {$total / $count}
}
lassign [mean_arrival $pins] mean spread
set registers [register_mean]
set target [expr {$mean - $registers}]
puts [format "slice clock branch: %d pins at a pitch of %.1f um, from net %s; tree builder's mean arrival %.1f ps, %.1f ps apart, %+.1f ps from the registers' mean" \
  $count [expr {[lindex $pitches 0] / $scale}] [$root getName] $mean $spread $target]

# the first row above the pins
set pin_top [[[lindex $pins 0] getBBox] yMax]
set y ""
foreach row [$::block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y >= $pin_top && ($y eq "" || $row_y < $y)} {
    set y $row_y
  }
}
if {$y eq ""} {
  error "slice clock branch: no row above the pins"
}

set buffers [build_branch $root $pins [lindex $masters 0] $y 0 0]
puts "slice clock branch: [remove_unloaded] clock cells left without loads removed"
estimate_parasitics -placement

# The start net and each level's cell are chosen together: the branch may
# start on any net that every pin's path shares, from the lowest up to the
# clock port, and the choice whose mean arrival, from the registers' mean,
# comes nearest the tree builder's is kept among those whose slew at the pins stays within the
# sign-off limit for clock pins (60 ps at TT, taken here at the slow corner).
set slew_limit 60
set inputs {}
set levels {}
foreach buffer $buffers {
  lappend levels [lindex [split [$buffer getName] _] 2]
}
set top_input ""
foreach iterm [[lindex $buffers 0] getITerms] {
  if {[$iterm isInputSignal]} {
    set top_input $iterm
  }
}
proc pin_slew {pins} {
  set values {}
  foreach iterm $pins {
    lappend values [get_property [sta_pin $iterm] slew_max_rise] [get_property [sta_pin $iterm] slew_max_fall]
  }
  tcl::mathfunc::max {*}$values
}
proc set_masters {buffers levels choice} {
  foreach buffer $buffers level $levels {
    replace_cell [$buffer getName] [[lindex $choice $level] getName]
  }
}
set level_count [expr {[tcl::mathfunc::max {*}$levels] + 1}]
set choices {{}}
for {set level 0} {$level < $level_count} {incr level} {
  set longer {}
  foreach choice $choices {
    foreach master $masters {
      lappend longer [concat $choice [list $master]]
    }
  }
  set choices $longer
}
set best ""
set tried 0
foreach start $shared {
  $top_input disconnect
  $top_input connect $start
  estimate_parasitics -placement
  set first ""
  foreach choice $choices {
    set_masters $buffers $levels $choice
    # The first buffer loads the start net, and so moves the registers too.
    if {[lindex $choice 0] ne $first} {
      set first [lindex $choice 0]
      set registers [register_mean]
    }
    lassign [mean_arrival $pins] mean spread
    set mean [expr {$mean - $registers}]
    set slew [pin_slew $pins]
    incr tried
    if {$slew > $slew_limit} continue
    if {$best eq "" || abs($mean - $target) < abs([lindex $best 2] - $target)} {
      set best [list $start $choice $mean $spread $slew]
    }
  }
}
if {$best eq ""} {
  error "slice clock branch: no choice of $tried keeps the slew at the pins within $slew_limit ps"
}
lassign $best start choice mean spread slew
$top_input disconnect
$top_input connect $start
estimate_parasitics -placement
set_masters $buffers $levels $choice
estimate_parasitics -placement
set registers [register_mean]
lassign [mean_arrival $pins] mean spread
set slew [pin_slew $pins]
set mean [expr {$mean - $registers}]
set names {}
foreach master $choice {
  lappend names [$master getName]
}
puts [format "slice clock branch: from net %s, cells by level %s, mean arrival %.1f ps, %+.1f ps from the registers' mean (tree builder %+.1f), %.1f ps apart, slew at the pins %.1f ps; %d choices tried" \
  [$start getName] $names [expr {$mean + $registers}] $mean $target $spread $slew $tried]
