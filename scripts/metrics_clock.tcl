source [file join [file dirname [info script]] metrics_common.tcl]
require {DESIGN_DATA SDC CLOCK PORT_SKEW_PCT REGISTER_SKEW_PCT}
set_thread_count 2
# CORNER is slow (the default) or fast
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  puts "FAIL CORNER is $corner, not slow or fast"
  exit 1
}
set process [dict get {slow SS fast FF} $corner]
read_corner_libraries $corner
read_design $::env(DESIGN_DATA)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The SDC's loads are set after the first read of the parasitics, so they
# are read again behind it.
proc parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    require_files [list $::env(SPEF)]
    read_spef $::env(SPEF)
    return "extracted, $::env(SPEF)"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}
parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set source [parasitics]

set clock [get_clocks $::env(CLOCK)]
if {![llength $clock]} {
  puts "FAIL no clock $::env(CLOCK) in $::env(SDC)"
  exit 1
}
set period [get_property $clock period]
puts "design [[ord::get_db_block] getName], $::env(DESIGN_DATA), $process, parasitics $source"

lassign [clock_sinks $clock] registers macros untimed
if {[llength $untimed]} {
  fail "[llength $untimed] clock pins have no clock arrival, first [lindex $untimed 0]"
}
if {![dict size $registers]} {
  puts "FAIL no register is clocked by $::env(CLOCK)"
  exit 1
}

# registers on port paths
# Ports held by case analysis, such as the scan enable, are static in a mode
# and reach every scan flip-flop, so they are left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ni {0 1}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[$pin is_top_level_port]} continue
  set name [get_full_name [$pin instance]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name 1
  }
}

# figures
set mean [mean_insertion $registers]
set names [lsort -real -index {1 0} -stride 2 $registers]
set earliest [lindex $names 0]
set latest [lindex $names end-1]
set least [lindex [dict get $registers $earliest] 0]
set most [lindex [dict get $registers $latest] 0]
set skew [expr {$most - $least}]
puts [format "clock %s, period %.2f ps" $::env(CLOCK) $period]
puts [format "registers %d, insertion %.1f to %.1f ps, mean %.1f ps" [dict size $registers] $least $most $mean]
puts [format "  earliest %s, latest %s" $earliest $latest]
puts [format "register skew %.1f ps (latest minus earliest)" $skew]

set port_bound [expr {$::env(PORT_SKEW_PCT) / 100.0 * $period}]
if {![dict size $port_registers]} {
  fail "no register lies on a port path"
} else {
  set offsets {}
  set arrivals {}
  foreach name [dict keys $port_registers] {
    set arrival [lindex [dict get $registers $name] 0]
    lappend arrivals $arrival
    lappend offsets [list [expr {abs($arrival - $mean)}] $name]
  }
  lassign [lindex [lsort -real -index 0 -decreasing $offsets] 0] worst worst_name
  set over [llength [lmap entry $offsets {expr {[lindex $entry 0] > $port_bound ? 1 : [continue]}}]]
  puts [format "port registers %d, insertion %.1f to %.1f ps" [dict size $port_registers] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  puts [format "port register skew %.1f ps from the mean (%s), limit %.2f ps, %d over" $worst $worst_name $port_bound $over]
  if {$worst > $port_bound} {
    fail [format "port register %s is %.1f ps from the mean clock arrival, more than %.2f ps" $worst_name $worst $port_bound]
  }
}

# Paths between registers are timed with the tree as built, so their skew is
# judged by slack. The bound on all registers only catches a broken tree, and
# is the spread that the port window would allow on both sides of the mean.
set register_bound [expr {$::env(REGISTER_SKEW_PCT) / 100.0 * $period}]
puts [format "register skew limit %.2f ps" $register_bound]
if {$skew > $register_bound} {
  fail [format "register skew %.1f ps is more than %.2f ps" $skew $register_bound]
}

foreach pin [lsort [dict keys $macros]] {
  lassign [dict get $macros $pin] arrival early late
  puts [format "macro %-40s insertion %.1f ps (%.1f to %.1f), %+.1f ps from the register mean" $pin $arrival $early $late \
    [expr {$arrival - $mean}]]
}

# Copies of one macro must see one clock: the slices meet each other at
# their lanes, and the header buffer's two SRAM banks are read together. So
# the clock pins of a master's copies must lie within MACRO_SPREAD_PS of
# each other, where it is set.
if {[info exists ::env(MACRO_SPREAD_PS)] && $::env(MACRO_SPREAD_PS) ne ""} {
  set copies {}
  foreach pin [dict keys $macros] {
    set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    dict lappend copies $master [lindex [dict get $macros $pin] 0]
  }
  foreach master [lsort [dict keys $copies]] {
    set arrivals [lsort -real [dict get $copies $master]]
    if {[llength $arrivals] < 2} continue
    set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    puts [format "copies of %s: %d clock pins, %.1f ps apart, limit %.2f ps" $master [llength $arrivals] $spread \
      $::env(MACRO_SPREAD_PS)]
    if {$spread > $::env(MACRO_SPREAD_PS)} {
      fail [format "the %d copies of %s have clock pins %.1f ps apart, more than %.2f ps" [llength $arrivals] $master \
        $spread $::env(MACRO_SPREAD_PS)]
    }
  }
}

# Hardened blocks give their own tree's delay in their views.
report_clock_latency -clock $clock -include_internal_latency -digits 1
finish metrics_clock
