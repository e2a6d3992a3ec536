set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach name {LEFS DEF RULES CONFIG} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(RULES)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers in the settings and in the limits
set config [read [open $::env(CONFIG)]]
foreach {variable expected} [list MIN_ROUTING_LAYER [lindex $routing 0] MAX_ROUTING_LAYER [lindex $routing 1]] {
  if {![regexp -line "^export $variable = (\\S+)" $config -> found]} {
    fail "$variable is not set in $::env(CONFIG)"
  } elseif {$found ne $expected} {
    fail "$variable is $found, the floorplan allows $expected"
  }
}
set limit_text [read [open $limits]]
if {![regexp {top_layer = "(\w+)"} $limit_text -> top_layer]} {
  fail "$limits gives no top routing layer"
} elseif {$top_layer ne [lindex $routing 1]} {
  fail "signal routing ends on [lindex $routing 1], the limits allow $top_layer"
}

# outline: width to height, and the die area against the limits' goal
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_area [expr {$die_width * $die_height}]
puts [format "die %.2f x %.2f um, %.2f:1, %.0f um2" $die_width $die_height [expr {$die_width / $die_height}] $die_area]
if {[info exists aspect]} {
  set ratio [expr {$die_width / $die_height}]
  if {$ratio < [lindex $aspect 0] || $ratio > [lindex $aspect 1]} {
    fail [format "the die is %.2f:1, the floorplan allows %s:1 to %s:1" $ratio {*}$aspect]
  }
}
set area_goals [regexp -all -inline {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $limit_text]
if {![llength $area_goals]} {
  fail "$limits gives no die area goal"
} elseif {$die_area > [lindex $area_goals 1]} {
  fail [format "the die is %.0f um2, the limits allow %s" $die_area [lindex $area_goals 1]]
}

# utilization
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {$cell_area / $core_area}]
puts [format "utilization %.1f%%" [expr {100 * $used}]]
if {$used < [lindex $utilization 0] || $used > [lindex $utilization 1]} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $used}] \
    [expr {100 * [lindex $utilization 0]}] [expr {100 * [lindex $utilization 1]}]]
}

# macros: inside the die, apart, in their orientation
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] lies outside the die"
  }
  foreach {pattern wanted} $orientation {
    if {[string match $pattern [$inst getName]]} {
      if {[$inst getOrient] ne $wanted} {
        fail "[$inst getName] is [$inst getOrient], the floorplan has $wanted"
      }
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$inst getName] < [$other getName] &&
        [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] &&
        [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# keep-outs: no cell within the halo of a macro
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo_dbu + 1}]
  set right [expr {[$box xMax] + $halo_dbu - 1}]
  set bottom [expr {[$box yMin] - $halo_dbu + 1}]
  set top [expr {[$box yMax] + $halo_dbu - 1}]
  set inside 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside cells lie within $halo um of [$inst getName]"
  }
}

# plain channels between blocks that stand in a row
if {[info exists channels]} {
  lassign $channels pattern least most
  set row {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
  }
  set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [[lindex $row [expr {$i - 1}]] getBBox]
    set east [[lindex $row $i] getBBox]
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    if {$gap < $least || $gap > $most} {
      fail [format "channel %d is %.2f um wide, the floorplan allows %s to %s" $i $gap $least $most]
    }
    set inside 0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [$west xMax] && [$cell_box xMin] < [$east xMin] &&
          [$cell_box yMax] > [$west yMin] && [$cell_box yMin] < [$west yMax]} {
        incr inside
      }
    }
    if {$inside} {
      fail "$inside cells stand in channel $i"
    }
  }
}

# pins: side and layer
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "$name has no pin"
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$pin_box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$pin_box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$pin_box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$pin_box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  set wanted ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq ""} {
    set wanted any
  }
  if {[$bterm getSigType] eq "SIGNAL" && $wanted ne "any" && $wanted ne $side} {
    if {[incr misplaced] <= 10} {
      fail "$name is on the $side side, the floorplan has it $wanted"
    }
  }
  foreach {pattern allowed} $layers {
    if {[string match $pattern $name]} {
      if {$layer ni $allowed} {
        if {[incr misplaced] <= 10} {
          fail "$name is on $layer, the floorplan allows $allowed"
        }
      }
      break
    }
  }
}
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins misplaced"
}

# scan chains
proc scan_inputs {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $found [dict keys $seen]]
}

set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
foreach {group range} $chains {
  set lengths {}
  for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      fail "chain $chain has no scan_in or scan_out port"
      continue
    }
    set length 0
    set last ""
    set net [$input getNet]
    while 1 {
      lassign [scan_inputs $net] next reached
      if {[llength $next] != 1} break
      set last [lindex $next 0]
      incr length
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL" || $length > $scan_flops} break
    }
    if {[llength $next] > 1} {
      fail "chain $chain branches after $length flip-flops"
    }
    if {[$output getNet] ni $reached} {
      fail "chain $chain does not reach scan_out\[$chain\] after $length flip-flops"
    }
    if {$last ne "" && [regexp {\.stage1(\$.*)?$} [string map {\\ {}} [$last getName]]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr chained $length
  }
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "chains $group: [llength $lengths], $shortest to $longest flip-flops"
    if {$longest - $shortest > max(2, 0.01 * $longest)} {
      fail "chains $group range from $shortest to $longest flip-flops"
    }
  }
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flip-flops are in a chain"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] faults in $::env(DEF)"
  exit 1
}
puts "check_floorplan: $::env(DEF) passes"
exit 0
