source [file join [file dirname [info script]] metrics_common.tcl]
require {DESIGN_DATA SPEF SDC CORNER RUN TABLE}
file delete $::env(TABLE)
require_files [list $::env(DESIGN_DATA) $::env(SPEF) $::env(SDC)]
if {[info exists ::env(LIBERTY)]} {
  require_files $::env(LIBERTY)
}
set corner $::env(CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  puts "FAIL CORNER is $corner, not slow or fast"
  exit 1
}
set corner_name [dict get {slow SS fast FF} $corner]
set_thread_count 2

read_corner_libraries $corner
read_design $::env(DESIGN_DATA)

# The SDC's loads are set after the first read of the parasitics, so they
# are read again behind it.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# interfaces, first match wins
set interfaces {
  clock {clk apb_pclk}
  reset {rst_n apb_presetn}
  mode {scan_en scan_mode}
  west {l2_*}
  east {wc_*}
  north {rb_*}
  apb {apb_*}
  scan_apb {scan_in\\[35\\] scan_out\\[35\\]}
  scan {scan_in* scan_out*}
}
set budgeted {west east north apb scan scan_apb}

set members {}
foreach port [get_ports *] {
  if {[[sta::get_port_pin $port] is_pwr_gnd]} continue
  set name [get_full_name $port]
  set found ""
  foreach {interface patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $interface
        break
      }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  dict lappend members $found $port
}
foreach interface $budgeted {
  if {![dict exists $members $interface]} {
    fail "no port of interface $interface"
  }
}

# port delays, as the constraints give them
# The reference pin and the values are read back from the constraints as
# loaded, after the mean clock arrival has been found.
set written [file join [file dirname $::env(TABLE)] constraints_$corner.sdc]
write_sdc $written
set delay_line {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max)( -add_delay)?}
append delay_line {( -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{([^\}]+)\}\]$}
set delays {}
set reference {}
set source [open $written]
while {[gets $source line] >= 0} {
  if {![regexp {^set_(input|output)_delay\M} $line]} continue
  if {![regexp $delay_line $line -> direction value clock side add - pin ports]} {
    fail "unparsed line in the constraints as loaded: $line"
    continue
  }
  foreach port $ports {
    dict set delays $port $direction $side $value
    dict set delays $port clock $clock
  }
  if {$pin ne ""} {
    dict set reference $clock $pin
  }
}
close $source

# budgeted ports need both bounds
set budgets {}
foreach interface $budgeted {
  if {![dict exists $members $interface]} continue
  foreach port [dict get $members $interface] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      fail "port $name is $direction"
      continue
    }
    foreach side {max min} {
      if {![dict exists $delays $name $direction $side]} {
        fail "port $name has no $side $direction delay"
        continue
      }
      dict set budgets $interface $direction $side [dict get $delays $name $direction $side] 1
    }
    if {[dict exists $delays $name clock]} {
      dict set budgets $interface $direction clock [dict get $delays $name clock] 1
    }
  }
}

# ports held by case analysis
set held {}
foreach port [expr {[dict exists $members mode] ? [dict get $members mode] : {}}] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ni {0 1}} {
    fail "mode port [get_full_name $port] is not held by case analysis"
  }
  dict set held [get_full_name $port] $value
}

# clock sinks
set sinks {}
set clock_rows {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  lassign [clock_sinks $clock] registers clock_macros untimed
  if {![dict size $registers]} {
    fail "clock $clock_name reaches no register"
    continue
  }
  if {[llength $untimed]} {
    fail "[llength $untimed] clock pins of $clock_name have no arrival, first [lindex $untimed 0]"
  }
  set mean [mean_insertion $registers]
  set arrivals [lmap {name arrival} $registers {lindex $arrival 0}]
  set pin_name ""
  if {[dict exists $reference $clock_name]} {
    set pin_name [dict get $reference $clock_name]
  }
  lappend clock_rows [list $clock_name [get_property $clock period] [dict size $registers] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] $pin_name]
  dict for {name arrival} $registers {
    dict set sinks $name [list $clock_name [lindex $arrival 0] $mean]
  }
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

# slack and port registers of each interface
set block [ord::get_db_block]
set slack_rows {}
set untimed_lines {}
set register_rows {}
foreach interface [concat $budgeted reset] {
  if {![dict exists $members $interface]} continue
  # the resets have a bound for setup and no hold check
  set sides [expr {$interface eq "reset" ? {max} : {max min}}]
  foreach direction {input output} {
    set ports [lmap port [dict get $members $interface] {
      expr {[get_property $port direction] eq $direction ? $port : [continue]}
    }]
    if {![llength $ports]} continue

    set worst {max {} min {}}
    set untimed {}
    foreach port $ports {
      set any 0
      foreach side $sides {
        set slack [get_property $port slack_$side]
        if {![timed $slack]} continue
        set any 1
        set current [dict get $worst $side]
        if {![llength $current] || $slack < [lindex $current 0]} {
          dict set worst $side [list $slack [get_full_name $port]]
        }
      }
      if {!$any} {
        lappend untimed [get_full_name $port]
      }
    }
    set timed_sides [lmap side $sides {expr {[llength [dict get $worst $side]] ? $side : [continue]}}]
    if {[llength $timed_sides] < [llength $sides]} {
      fail "$interface ${direction}s have no timed path"
      continue
    }
    lassign [dict get $worst max] setup setup_port
    lassign [dict get $worst min] hold hold_port
    lappend slack_rows [list $interface $direction [llength $ports] $setup $setup_port $hold $hold_port \
      [llength $untimed]]
    if {[llength $untimed]} {
      lappend untimed_lines "$interface ${direction}s untimed: [join $untimed {, }]"
    }

    # first registers behind the inputs, last registers before the outputs
    if {$direction eq "input"} {
      set pins [get_fanout -from $ports -endpoints_only]
    } else {
      set pins [get_fanin -to $ports -startpoints_only]
    }
    # Behind a macro the register is out of sight, so the macro is counted.
    set found {}
    set macros {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $sinks $name]} {
        dict set found $name [dict get $sinks $name]
      } elseif {[[[$block findInst $name] getMaster] isBlock]} {
        dict set macros $name 1
      }
    }
    set blocks [dict size $macros]
    if {![dict size $found]} {
      lappend register_rows [list $interface $direction 0 "" "" "" "" "" $blocks]
      continue
    }
    foreach clock_name [lsort -unique [lmap {name entry} $found {lindex $entry 0}]] {
      set arrivals {}
      set offsets {}
      dict for {name entry} $found {
        lassign $entry clock arrival mean
        if {$clock ne $clock_name} continue
        lappend arrivals $arrival
        lappend offsets [expr {abs($arrival - $mean)}]
      }
      set least [tcl::mathfunc::min {*}$arrivals]
      set most [tcl::mathfunc::max {*}$arrivals]
      lappend register_rows [list $interface $direction [llength $arrivals] $clock_name $least $most \
        [expr {$most - $least}] [tcl::mathfunc::max {*}$offsets] $blocks]
    }
  }
}

