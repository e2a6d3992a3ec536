read_db $::env(DATABASE)
set block [ord::get_db_block]

# delay cells and the buffers that hold repair names after itself
proc is_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match "HB*" $master]} {
    return 1
  }
  return [string match "hold*" [$inst getName]]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock]} {
    return 0
  }
  return [expr {[string match "HB*" $master] || [string match "BUF*" $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the driver behind any buffers and delay cells, as {kind name}
proc root_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list pin [$inst getName]/[[$driver getMTerm] getName]]
    }
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return [list none [$inst getName]]
    }
  }
  return [list none loop]
}

# the pins that the cell's chain ends at, each as {kind name}
proc sinks_of {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend sinks [list pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc is_register_output {name} {
  set inst [$::block findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  return [expr {[string match "*DFF*" $master] || [string match "SDF*" $master]}]
}

proc instance_of {name} {
  return [$::block findInst [file dirname $name]]
}

# one cause for each cell, the first of these that fits
proc cause_of {root sinks} {
  lassign $root root_kind root_name
  set crossing 0
  set scan 0
  set register 0
  set macro_sink 0
  set output 0
  foreach sink $sinks {
    lassign $sink kind name
    if {$kind eq "port"} {
      set output 1
      continue
    }
    set pin [file tail $name]
    set inst [instance_of $name]
    if {$inst ne "NULL" && [$inst isBlock]} {
      set macro_sink 1
      if {$root_kind eq "pin" && [[instance_of $root_name] isBlock] && [instance_of $root_name] ne $inst} {
        set crossing 1
      }
    }
    if {$pin eq "SI"} {
      set scan 1
    }
    if {$pin eq "D"} {
      set register 1
    }
  }
  if {$crossing} {
    return "crossing of copies"
  }
  if {$root_kind eq "port"} {
    if {[string match "scan_*" $root_name]} {
      return "scan input port"
    }
    return "input port, minimum budget"
  }
  if {$scan} {
    return "scan hop"
  }
  if {$output} {
    return "output port"
  }
  if {$root_kind eq "pin" && [[instance_of $root_name] isBlock]} {
    if {$macro_sink} {
      return "block or memory to block or memory"
    }
    return "from a block or memory output"
  }
  if {$macro_sink} {
    return "into a block or memory input"
  }
  if {$root_kind eq "pin" && [is_register_output $root_name]} {
    if {$register} {
      return "register to register, direct"
    }
    return "register to other pin, direct"
  }
  if {$register} {
    return "through logic into a register"
  }
  return "other"
}

set counts [dict create]
set total 0
set detail [open $::env(DETAIL) w]
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr total
  set net [input_net $inst]
  if {$net eq "NULL"} {
    set root [list none [$inst getName]]
  } else {
    set root [root_of $net]
  }
  set out [output_net $inst]
  set sinks {}
  if {$out ne "NULL"} {
    set sinks [sinks_of $out]
  }
  set cause [cause_of $root $sinks]
  dict incr counts $cause
  puts $detail "[$inst getName]\t[[$inst getMaster] getName]\t$cause\t[lindex $root 1]\t[lindex [lindex $sinks 0] 1]"
}
close $detail

puts "hold cells: $total"
foreach cause [lsort [dict keys $counts]] {
  puts [format "  %-40s %6d" $cause [dict get $counts $cause]]
}
