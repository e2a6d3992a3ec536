# Scan hops run QN straight to SI, so each hop's hold slack is the clock to
# output less the skew between its two registers. Once the tree is built,
# every chain is stitched again so that the registers of one clock leaf net
# follow each other, and only the hops between leaves see the tree's skew.
# Chain membership, length and end drivers stay as the first stitch made
# them. Where repair has hung loads of the logic on an end driver's output,
# those loads keep the old last register through a copy of the driver.
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc unescaped {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hop_length {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

proc leaf_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern {BUF* HB* INV*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Whether a net reaches a port through repeaters alone.
proc reaches_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]
        && [reaches_port [repeater_output [$iterm getInst]]]} {
      return 1
    }
  }
  return 0
}

# The loads of a net that are not on its way to a port: logic, and
# repeaters whose own loads never reach one.
proc loads_off_port_path {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst] || ![reaches_port [repeater_output $inst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The nets from a chain's end driver to its scan_out port, through the
# repeaters that repair put on the way.
proc port_path_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      set output [repeater_output [$iterm getInst]]
      if {[reaches_port $output]} {
        lappend nets {*}[port_path_nets $output]
      }
    }
  }
  return $nets
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [unescaped [$inst getName]] $inst
  }
}
set ::scan_nets [llength [$block getNets]]

# chains as the first stitch wrote them
set chains {}
set stream [open $::env(REPORTS_DIR)/scan_chains.txt r]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain [dict get $scan_flops $name]
  }
}
close $stream

set report [open $::env(REPORTS_DIR)/scan_order.txt w]
set logic_loads 0
set logic_copies 0
set old_drivers {}
set total_before 0
set total_after 0
set leaf_hops_before 0
set leaf_hops_after 0
dict for {chain flops} $chains {
  # units of one flip-flop, or of a synchronizer's two stages
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    set next [lindex $flops [expr {$index + 1}]]
    if {$next ne "" && [regexp {^(.*)\.stage1(\$.*)?$} [unescaped [$inst getName]] -> prefix]
        && [regexp {^(.*)\.stage2(\$.*)?$} [unescaped [$next getName]] -> partner] && $prefix eq $partner} {
      lappend units [list $index [leaf_net $inst] [list $inst $next]]
      incr index
    } else {
      lappend units [list $index [leaf_net $inst] [list $inst]]
    }
  }

  # Leaves keep the chain's course: each is placed at the median position
  # of its registers in the first stitch, and its registers keep their
  # order within it.
  set members {}
  foreach unit $units {
    dict lappend members [lindex $unit 1] $unit
  }
  set ranked {}
  dict for {leaf group} $members {
    set positions [lsort -integer [lmap unit $group {lindex $unit 0}]]
    lappend ranked [list [lindex $positions [expr {[llength $positions] / 2}]] $group]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $ranked] {
    foreach unit [lindex $entry 1] {
      lappend order {*}[lindex $unit 2]
    }
  }

  # lengths and leaf changes, before and after
  set before 0
  set after 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set before [expr {$before + [hop_length [lindex $flops [expr {$index - 1}]] [lindex $flops $index]]}]
    set after [expr {$after + [hop_length [lindex $order [expr {$index - 1}]] [lindex $order $index]]}]
    if {[leaf_net [lindex $flops [expr {$index - 1}]]] ne [leaf_net [lindex $flops $index]]} {
      incr leaf_hops_before
    }
    if {[leaf_net [lindex $order [expr {$index - 1}]]] ne [leaf_net [lindex $order $index]]} {
      incr leaf_hops_after
    }
  }
  incr total_before $before
  incr total_after $after

  # stitch again from the net that fed the first register
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail_net [output_net [lindex $flops end]]
  set end_driver [$block findInst "scan_out_driver_$chain"]
  foreach inst $order {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend old_drivers [$iterm getInst]
        }
      }
      $si disconnect
    }
  }
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set end_pin [$end_driver findITerm A]
  set end_net [$end_pin getNet]

  # Repair after the first stitch may have given the end driver's output
  # loads of the logic, since the driver buffers the last register's output.
  # Those loads keep that register through a copy of the driver, before the
  # driver is moved to the new last register.
  set end_output [repeater_output $end_driver]
  set kept_loads [loads_off_port_path $end_output]
  if {[llength $kept_loads] > 0} {
    set copy [odb::dbInst_create $block [$end_driver getMaster] "scan_out_driver_${chain}_logic"]
    lassign [$end_driver getLocation] copy_x copy_y
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $end_net
    set copy_net [odb::dbNet_create $block "scan_logic_${chain}"]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $kept_loads {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr logic_loads [llength $kept_loads]
    incr logic_copies
  }
  if {$end_net ne "NULL"} {
    foreach iterm [$end_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend old_drivers [$iterm getInst]
      }
    }
  }
  $end_pin disconnect
  $end_pin connect $previous
  set last_box [[lindex $order end] getBBox]
  $end_driver setLocation [$last_box xMin] [$last_box yMin]
  $end_driver setPlacementStatus PLACED

  # Past the end driver, the way to the port must carry no load of the
  # logic, or the logic would now see the new last register.
  foreach net [port_path_nets [repeater_output $end_driver]] {
    set stray [loads_off_port_path $net]
    if {[llength $stray] > 0} {
      error "scan order: chain $chain: [llength $stray] loads of the logic on [$net getName], on the way to scan_out, would see the new last register"
    }
  }

  puts $report "chain $chain length [llength $order] leaves [dict size $members] wire before [format %.0f [expr {$before / $scale}]] um after [format %.0f [expr {$after / $scale}]] um"
  foreach inst $order {
    puts $report "  [unescaped [$inst getName]]"
  }
}

# Buffers and inverters that fed only the old hops are taken out.
set removed 0
set pending [lsort -unique $old_drivers]
while {[llength $pending] > 0} {
  set next_round {}
  foreach inst $pending {
    if {![is_repeater $inst]} {
      continue
    }
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "NULL" && [has_loads $output]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            lappend next_round [$driver getInst]
          }
        }
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  set pending [lsort -unique $next_round]
}
close $report

puts "scan order: [dict size $chains] chains, hops across leaves $leaf_hops_before before, $leaf_hops_after after"
puts "scan order: $logic_loads loads of the logic behind $logic_copies end drivers kept on their register by a copy of the driver"
puts "scan order: chain wire [format %.0f [expr {$total_before / $scale}]] um before, [format %.0f [expr {$total_after / $scale}]] um after, $removed repeaters taken out"