# report
proc budget {budgets interface direction side} {
  if {![dict exists $budgets $interface $direction $side]} {
    return "none"
  }
  join [lmap value [lsort -real [dict keys [dict get $budgets $interface $direction $side]]] {format %.0f $value}] ", "
}

proc table {channel title widths header rows} {
  puts $channel ".. csv-table:: $title ($::env(RUN))"
  puts $channel "   :header: [join [lmap cell $header {string cat \" $cell \"}] {, }]"
  puts $channel "   :widths: $widths"
  puts $channel ""
  foreach row $rows {
    puts $channel "   [join [lmap cell $row {string cat \" $cell \"}] {, }]"
  }
  puts $channel ""
}

set lines {}
foreach interface $budgeted {
  if {![dict exists $budgets $interface]} continue
  set clocks {}
  foreach direction {input output} {
    if {[dict exists $budgets $interface $direction clock]} {
      lappend clocks {*}[dict keys [dict get $budgets $interface $direction clock]]
    }
  }
  set clocks [lsort -unique $clocks]
  lappend lines [list $interface [join $clocks ", "] \
    [budget $budgets $interface input max] [budget $budgets $interface input min] \
    [budget $budgets $interface output max] [budget $budgets $interface output min]]
}
set clock_lines [lmap row $clock_rows {
  lassign $row name period count least mean most pin
  list $name [format %.0f $period] $count [format %.1f $least] [format %.1f $mean] [format %.1f $most] \
    [format %.1f [expr {$most - $least}]] [expr {$pin eq "" ? "none" : "``$pin``"}]
}]
set slack_lines [lmap row $slack_rows {
  lassign $row interface direction count setup setup_port hold hold_port untimed
  set setup_cells [list [format %+.1f $setup] "``$setup_port``"]
  set hold_cells [expr {$hold eq "" ? {"not checked" -} : [list [format %+.1f $hold] "``$hold_port``"]}]
  list $interface $direction $count {*}$setup_cells {*}$hold_cells $untimed
}]
set register_lines [lmap row $register_rows {
  lassign $row interface direction count clocks least most skew offset blocks
  if {$count} {
    list $interface [dict get {input first output last} $direction] $count $clocks [format %.1f $least] \
      [format %.1f $most] [format %.1f $skew] [format %.1f $offset] $blocks
  } else {
    list $interface [dict get {input first output last} $direction] 0 none - - - - $blocks
  }
}]

# A table is written only from a clean run, so that no partial one is copied.
if {[llength $::failures]} {
  finish top_ports
}
set out [open $::env(TABLE) w]
puts $out ".. generated by scripts/top_ports.tcl, do not edit"
puts $out ".. run $::env(RUN), corner $corner_name"
puts $out ".. database $::env(DESIGN_DATA)"
puts $out ".. parasitics $::env(SPEF)"
puts $out ".. constraints $::env(SDC)"
puts $out ""
table $out "Port delays of the constraints, ps from the reference pin's clock arrival" {12 12 16 16 16 16} \
  {Interface Clock {Input, max} {Input, min} {Output, max} {Output, min}} $lines
table $out "Clocks at $corner_name, insertion delay from the clock port, ps" {10 8 10 10 10 10 10 32} \
  {Clock Period Registers Earliest Mean Latest Spread {Reference pin}} $clock_lines
table $out "Slack at $corner_name of each interface's worst port, ps" {8 8 6 9 25 9 25 10} \
  {Interface Direction Ports Setup {Worst setup port} Hold {Worst hold port} Untimed} $slack_lines
table $out "Port registers at $corner_name, insertion delay from the clock port, ps" {9 7 9 10 9 9 8 13 10} \
  {Interface Registers Count Clock Earliest Latest Skew {Most from mean} Macros} $register_lines
close $out

puts "ports of [[ord::get_db_block] getName] at $corner_name, run $::env(RUN)"
foreach row $clock_lines {
  puts "clock [join $row { | }]"
}
foreach row $lines {
  puts "budget [join $row { | }]"
}
foreach row $slack_lines {
  puts "slack [join $row { | }]"
}
foreach row $register_lines {
  puts "registers [join $row { | }]"
}
foreach line $untimed_lines {
  puts $line
}
dict for {name value} $held {
  puts "held $name = $value"
}
puts "wrote $::env(TABLE)"
finish top_ports
