source [file join [file dirname [info script]] metrics_common.tcl]
require {DESIGN_DATA UTILIZATION_LIMIT}
read_design $::env(DESIGN_DATA)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# cell and macro area by kind
set area [dict create logic 0.0 tap 0.0 macro 0.0 fill 0.0]
set count [dict create logic 0 tap 0 macro 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getType] {
    BLOCK* {set kind macro}
    CORE_SPACER {set kind fill}
    CORE_WELLTAP {set kind tap}
    default {set kind logic}
  }
  dict set area $kind [expr {[dict get $area $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr count $kind
}

# Fill and decap cells fill what is left after placement, so they are left out.
set used [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area macro]}]
set percent [expr {100.0 * $used / $core_area}]
puts [format "design %s, %s" [$block getName] $::env(DESIGN_DATA)]
puts [format "core %.2f x %.2f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
foreach kind {logic tap macro fill} {
  puts [format "%-6s %7d instances %10.1f um2 %5.1f%%" $kind [dict get $count $kind] [dict get $area $kind] \
    [expr {100.0 * [dict get $area $kind] / $core_area}]]
}
puts [format "utilization %.2f%% (cells, taps and macros), limit %s%%" $percent $::env(UTILIZATION_LIMIT)]
if {$percent > $::env(UTILIZATION_LIMIT)} {
  fail [format "utilization %.2f%% is above %s%%" $percent $::env(UTILIZATION_LIMIT)]
}
finish metrics_utilization
