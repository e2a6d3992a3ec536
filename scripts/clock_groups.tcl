source [file join [file dirname [info script]] metrics_common.tcl]
require {DESIGN_DATA SDC CLOCK CORNER}
set_thread_count 2
read_corner_libraries $::env(CORNER)
read_design $::env(DESIGN_DATA)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  require_files [list $::env(SPEF)]
  read_spef $::env(SPEF)
  set source "extracted, $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set source "estimated from placement"
}

set block [ord::get_db_block]
set clock [get_clocks $::env(CLOCK)]
if {![llength $clock]} {
  puts "FAIL no clock $::env(CLOCK) in $::env(SDC)"
  exit 1
}
puts "clock groups of [$block getName], $::env(DESIGN_DATA), [dict get {slow SS typical TT fast FF} $::env(CORNER)], parasitics $source"

lassign [clock_sinks $clock] registers macros untimed
if {[llength $untimed]} {
  fail "[llength $untimed] clock pins have no clock arrival, first [lindex $untimed 0]"
}
if {![dict size $registers]} {
  puts "FAIL no register is clocked by $::env(CLOCK)"
  exit 1
}
set mean [mean_insertion $registers]

# A register's group is its first level of hierarchy. Stations are split
# by die half, because each edge has its own, and registers of the top
# level itself form one group.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
proc group_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] == 1} {
    return "(top level)"
  }
  set group [lindex $parts 0]
  if {[string match "*stations*" $group]} {
    set box [[$::block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    append group [expr {$x < $::middle ? " west" : " east"}]
  }
  return $group
}

set groups {}
dict for {name arrival} $registers {
  dict lappend groups [group_of $name] [lindex $arrival 0]
}
foreach pin [dict keys $macros] {
  set master [[[$block findInst [file dirname $pin]] getMaster] getName]
  dict lappend groups "macro $master" [lindex [dict get $macros $pin] 0]
}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [$pin instance]
  if {![get_property $cell is_clock_gate]} continue
  set arrival [insertion $pin]
  if {$arrival ne ""} {
    dict lappend groups "clock gates" [lindex $arrival 0]
  }
}

puts [format "registers %d, mean insertion %.1f ps" [dict size $registers] $mean]
puts [format "%-34s %7s %8s %8s %8s %8s" group sinks earliest mean latest "mean-all"]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set group_mean [expr {$total / [llength $values]}]
  puts [format "%-34s %7d %8.1f %8.1f %8.1f %+8.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $group_mean [tcl::mathfunc::max {*}$values] [expr {$group_mean - $mean}]]
}

# The clock gates' enables are timed as setup checks at the gate, with the
# uncertainty and the derates; the worst of them is reported.
set enables 0
set worst_enable ""
foreach pin [get_pins -hierarchical */CLK] {
  set cell [$pin instance]
  if {![get_property $cell is_clock_gate]} continue
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input is_clock]} continue
    if {[sta::pin_sim_logic_value $input] in {0 1}} continue
    set slack [get_property $input slack_max]
    if {![string is double -strict $slack]} continue
    incr enables
    if {$worst_enable eq "" || $slack < [lindex $worst_enable 0]} {
      set worst_enable [list $slack [get_full_name $input]]
    }
  }
}
if {$enables} {
  puts [format "clock gate enables %d, worst setup slack %.1f ps at %s" $enables {*}$worst_enable]
} else {
  puts "clock gate enables 0 with a setup check"
}

# scan hops
# Each scan input is followed back over buffers, delay cells and inverters
# to the register that drives it. The hop's skew is the capture clock's
# arrival less the launch clock's, which hold has to cover.
proc driver_register {pin} {
  trace_back [$pin getNet]
}

proc trace_back {net} {
  lassign [trace_back_to $net] kind name
  expr {$kind eq "register" ? $name : ""}
}

