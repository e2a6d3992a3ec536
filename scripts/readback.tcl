source [file join [file dirname [info script]] handoff_common.tcl]
require {PART DESIGN HANDOFF RULES}
set design $::env(DESIGN)
set handoff $::env(HANDOFF)
if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}
set corners {slow typical fast}
set modes {func shift}
set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}

# Runs one read. A read that stops, or that warns or errs on a line it
# can't take, fails the file. Messages that match expected are no fault.
proc read_view {file script {expected {}}} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set complaints 0
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line] && ($expected eq "" || ![regexp $expected $line])} {
      incr complaints
    }
  }
  if {$code || $complaints} {
    fail "[file tail $file] was not read cleanly"
    foreach line [lrange [split [string trim "$text\n[expr {$code ? $message : {}}]"] \n] 0 4] {
      puts "  $line"
    }
    return 0
  }
  puts "read [file tail $file] at [elapsed]"
  return 1
}

proc present {view} {
  set path $::handoff/$view
  expr {[file isfile $path] && [file size $path] > 0}
}

# views
set models [extraction_models $::env(RULES)]
set views [list $design.gds $design.odb $design.lef $design.v $design.physical.v]
foreach corner $corners {
  lappend views ${design}_$corner.lib
}
foreach model $models {
  lappend views ${design}_rc$model.spef
}
foreach mode $modes {
  lappend views $design.$mode.sdc
}
foreach view $views {
  if {![present $view]} {
    fail "$view is missing"
  }
}
puts "views in $handoff: [llength $views] expected"

if {$::env(PART) eq "layout"} {
  require {LEFS FLOORPLAN}

  # GDS stream header
  if {[present $design.gds]} {
    set file [open $handoff/$design.gds rb]
    binary scan [read $file 4] SS length record
    close $file
    if {$length != 6 || $record != 2} {
      fail "$design.gds does not start with a GDS header"
    }
  }

  require_files $::env(LEFS)
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(BLOCKS)]} {
    foreach {name folder} $::env(BLOCKS) {
      if {![file isfile $folder/$name.lef] || ![read_view $folder/$name.lef [list read_lef $folder/$name.lef]]} {
        fail "$name.lef of the block $name is missing or unread"
        exit 1
      }
    }
  }
  if {![present $design.lef] || ![read_view $design.lef [list read_lef $handoff/$design.lef]]} {
    puts "readback $design layout: $failures failed"
    exit 1
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$design.lef has no macro $design"
    exit 1
  }

  # physical netlist against every LEF read
  # No Liberty is read here, so every master is reported without one.
  if {![present $design.physical.v] || ![read_view $design.physical.v {
    read_verilog $handoff/$design.physical.v
    link_design $design
  } {ORD-2011\] LEF master \S+ has no liberty cell}]} {
    puts "readback $design layout: $failures failed"
    exit 1
  }
  set block [ord::get_db_block]
  set cells 0
  set physical 0
  foreach inst [$block getInsts] {
    incr cells
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      incr physical
    }
  }
  puts "physical netlist: $cells cells, $physical of them taps, fill and decap"
  if {!$physical} {
    fail "$design.physical.v has no taps, fill or decap"
  }

  # pins of the abstract: side and layer from the floorplan
  source $::env(FLOORPLAN)
  set width [$master getWidth]
  set height [$master getHeight]
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "$name has no pin in $design.lef"
      continue
    }
    set edges {}
    set pin_layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= 0} {
          lappend edges west
        } elseif {[$box xMax] >= $width} {
          lappend edges east
        } elseif {[$box yMin] <= 0} {
          lappend edges south
        } elseif {[$box yMax] >= $height} {
          lappend edges north
        } else {
          continue
        }
        lappend pin_layers $layer
      }
    }
    set edges [lsort -unique $edges]
    set pin_layers [lsort -unique $pin_layers]
    if {![llength $edges]} {
      fail "$name has no shape on the edge of $design.lef"
      continue
    }
    set wanted ""
    foreach {edge patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name] && $wanted eq ""} {
          set wanted $edge
        }
      }
    }
    if {$wanted ne "" && $edges ne [list $wanted]} {
      fail "$name is on the [join $edges { and }] side, the floorplan has it $wanted"
    }
    foreach {pattern allowed} $layers {
      if {[string match $pattern $name]} {
        foreach layer $pin_layers {
          if {$layer ni $allowed} {
            fail "$name is on $layer, outside the floorplan's layers"
          }
        }
        break
      }
    }
    incr checked
  }
  set supplies {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      lappend supplies $type
    } elseif {[$block findBTerm [$mterm getName]] eq "NULL"} {
      fail "[$mterm getName] in $design.lef is no port of the netlist"
    }
  }
  foreach type {POWER GROUND} {
    if {$type ni $supplies} {
      fail "$design.lef has no $type pin"
    }
  }
  puts [format "abstract %.2f x %.2f um, %d signal pins checked, %d supply pins" \
    [expr {$width / double([$block getDbUnitsPerMicron])}] [expr {$height / double([$block getDbUnitsPerMicron])}] \
    $checked [llength $supplies]]

  if {$failures} {
    puts "readback $design layout: $failures failed"
    exit 1
  }
  puts "readback $design layout: passes"
  finish
}

require REPORT

