set db [ord::get_db]
set block [ord::get_db_block]
set ::scan_nets 0

proc unescaped {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [unescaped [$inst getName]] $inst
  }
}

# A synchronizer's first stage is followed by its own second stage, so that
# in shift mode it still drives nothing but that stage and no chain ends on it.
set second_stages {}
dict for {name inst} $scan_flops {
  if {[regexp {^(.*)\.stage2(\$.*)?$} $name -> prefix]} {
    dict set second_stages $prefix $inst
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set stitched 0
# SCAN_CHAINS gives each clock the first and last of its chains.
foreach {clock first last} $::env(SCAN_CHAINS) {
  # units of one flip-flop, or of a synchronizer's two stages
  set units {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    if {![dict exists $scan_flops $name] || [regexp {^(.*)\.stage2(\$.*)?$} $name]} {
      continue
    }
    set inst [dict get $scan_flops $name]
    if {[regexp {^(.*)\.stage1(\$.*)?$} $name -> prefix] && [dict exists $second_stages $prefix]} {
      set partner [dict get $second_stages $prefix]
      lappend units [list {*}[centre $partner] [list $inst $partner]]
    } else {
      lappend units [list {*}[centre $inst] [list $inst]]
    }
  }
  set units [lsort -integer -index 0 $units]

  set flops 0
  foreach unit $units {
    incr flops [llength [lindex $unit 2]]
  }
  set chains [expr {$last - $first + 1}]

  # The flip-flops of a clock are cut into vertical strips of equal count,
  # one a chain, west to east like the scan pins.
  set strips {}
  set strip {}
  set count 0
  foreach unit $units {
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    if {[llength $strips] < $chains - 1 && $count >= ([llength $strips] + 1) * $flops / double($chains)} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip

  # Each chain runs up the west half of its strip and back down the east
  # half, from its scan_in pin to its scan_out pin on the south edge.
  set chain $first
  foreach strip $strips {
    set middle [lindex [lsort -integer [lmap unit $strip {lindex $unit 0}]] [expr {[llength $strip] / 2}]]
    set up {}
    set down {}
    foreach unit $strip {
      if {[lindex $unit 0] < $middle} {
        lappend up $unit
      } else {
        lappend down $unit
      }
    }
    set order [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]]
    set flip_flops [concat {*}[lmap unit $order {lindex $unit 2}]]

    # stitch
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flip_flops {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # Each stage stores the inverse of its scan input, so an odd chain ends
    # in an inverter and every chain shifts its input through unchanged.
    set length [llength $flip_flops]
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set driving 0
        foreach pin [$driver getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set driving 1
          }
        }
        if {!$driving} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set end_master [expr {$length % 2 ? "INVx1_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set end [odb::dbInst_create $block [$db findMaster $end_master] "scan_out_driver_$chain"]
    [$end findITerm A] connect $previous
    [$end findITerm Y] connect $output
    set last_box [[lindex $flip_flops end] getBBox]
    $end setLocation [$last_box xMin] [$last_box yMin]
    $end setPlacementStatus PLACED

    puts $report "chain $chain clock $clock length $length"
    foreach inst $flip_flops {
      puts $report "  [unescaped [$inst getName]]"
    }
    puts "scan chain $chain ($clock): $length flip-flops"
    incr stitched $length
    incr chain
  }
}
close $report

if {$stitched != [dict size $scan_flops]} {
  error "scan stitch: $stitched of [dict size $scan_flops] scan flip-flops are in a chain"
}