# {register NAME}, {block INSTANCE/PIN} or {} for what drives the net
proc trace_back_to {net} {
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return [list block "[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"]
    }
    if {[string match "SDF*" $master] || [string match "DFF*" $master]} {
      return [list register [string map {\\ {}} [$inst getName]]]
    }
    if {![string match "BUF*" $master] && ![string match "HB*" $master] && ![string match "INV*" $master]} {
      return ""
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set hops 0
set bins [dict create "under 0" 0 "0 to 5" 0 "5 to 10" 0 "10 to 20" 0 "20 and more" 0]
set worst -1e9
set worst_hop ""
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  set capture [string map {\\ {}} [$inst getName]]
  if {![dict exists $registers $capture]} continue
  set launch [driver_register [$inst findITerm SI]]
  if {$launch eq "" || ![dict exists $registers $launch]} continue
  set skew [expr {[lindex [dict get $registers $capture] 0] - [lindex [dict get $registers $launch] 0]}]
  incr hops
  if {$skew < 0} {
    dict incr bins "under 0"
  } elseif {$skew < 5} {
    dict incr bins "0 to 5"
  } elseif {$skew < 10} {
    dict incr bins "5 to 10"
  } elseif {$skew < 20} {
    dict incr bins "10 to 20"
  } else {
    dict incr bins "20 and more"
  }
  if {$skew > $worst} {
    set worst $skew
    set worst_hop "$launch to $capture"
  }
}
if {$hops == 0} {
  fail "no scan hop between registers of $::env(CLOCK) was found"
} else {
  puts "scan hops $hops, capture clock later than launch by, ps:"
  dict for {bin count} $bins {
    puts [format "  %-12s %7d" $bin $count]
  }
  puts [format "  worst %.1f ps, %s" $worst $worst_hop]
}

# Scan ports: each scan input is followed forward over buffers, delay cells
# and inverters to the register or block pin that it reaches, and each scan
# output back to its register. The port's budget counts from the mean, so
# an input's hold needs the first register's offset from the mean, and an
# output's the last register's.
proc trace_forward {net} {
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [string map {\\ {}} [$inst getName]]
      if {[$master isBlock]} {
        return [list block "$name/[[$iterm getMTerm] getName]"]
      }
      if {[string match "SDF*" [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list register $name]
      }
      if {[string match "BUF*" [$master getName]] || [string match "HB*" [$master getName]] ||
          [string match "INV*" [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            set next [$out getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

foreach side {input output} {
  set offsets {}
  set blocks {}
  set other {}
  set lost {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match "scan_[string map {input in output out} $side]*" $port]} continue
    if {$side eq "input"} {
      set found [trace_forward [$bterm getNet]]
    } else {
      set found [trace_back_to [$bterm getNet]]
    }
    lassign $found kind name
    if {$kind eq "block"} {
      lappend blocks "$port, $name"
    } elseif {$kind eq "register" && [dict exists $registers $name]} {
      lappend offsets [list [expr {[lindex [dict get $registers $name] 0] - $mean}] $port $name]
    } elseif {$kind eq "register"} {
      lappend other "$port, $name"
    } else {
      lappend lost $port
    }
  }
  if {[llength $offsets]} {
    set offsets [lsort -real -index 0 $offsets]
    set first [lindex $offsets 0]
    set last [lindex $offsets end]
    puts [format "scan %ss %d at registers, their clock from the mean %+.1f ps (%s, %s) to %+.1f ps (%s, %s)" \
      $side [llength $offsets] {*}$first {*}$last]
  }
  if {[llength $blocks]} {
    puts "scan ${side}s [llength $blocks] at block pins, whose registers the block's own report gives, first [lindex $blocks 0]"
  }
  if {[llength $other]} {
    puts "scan ${side}s [llength $other] at registers of another clock, first [lindex $other 0]"
  }
  if {[llength $lost]} {
    puts "scan ${side}s [llength $lost] reach no register or block pin, first [lindex $lost 0]"
  }
}
finish clock_groups