# libraries at each corner
# The kit's cells come first, because the first library read sets the time
# unit, and the memories' views are in nanoseconds.
set ready {}
foreach corner $corners {
  dict set ready $corner [kit_libraries $corner]
  foreach library [dict get $ready $corner] {
    read_liberty $library
  }
}
set memories {}
if {[info exists ::env(MEMORIES)]} {
  foreach memory $::env(MEMORIES) {
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$memory.lib
    read_liberty $library
    lappend memories $library
  }
}
foreach corner $corners {
  set libraries [dict get $ready $corner]
  set usable 1
  if {[info exists ::env(BLOCKS)]} {
    foreach {name folder} $::env(BLOCKS) {
      set library $folder/${name}_$corner.lib
      if {![file isfile $library]} {
        fail "[file tail $library] of $name is missing"
        set usable 0
      } elseif {[read_view $library [list read_liberty $library]]} {
        lappend libraries $library
      } else {
        set usable 0
      }
    }
  }
  if {$usable} {
    dict set ready $corner [concat $libraries $memories]
  } else {
    dict unset ready $corner
  }
}

# netlist
if {![present $design.v] || ![read_view $design.v {
  read_verilog $handoff/$design.v
  link_design -no_black_boxes $design
}]} {
  puts "readback $design timing: $failures failed"
  exit 1
}
puts "netlist: [llength [get_cells *]] cells, [llength [get_ports *]] ports"

# The model is read after the link, so that the netlist's module of the
# same name is the one linked.
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
foreach corner $corners {
  set library $handoff/${design}_$corner.lib
  if {[present ${design}_$corner.lib] && [read_view $library [list read_liberty $library]]} {
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cell]} {
      fail "${design}_$corner.lib has no cell $design"
      continue
    }
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin is_bus]} {
        lappend pins [get_full_name $pin]
      }
    }
    if {[lsort $pins] ne $ports} {
      fail "${design}_$corner.lib has [llength $pins] pins, the netlist [llength $ports] ports"
    }
  }
}

# parasitics
set parasitics {}
foreach model $models {
  if {[present ${design}_rc$model.spef] && [read_view ${design}_rc$model.spef [list read_spef -name rc$model $handoff/${design}_rc$model.spef]]} {
    lappend parasitics rc$model
  }
}

# Every driver with a load must have parasitics. Outputs that drive
# nothing, such as the unused carry of a half adder, have no net to annotate.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {{} NULL}} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne $name && [get_property $other direction] ne "output"} {
      return 1
    }
  }
  llength [get_ports -quiet -of_objects $net -filter "direction == output"]
}

foreach name $parasitics {
  sta::redirect_string_begin
  report_parasitic_annotation -name $name -report_unannotated
  set text [sta::redirect_string_end]
  set counts {}
  set drivers {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> number]} {
      set kind none
      dict set counts none $number
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> number]} {
      set kind partial
      dict set counts partial $number
    } elseif {[string trim $line] ne "" && $kind ne ""} {
      dict lappend drivers $kind [string trim $line]
    }
  }
  foreach kind {none partial} {
    if {![dict exists $counts $kind]} {
      fail "the annotation report of $name has no count of $kind drivers"
      continue
    }
    set names [expr {[dict exists $drivers $kind] ? [dict get $drivers $kind] : {}}]
    if {[llength $names] != [dict get $counts $kind]} {
      fail "the annotation report of $name lists [llength $names] $kind drivers, its count is [dict get $counts $kind]"
      continue
    }
    set loaded {}
    foreach driver $names {
      if {[has_loads $driver]} {
        lappend loaded $driver
      }
    }
    puts "drivers without parasitics in $name ($kind): [llength $names], [expr {[llength $names] - [llength $loaded]}] with no load, at [elapsed]"
    if {[llength $loaded]} {
      fail "[llength $loaded] drivers with loads have [expr {$kind eq {none} ? {no} : {partial}}] parasitics in $name"
      foreach driver [lrange $loaded 0 4] {
        puts "  $driver"
      }
    }
  }
}

# constraints
# A shipped SDC stands alone: it may neither read another file nor call
# the sign-off helpers that the project's constraints source.
set constrained {}
foreach mode $modes {
  set sdc $handoff/$design.$mode.sdc
  if {![present $design.$mode.sdc]} {
    continue
  }
  set file [open $sdc]
  set number 0
  set outside 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(source|include|read_sdc|package|load|exec)\M} $line] ||
        [regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $line]} {
      if {[incr outside] == 1} {
        fail "$design.$mode.sdc does not stand alone, line $number: [string range $line 0 79]"
      }
    }
  }
  close $file
  if {[read_view $sdc [list read_sdc -mode $mode $sdc]]} {
    lappend constrained $mode
  }
}

# scenes
# Each mode is timed at SS and at FF. The typical views are read and
# checked, not timed.
set scenes {}
foreach mode $constrained {
  foreach corner {slow fast} {
    if {![dict exists $ready $corner]} {
      fail "$mode is not timed at $corner, its views are unread"
      continue
    }
    foreach name $parasitics {
      set scene ${mode}_$corner
      if {[llength $parasitics] > 1} {
        append scene _$name
      }
      define_scene $scene -mode $mode -liberty [dict get $ready $corner] -spef $name
      lappend scenes $scene
    }
  }
}
if {![llength $scenes]} {
  fail "no mode, corner and parasitics to time"
  puts "readback $design timing: $failures failed"
  exit 1
}

# worst paths
set report $::env(REPORT)
close [open $report w]
puts [format "%-24s %12s %12s" scene "setup (ps)" "hold (ps)"]
foreach scene $scenes {
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scenes [get_scenes $scene] -sort_by_slack]
    if {[llength $paths]} {
      lappend slacks [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    } else {
      lappend slacks none
    }
  }
  puts [format "%-24s %12s %12s   at %s" $scene {*}$slacks [elapsed]]
}
foreach mode $constrained {
  foreach side {max min} {
    report_checks -path_delay $side -scenes [get_scenes -modes $mode *] -format full_clock_expanded -digits 2 >> $report
  }
}
puts "worst setup and hold paths of each mode in $report at [elapsed]"

if {$failures} {
  puts "readback $design timing: $failures failed"
  exit 1
}
puts "readback $design timing: passes"
finish
