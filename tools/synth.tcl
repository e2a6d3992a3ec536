set options [dict create blocks {} threads 4 stages {} {*}$argv]
set top [dict get $options top]
set reports [dict get $options reports]
file mkdir $reports

# libraries, slow corner
# LVT comes first so that it gives the flip-flops, tie cells and buffers.
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach memory {fakeregfile_128x64 fakeram7_2048x39 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
dict for {block folder} [dict get $options blocks] {
  read_liberty $folder/${block}_slow.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory {fakeregfile_128x64 fakeram7_2048x39 fakeram7_256x256} {
  read_lef $platform/lef/$memory.lef
}
dict for {block folder} [dict get $options blocks] {
  read_lef $folder/$block.lef
}

# cells
# The flow bars the fractional sizes too, so synthesis keeps to what repair
# may size. DFFHQx4 has no scan twin, and the scan flops go in after the
# floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF*}

# registers
# Registers stay one to one with the RTL, in its polarity, so that the
# equivalence and register checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count [dict get $options threads]

# design
read_rtl -top $top {*}[dict get $options files]
foreach block [dict keys [dict get $options blocks]] {
  read_rtl -blackbox $block
}
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# The inner stages guide the equivalence check and leave the netlist as it is.
set stages [dict get $options stages]
if {$stages ne ""} {
  synthesize -stages $stages
} else {
  synthesize
}

# reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate > $reports/estimate.txt

set cells 0
set slvt 0
set flops 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[string match DFF* $master]} {
    incr flops
  }
}
set summary [open $reports/summary.txt w]
puts $summary "cells $cells"
puts $summary "flip_flops $flops"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.1f%%" [expr {100.0 * $slvt / $cells}]]
close $summary

write_netlist [dict get $options netlist]
