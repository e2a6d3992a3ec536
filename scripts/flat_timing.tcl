source [file join [file dirname [info script]] metrics_common.tcl]
require {CORNER TOP TOP_NETLIST TOP_SPEF TOP_PARASITICS BLOCK_NETLIST BLOCK_SPEF BLOCK_INSTANCES SDC CLOCKS REPORT}
require_files [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF) $::env(SDC)]
set_thread_count 2
set corner $::env(CORNER)
# setup at SS and hold at FF unless SIDE (max or min) asks for the other
set side [dict get {slow max fast min} $corner]
if {[info exists ::env(SIDE)] && $::env(SIDE) ne ""} {
  if {$::env(SIDE) ni {max min}} {
    puts "FAIL SIDE is $::env(SIDE), not max or min"
    exit 1
  }
  set side $::env(SIDE)
}
set start [clock milliseconds]

read_corner_libraries $corner
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)

read_spef $::env(TOP_SPEF)
foreach instance $::env(BLOCK_INSTANCES) {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# Before the top's tree the clocks stay ideal, because the top's clock net
# has no buffers yet. The blocks' own trees are then left out as well.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

puts "flat timing of $::env(TOP) at [dict get {slow SS fast FF} $corner], [dict get {max setup min hold} $side]"
puts "top netlist $::env(TOP_NETLIST)"
puts "top parasitics $::env(TOP_PARASITICS), read from $::env(TOP_SPEF)"
puts "block netlist $::env(BLOCK_NETLIST), parasitics $::env(BLOCK_SPEF) on $::env(BLOCK_INSTANCES)"
puts "constraints $::env(SDC)"
puts [dict get {ideal "clocks ideal, before the top's clock tree" propagated "clocks propagated"} $::env(CLOCKS)]
puts "cells [llength [get_cells -hierarchical *]]"

# parasitics
# A driver may go without parasitics only where it drives nothing or holds
# a constant (tie cells and the buffers behind them).
proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set found {}
  set kind ""
  set expected {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> number]} {
      set kind none
      dict set expected none $number
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> number]} {
      set kind partial
      dict set expected partial $number
    } elseif {[string trim $line] ne "" && $kind ne ""} {
      dict lappend found $kind [string trim $line]
    }
  }
  foreach kind {none partial} {
    if {![dict exists $expected $kind]} {
      puts "FAIL the annotation report has no count of drivers ($kind)"
      exit 1
    }
    if {![dict exists $found $kind]} {
      dict set found $kind {}
    }
    if {[llength [dict get $found $kind]] != [dict get $expected $kind]} {
      puts "FAIL the annotation report lists [llength [dict get $found $kind]] drivers ($kind), its count is [dict get $expected $kind]"
      exit 1
    }
  }
  return $found
}

proc has_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {$other ne $pin && [get_property $other direction] ne "output"} {
      return 1
    }
  }
  llength [get_ports -quiet -of_objects $net -filter "direction == output"]
}

set loose 0
dict for {kind names} [unannotated] {
  set idle 0
  set constant 0
  set open {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
      if {![llength $pin]} {
        lappend open $name
        continue
      }
      set pin [sta::get_port_pin $pin]
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr constant
    } elseif {![has_loads $pin]} {
      incr idle
    } else {
      lappend open $name
    }
  }
  puts "drivers without parasitics ($kind): [llength $names], $constant constant, $idle with no load, [llength $open] others"
  foreach name [lrange $open 0 9] {
    puts "  $name"
  }
  incr loose [llength $open]
}
if {$loose} {
  fail "$loose drivers that switch and have loads lack parasitics"
}

# paths
report_checks -path_delay $side -group_count 10 -format end
report_checks -path_delay $side -group_count 10 -digits 1 > $::env(REPORT)
puts "paths in $::env(REPORT)"
if {$::env(CLOCKS) eq "propagated"} {
  report_clock_latency -include_internal_latency -digits 1
  report_clock_skew -[dict get {max setup min hold} $side] -digits 1
}

set worst [sta::worst_slack -$side]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
puts [format "worst slack %s %.2f ps, total negative slack %.2f ps" $side $worst $total]
if {$worst < 0} {
  fail [format "%s slack %.2f ps at %s" [dict get {max setup min hold} $side] $worst [dict get {slow SS fast FF} $corner]]
}
if {[info exists ::env(ENDPOINTS_OUT)] && $::env(ENDPOINTS_OUT) ne ""} {
  write_endpoint_slacks $side $::env(ENDPOINTS_OUT)
  puts "endpoint slacks in $::env(ENDPOINTS_OUT)"
}
puts [format "run time %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
finish flat_timing
