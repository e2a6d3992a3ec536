set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

source [file join [file dirname [info script]] .. pin_grid.tcl]
set tracks {}
foreach layer {M4 M5 M6} {
  dict set tracks $layer [track_lines $layer]
}

# lane slots
# Bit i of lane j sits in slot 4i + j on both the west and the east edge,
# so a lane that moves one place inside the slice jogs by one slot and the
# wires across a channel run straight. Slots alternate between M4 and M6,
# which keeps pins of one layer at least two tracks apart.
set groups {
  read {valid 1 slot 4 beat 3 hdr 4 data 256}
  credit {{} 1}
  write {valid 1 addr 36 beat 2 last 1 data 256}
}
set edges {
  west {read rd_in 4 credit cr_out 3 write wr_in 3}
  east {read rd_out 3 credit cr_in 4 write wr_out 4}
}

set slots 0
set base {}
foreach {group fields} $groups {
  dict set base $group $slots
  foreach {field width} $fields {
    incr slots [expr {4 * $width}]
  }
}
set slot_low 1.0
set slot_pitch [expr {($die_height - 2 * $slot_low) / ($slots - 1)}]

foreach {edge lanes} $edges {
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  foreach {group prefix count} $lanes {
    set signal 0
    foreach {field width} [dict get $groups $group] {
      set name [expr {$field eq "" ? $prefix : "${prefix}_$field"}]
      for {set bit 0} {$bit < $width} {incr bit} {
        for {set lane 0} {$lane < $count} {incr lane} {
          set slot [expr {[dict get $base $group] + 4 * $signal + $lane}]
          set layer [expr {$slot % 2 ? "M6" : "M4"}]
          set y [snap [dict get $tracks $layer] [expr {$slot_low + $slot * $slot_pitch}]]
          place_pin -pin_name [format "%s\[%d\]" $name [expr {$lane * $width + $bit}]] \
            -layer $layer -location [list $x $y] -force_to_die_boundary
        }
        incr signal
      }
    }
  }
}

# north edge
# Dispatch and slot release face the sequencer at the west end of the top
# strip, snoop and reports the tracker at its east end, clock and reset the
# middle.
set north {}
foreach pattern {disp_valid disp_slot* disp_id* disp_addr* slot_free_valid slot_free_slot* clk rst
                 snp_valid snp_addr* rpt_valid rpt_kind* rpt_id* rpt_ratio} {
  lappend north {*}[ports $pattern]
}
set north_pitch 0.48
set x [expr {($die_width - ([llength $north] - 1) * $north_pitch) / 2}]
foreach port $north {
  place_pin -pin_name $port -layer M5 -location [list [snap [dict get $tracks M5] $x] $die_height] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# south edge
# Each chain runs up and back down its own strip of the slice, so its input
# and output sit under the two halves of that strip.
set chains [llength [ports scan_in*]]
set strip [expr {$die_width / $chains}]
foreach port [ports scan_in*] {
  regexp {\[([0-9]+)\]} $port -> chain
  place_pin -pin_name $port -layer M5 -location [list [snap [dict get $tracks M5] [expr {($chain + 0.25) * $strip}]] 0] -force_to_die_boundary
}
foreach port [ports scan_out*] {
  regexp {\[([0-9]+)\]} $port -> chain
  place_pin -pin_name $port -layer M5 -location [list [snap [dict get $tracks M5] [expr {($chain + 0.75) * $strip}]] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M5 -location [list [snap [dict get $tracks M5] [expr {$die_width / 2}]] 0] -force_to_die_boundary
