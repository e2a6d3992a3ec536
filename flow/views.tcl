set design $::env(DESIGN)
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] 0]
  }
}
foreach memory $::env(MEMORIES) {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(DATABASE)

set timing_view 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Each corner's view is written in a session of its own, because with several
# corners loaded every view gets the slow clock to output.
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
}
