source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. pin_grid.tcl]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set tracks {}
foreach layer {M4 M5 M6 M7} {
  dict set tracks $layer [track_lines $layer]
}

# layer and height of a slice pin, once the slice sits on the row
proc slice_pin {master name bottom} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    error "dcc_slice has no pin $name"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [[$box getTechLayer] getName] [expr {$bottom + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# a row of pins along the north or south edge, alternating between layers
proc pin_row {names x step layers y} {
  upvar tracks tracks
  set k 0
  foreach name $names {
    set layer [lindex $layers [expr {$k % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list [snap [dict get $tracks $layer] $x] $y] -force_to_die_boundary
    set x [expr {$x + $step}]
    incr k
  }
}

# a column of pins along the west or east edge, downwards, alternating
# between layers
proc pin_column {names y step layers x} {
  upvar tracks tracks
  set k 0
  foreach name $names {
    set layer [lindex $layers [expr {$k % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x [snap [dict get $tracks $layer] $y]] -force_to_die_boundary
    set y [expr {$y - $step}]
    incr k
  }
}

# west edge, L2 crossbar
# Channel j enters slice 0 as read lane j after its end-column stations, so
# each of its pins stands level with that lane's slice pin and the wires
# across the west column run straight.
set slice_master [[lindex $slices 0] getMaster]
for {set channel_index 0} {$channel_index < 4} {incr channel_index} {
  foreach field {valid slot beat hdr data} {
    set bits [ports "l2_ret${channel_index}_$field*"]
    set width [llength $bits]
    foreach port $bits {
      set bit 0
      regexp {\[([0-9]+)\]$} $port -> bit
      lassign [slice_pin $slice_master [format "rd_in_%s\[%d\]" $field [expr {$channel_index * $width + $bit}]] $slice_bottom] layer y
      place_pin -pin_name $port -layer $layer -location [list 0 [snap [dict get $tracks $layer] $y]] -force_to_die_boundary
    }
  }
}

# The read requests and the ready of each channel leave from the sequencer
# at the west end of the top strip.
set y [expr {$core_top - 2.0}]
foreach port [concat [ports l2_req_*] [ports l2_ret*_ready]] {
  place_pin -pin_name $port -layer M4 -location [list 0 [snap [dict get $tracks M4] $y]] -force_to_die_boundary
  set y [expr {$y - 0.48}]
}

# east edge, write combiner
# The write of slice k leaves slice 3 on write lane 3 - k, and its credit
# enters on credit lane 3 - k. The pins stand level with those lanes.
for {set slice_index 0} {$slice_index < 4} {incr slice_index} {
  set lane [expr {3 - $slice_index}]
  foreach field {valid data addr beat last} {
    set bits [ports "wc_blk${slice_index}_$field*"]
    set width [llength $bits]
    foreach port $bits {
      set bit 0
      regexp {\[([0-9]+)\]$} $port -> bit
      lassign [slice_pin $slice_master [format "wr_out_%s\[%d\]" $field [expr {$lane * $width + $bit}]] $slice_bottom] layer y
      place_pin -pin_name $port -layer $layer -location [list $die_width [snap [dict get $tracks $layer] $y]] -force_to_die_boundary
    }
  }
  lassign [slice_pin $slice_master "cr_in\[$lane\]" $slice_bottom] layer y
  place_pin -pin_name wc_blk${slice_index}_credit -layer $layer -location [list $die_width [snap [dict get $tracks $layer] $y]] \
    -force_to_die_boundary
}

# The header writes leave level with the top strip, east of the header
# SRAMs and their datapath lane.
pin_column [ports wc_hdr_*] [expr {$core_top - 2.0}] 0.12 {M4 M6} $die_width

# north edge
# Invalidations at the north-west, the clock and core reset in the middle,
# snoops at the north-east next to the tracker and the header buffer.
set north_step 0.12
pin_row [ports rb_inv_*] [expr {$margin + 2.0}] $north_step {M5 M7} $die_height
pin_row {clk rst_n} [expr {$die_width / 2}] 0.48 {M5} $die_height
set north_east [ports rb_snoop_*]
pin_row $north_east [expr {$die_width - $margin - 2.0 - [llength $north_east] * $north_step}] $north_step {M5 M7} $die_height

# south edge
# The APB port is at the south-west under its slave, with chain 35, the APB
# domain's, beside it. Each slice's chains leave through top pins right
# below the slice's own scan pins. The top's other chains are spread along
# the edge, like the strips that they are stitched in.
set south_step 0.24
set apb [ports apb_*]
pin_row $apb [expr {$margin + 2.0}] $south_step {M5 M7} 0
set x [expr {$margin + 2.0 + ([llength $apb] + 1) * $south_step}]
pin_row {scan_in[35] scan_out[35]} $x $south_step {M5 M7} 0

set slice_chains 0
foreach mterm [$slice_master getMTerms] {
  if {[string match {scan_in\[*} [$mterm getName]]} {
    incr slice_chains
  }
}
foreach inst $slices x $slice_left {
  set first [expr {[lsearch $slices $inst] * $slice_chains}]
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    foreach direction {in out} {
      set box [lindex [[lindex [[$slice_master findMTerm "scan_$direction\[$chain\]"] getMPins] 0] getGeometry] 0]
      set pin_x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name "scan_$direction\[[expr {$first + $chain}]\]" -layer M5 \
        -location [list [snap [dict get $tracks M5] $pin_x] 0] -force_to_die_boundary
    }
  }
}

set top_chains {}
for {set chain [expr {[llength $slices] * $slice_chains}]} {$chain < 35} {incr chain} {
  lappend top_chains $chain
}
foreach chain $top_chains {
  set x [expr {$die_width * ([lsearch $top_chains $chain] + 0.5) / [llength $top_chains]}]
  pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $x 1.0 {M5} 0
}

pin_row {scan_en scan_mode} [expr {$die_width / 2 + 3.0}] 0.48 {M5} 0

# The lanes are held here, ahead of the floorplan's timing repair, which
# otherwise buffered 23 of them (run T12).
source [file join [file dirname [info script]] lanes.tcl]
