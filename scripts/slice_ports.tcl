source [file join [file dirname [info script]] metrics_common.tcl]
require {DESIGN_DATA SDC CLOCK CLOCKS BLOCK PORT_GROUPS TABLE PATHS}
set_thread_count 2
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_corner_libraries $corner
read_design $::env(DESIGN_DATA)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A routed top is timed with its extracted parasitics (SPEF). A placed one
# has its wires estimated from the placement; the SDC's loads are set after
# the first estimate, so it is made again behind them.
set spef [expr {[info exists ::env(SPEF)] ? [string trim $::env(SPEF)] : ""}]
if {$spef ne ""} {
  require_files [list $spef]
} else {
  estimate_parasitics -placement
}
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted from $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# The block's own constraints add the uncertainty to its side of each port,
# so it is taken off here to leave the outside alone.
set clock [get_clocks $::env(CLOCK)]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set period [get_property $clock period]

set mean 0.0
if {$::env(CLOCKS) eq "propagated"} {
  lassign [clock_sinks $clock] registers
  set mean [mean_insertion $registers]
}

# block pins from the block's LEF, in every copy
set block [ord::get_db_block]
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BLOCK)} {
    lappend copies $inst
  }
}
if {![llength $copies]} {
  puts "FAIL no instance of $::env(BLOCK) in $::env(DESIGN_DATA)"
  exit 1
}
set terms {}
foreach mterm [[[lindex $copies 0] getMaster] getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    dict set terms [$mterm getName] [$mterm getIoType]
  }
}

proc worst {values pick} {
  # an untimed pin reads as infinite
  set numbers {}
  foreach value $values {
    if {[string is double -strict $value] && abs($value) < 1e30} {
      lappend numbers $value
    }
  }
  if {![llength $numbers]} {
    return ""
  }
  tcl::mathfunc::$pick {*}$numbers
}

# Input delay is the latest arrival at the pin, and output delay the period
# less the required time at the pin, both from the mean clock arrival. The
# minimum input delay is the earliest arrival, and the minimum output delay
# the mean clock arrival less the hold required time at the pin.
set table [open $::env(TABLE) w]
puts $table "copy\tpin\tdirection\tlate_ps\tearly_ps"
set groups {}
set early_groups {}
set missing {}
foreach inst $copies {
  set name [$inst getName]
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    dict set pins [get_property $pin name] $pin
  }
  dict for {term direction} $terms {
    if {![dict exists $pins $term]} {
      lappend missing $name/$term
      continue
    }
    set pin [dict get $pins $term]
    if {[get_property $pin is_clock]} continue
    if {$direction eq "INPUT"} {
      set late [worst [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] max]
      set early [worst [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] min]
      if {$late ne ""} {
        set late [expr {$late - $mean}]
        set early [expr {$early - $mean}]
      }
    } else {
      set required [worst [list [get_property $pin required_max_rise] [get_property $pin required_max_fall]] min]
      set late [expr {$required eq "" ? "" : $period - ($required - $mean)}]
      set hold_required [worst [list [get_property $pin required_min_rise] [get_property $pin required_min_fall]] max]
      set early [expr {$hold_required eq "" ? "" : $mean - $hold_required}]
    }
    foreach value {late early} {
      if {[set $value] ne ""} {
        set $value [format %.1f [set $value]]
      }
    }
    puts $table "$name\t$term\t[string tolower $direction]\t$late\t$early"
    foreach pattern $::env(PORT_GROUPS) {
      if {[string match $pattern $term]} {
        if {$late ne "" && (![dict exists $groups $pattern $direction] || $late > [lindex [dict get $groups $pattern $direction] 0])} {
          dict set groups $pattern $direction [list $late $pin]
        }
        if {$early ne "" && (![dict exists $early_groups $pattern $direction] || $early < [lindex [dict get $early_groups $pattern $direction] 0])} {
          dict set early_groups $pattern $direction [list $early $pin]
        }
        break
      }
    }
  }
}
close $table
if {[llength $missing]} {
  fail "[llength $missing] pins of the LEF are not in the timing view, first [lindex $missing 0]"
}

# the worst path of each group and direction
set paths [open $::env(PATHS) w]
puts $paths "top $::env(DESIGN_DATA), clocks $::env(CLOCKS), wires $parasitics, mean clock arrival [format %.1f $mean] ps, uncertainty taken off"
close $paths
dict for {pattern sides} $groups {
  dict for {direction entry} $sides {
    lassign $entry late pin
    set paths [open $::env(PATHS) a]
    puts $paths "\n$pattern, [string tolower $direction], [get_full_name $pin], $late ps"
    close $paths
    report_checks -through $pin -path_delay max -digits 1 >> $::env(PATHS)
  }
}
# the earliest path of each group and direction
dict for {pattern sides} $early_groups {
  dict for {direction entry} $sides {
    lassign $entry early pin
    set paths [open $::env(PATHS) a]
    puts $paths "\n$pattern, [string tolower $direction], [get_full_name $pin], minimum $early ps"
    close $paths
    report_checks -through $pin -path_delay min -digits 1 >> $::env(PATHS)
  }
}
# pins asked for by name, both ways
if {[info exists ::env(TRACE_PINS)]} {
  foreach name $::env(TRACE_PINS) {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      fail "traced pin $name is not in the design"
      continue
    }
    foreach delay {max min} {
      set paths [open $::env(PATHS) a]
      puts $paths "\ntraced, [get_full_name $pin], $delay"
      close $paths
      report_checks -through $pin -path_delay $delay -digits 1 >> $::env(PATHS)
    }
  }
}
puts [format "measured %d pins on %d copies of %s at %s, wires %s, mean clock arrival %.1f ps, period %.1f ps" \
  [dict size $terms] [llength $copies] $::env(BLOCK) $corner $parasitics $mean $period]
finish slice_ports
