set start [clock milliseconds]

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

# the kit's LVT and SLVT cells at one corner
proc kit_libraries {corner} {
  require FLOW_HOME
  set process [dict get {slow SS typical TT fast FF} $corner]
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set found {}
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set matches [lsort [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
      if {![llength $matches]} {
        puts "FAIL no $group $vt library at $process in $folder"
        exit 1
      }
      lappend found [lindex $matches 0]
    }
  }
  return $found
}

# The memories have one view for every corner. A hardened block has one
# view a corner in its own hand-off folder.
proc macro_libraries {corner} {
  set found {}
  if {[info exists ::env(MEMORIES)]} {
    foreach memory $::env(MEMORIES) {
      lappend found $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$memory.lib
    }
  }
  if {[info exists ::env(BLOCKS)]} {
    foreach {name folder} $::env(BLOCKS) {
      lappend found $folder/${name}_$corner.lib
    }
  }
  require_files $found
  return $found
}

# model numbers in an extraction rules file
proc extraction_models {rules} {
  set file [open $rules]
  set models {}
  while {[gets $file line] >= 0} {
    if {[regexp {^DensityModel\s+(\d+)} $line -> model] && $model ni $models} {
      lappend models $model
    }
  }
  close $file
  if {![llength $models]} {
    puts "FAIL $rules has no DensityModel"
    exit 1
  }
  return $models
}

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]
}

proc finish {} {
  puts "run time [elapsed]"
  exit 0
}
