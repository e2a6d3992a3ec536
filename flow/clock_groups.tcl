# Prints each group's clock arrival at the clock pins of its registers, on
# the estimates of the step, so that a tree can be judged where it is built.
proc report_clock_groups {title groups} {
  set all {}
  foreach {name pins} $groups {
    foreach pin $pins {
      lappend all [get_property $pin arrival_max_rise]
    }
  }
  set total 0.0
  foreach value $all {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / max(1, [llength $all])}]
  puts "clock groups, $title: mean arrival [format %.1f $mean] ps"
  foreach {name pins} $groups {
    set values {}
    foreach pin $pins {
      lappend values [get_property $pin arrival_max_rise]
    }
    if {![llength $values]} {
      error "clock group $name has no clock pins"
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "  %-28s %6d pins, %7.1f to %7.1f ps, mean %+6.1f ps" $name [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values] - $mean}]]
  }
}

proc clock_pins {cells} {
  get_pins -quiet -of_objects $cells -filter "direction == input && is_clock == 1"
}

proc register_clock_pins {pattern} {
  clock_pins [get_cells -quiet -filter "is_sequential == 1 && is_clock_gate == 0" $pattern]
}
