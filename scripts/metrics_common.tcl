set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      puts "FAIL $name is not set"
      exit 1
    }
  }
}

proc require_files {paths} {
  foreach path $paths {
    if {![file isfile $path]} {
      puts "FAIL $path does not exist"
      exit 1
    }
  }
}

# a saved database, or a DEF with the LEF files in LEFS
proc read_design {path} {
  require_files [list $path]
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    require LEFS
    require_files $::env(LEFS)
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
    read_def $path
  }
}

# the flow's LVT and SLVT cells at one corner, then the macros' views in LIBERTY
proc read_corner_libraries {corner} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set found [lsort [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
      if {![llength $found]} {
        puts "FAIL no $group $vt library at $process in $folder"
        exit 1
      }
      read_liberty [lindex $found 0]
    }
  }
  if {[info exists ::env(LIBERTY)]} {
    require_files $::env(LIBERTY)
    foreach library $::env(LIBERTY) {
      read_liberty $library
    }
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc finish {name} {
  if {[llength $::failures]} {
    puts "$name: [llength $::failures] failed"
    exit 1
  }
  puts "$name: passes"
  exit 0
}

# Insertion delay is taken midway between the early and the late arrival at
# the clock pin, as the port budgets count from that mean.
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  list [expr {($early + $late) / 2.0}] $early $late
}

# flip-flops by instance and macros by clock pin, each {insertion early late},
# and the clock pins that have no arrival
proc clock_sinks {clock} {
  set block [ord::get_db_block]
  set registers {}
  set macros {}
  set untimed {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_clock_gate]} continue
    set arrival [insertion $pin]
    if {$arrival eq ""} {
      lappend untimed [get_full_name $pin]
    } elseif {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      dict set macros [get_full_name $pin] $arrival
    } else {
      dict set registers [get_full_name $cell] $arrival
    }
  }
  list $registers $macros $untimed
}

proc mean_insertion {registers} {
  set total 0.0
  foreach {name arrival} $registers {
    set total [expr {$total + [lindex $arrival 0]}]
  }
  expr {$total / [dict size $registers]}
}

# Writes "endpoint slack_ps" for every timing endpoint on SIDE (max or min)
# to PATH, and the count of endpoints without a slack as a last line.
proc write_endpoint_slacks {side path} {
  set out [open $path w]
  set unslacked 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      incr unslacked
      continue
    }
    puts $out [format "%s %.3f" [get_full_name $pin] $slack]
  }
  puts $out "# endpoints without a slack: $unslacked"
  close $out
}
