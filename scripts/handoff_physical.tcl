source [file join [file dirname [info script]] handoff_common.tcl]
require {DESIGN DATABASE RULES HANDOFF}
require_files [list $::env(DATABASE) $::env(RULES)]
set design $::env(DESIGN)
set handoff $::env(HANDOFF)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

read_db $::env(DATABASE)

# netlists, with and without taps, fill and decap
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach type {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
      if {[string match $type [$master getType]]} {
        lappend physical [$master getName]
        break
      }
    }
  }
}
puts "physical masters: [join $physical { }]"
write_verilog $handoff/$design.physical.v
write_verilog -remove_cells $physical $handoff/$design.v

# parasitics, one file for each model of the extraction rules
foreach model [extraction_models $::env(RULES)] {
  define_process_corner -ext_model_index $model X
  extract_parasitics -ext_model_file $::env(RULES)
  write_spef $handoff/${design}_rc$model.spef
}

# The abstract is written last, because make takes it for the whole step.
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

finish
