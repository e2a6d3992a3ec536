# Which of the cells in CELLS stand in each saved database of DATABASES, one
# database a session. A query for tracing where repair put a cell, not a
# check: it fails only on a missing database or an empty list.
source [file join [file dirname [info script]] metrics_common.tcl]
require {DATABASE CELLS}
require_files [list $::env(DATABASE)]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set found 0
foreach cell $::env(CELLS) {
  set present [expr {[$block findInst $cell] ne "NULL"}]
  incr found $present
  puts [format "%-12s %-7s %s" $cell [expr {$present ? "present" : "absent"}] [file tail $::env(DATABASE)]]
}
puts [format "cells_by_stage: %d of %d cells in %s" $found [llength $::env(CELLS)] $::env(DATABASE)]
exit 0
