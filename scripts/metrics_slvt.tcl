source [file join [file dirname [info script]] metrics_common.tcl]
require {DESIGN_DATA SLVT_LIMIT}
read_design $::env(DESIGN_DATA)

# Fill, decap and tap cells are physical only and are left out, by LEF class
# (CORE SPACER, CORE WELLTAP), and so are macros and hardened blocks.
set counted 0
set slvt 0
set flavors {}
set excluded {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match BLOCK* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    dict incr excluded "$type [regsub {x?[0-9p]*_ASAP7_75t_.*$} [$master getName] {}]"
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    fail "[$inst getName] is a [$master getName], which names no threshold voltage"
    continue
  }
  dict incr flavors $flavor
  incr counted
  if {$flavor eq "SL"} {
    incr slvt
  }
}

puts "design [[ord::get_db_block] getName], $::env(DESIGN_DATA)"
dict for {group number} $excluded {
  puts [format "excluded %-28s %7d" $group $number]
}
dict for {flavor number} [lsort -stride 2 $flavors] {
  puts [format "cells %-4s %7d" $flavor $number]
}
if {!$counted} {
  fail "no standard cells to count"
  finish metrics_slvt
}
set percent [expr {100.0 * $slvt / $counted}]
puts [format "SLVT share %.2f%% (%d of %d standard cells), limit %s%%" $percent $slvt $counted $::env(SLVT_LIMIT)]
if {$percent > $::env(SLVT_LIMIT)} {
  fail [format "SLVT share %.2f%% is above %s%%" $percent $::env(SLVT_LIMIT)]
}
finish metrics_slvt
