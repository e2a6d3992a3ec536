proc track_lines {layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set lines [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  return [lmap line $lines {expr {$line / double($dbu)}}]
}

proc snap {lines coordinate} {
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set index [expr {round(($coordinate - [lindex $lines 0]) / $step)}]
  return [lindex $lines [expr {max(0, min([llength $lines] - 1, $index))}]]
}

# ports that match a pattern, bits in ascending order
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index -1
      regexp {\[([0-9]+)\]$} $name -> index
      lappend found [list $index $name]
    }
  }
  return [lmap port [lsort -integer -index 0 $found] {lindex $port 1}]
}
