# timing_mode (func, shift or flow) is set by the file that sources this one

# clk
if {$timing_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 709
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they take 10% both ways.
# This gives the 240 ps clock to output and 55 ps setup and hold budgeted
# for them. The early check derate is the one that lengthens hold.
set register_files [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files
set_timing_derate -early -cell_check 1.10 $register_files
set_timing_derate -late -cell_check 1.10 $register_files

# test mode
# The flow leaves scan_en free, so that the shift paths get hold repair,
# and gives it no delay, because it is static in each mode.
if {$timing_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# port drive and load
# The slice's timing views are written without the drivers, which would
# else be counted into every arc. The view script sets timing_view.
if {![info exists timing_view] || !$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
# Each output drives a lane across the channel into the next slice, or
# across an end column to its station, or the top's port buffers in the
# strip. 8 fF covers the slice to slice lanes (about 1.4 fF of wire and a
# buffer behind the next pin) and nine in ten of the nets to the top (run T4).
set_load 8 [all_outputs]
set_max_transition 250 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Minimum input delays are the earliest arrival at each pin from the mean
# clock arrival, measured in the routed top at FF less 10 ps (make
# slice-budgets). Lanes come from the station registers of the next slice,
# so their earliest arrival is that register's clock to output and the
# channel's wire (32 to 41 ps at FF, runs T19 to T22). A minimum output
# delay below 0 is the hold that the top's register behind the pin needs
# after the mean clock arrival, its uncertainty and hold time included:
# 16 to 29 ps for the write lanes at the east column's stations and 6 to
# 14 ps for slot release (runs T19 to T22). Taken at the pin, it made hold
# repair drive 21 lane outputs with delay cells over the slew limit once
# (run S13), so the read and credit lanes keep 0, and flat timing at FF
# checks the lanes between slices as a whole. The reports take -15 ps: with
# the slices' own clock branch in the top, the tracker's report register is
# clocked about 17 ps after the mean and its path from rpt_id[7] of the
# fourth copy needs 4.2 ps (run T28); the reports leave registers, whose
# clock to output meets that bound without repair.
set lane_in_min {rd_in_* 20 wr_in_* 20 cr_in* 10}
set lane_out_min {rd_out_* 0 wr_out_* -30 cr_out* 0}
set snoop_min 0
set report_min -15
set dispatch_in_min 10
set dispatch_out_min -20
set reset_min 40
set scan_in_min -15
set scan_out_min 0

# Shift mode keeps these, because the same registers launch over the same
# tree, and only the period is longer.
if {$timing_mode eq "shift"} {
  set lane_budget 4000
  set snoop_budget 4000
  set dispatch_in_budget 4000
  set dispatch_out_budget 4000
  set reset_budget 4000
  set scan_in_budget 4000
  set scan_out_budget 4000
} else {
  # Lanes run register to register from one slice, across a 10 um channel,
  # into the next slice, and at the row ends across the end columns to their
  # stations (up to 80 um on M6). Of the 688 ps left after uncertainty, 60 ps
  # go to the crossing and 314 ps to each slice, so either side sees 374 ps
  # outside, taken down to 370.
  set lane_budget 370

  # The snoop comes from the top's port register at the north-east corner,
  # and reports go to the tracker's receive register there. For slice 0 that
  # is about 550 um of buffered wire, which brings the snoop to its pins
  # 457 ps after the mean clock arrival in the routed top (run T11).
  set snoop_budget 460

  # Dispatch and slot release go to the sequencer at the west end of the top
  # strip. The routed top brings dispatch to the pins 403 ps after the mean
  # clock arrival (run T11) and takes slot release up to 370 ps before the
  # next edge (run T19).
  set dispatch_in_budget 405
  set dispatch_out_budget 375

  # The reset comes from the core reset synchronizer in the top strip over a
  # tree that spans the die, up to 452 ps after the mean clock arrival and
  # as early as 54 ps (runs T21 and T22).
  set reset_budget 455

  # The slice's scan pins join the top's scan ports and the other chains
  # through the top's port buffers and the bottom row band. In the routed
  # top (runs T10 and T11) scan inputs arrive up to 212 ps after the mean
  # clock arrival and scan outputs are needed up to 315 ps before the next
  # edge.
  set scan_in_budget 215
  set scan_out_budget 315
}

set lanes_in [get_ports {rd_in_* wr_in_* cr_in*}]
set_input_delay {*}$outside -max $lane_budget $lanes_in
foreach {pattern delay} $lane_in_min {
  set_input_delay {*}$outside -min $delay [get_ports $pattern]
}
set lanes_out [get_ports {rd_out_* wr_out_* cr_out*}]
set_output_delay {*}$outside -max $lane_budget $lanes_out
foreach {pattern delay} $lane_out_min {
  set_output_delay {*}$outside -min $delay [get_ports $pattern]
}

set_input_delay {*}$outside -max $snoop_budget [get_ports snp_*]
set_input_delay {*}$outside -min $snoop_min [get_ports snp_*]
set_output_delay {*}$outside -max $snoop_budget [get_ports rpt_*]
set_output_delay {*}$outside -min $report_min [get_ports rpt_*]

set_input_delay {*}$outside -max $dispatch_in_budget [get_ports disp_*]
set_input_delay {*}$outside -min $dispatch_in_min [get_ports disp_*]
set_output_delay {*}$outside -max $dispatch_out_budget [get_ports slot_free_*]
set_output_delay {*}$outside -min $dispatch_out_min [get_ports slot_free_*]

set_input_delay {*}$outside -max $reset_budget [get_ports rst]
set_input_delay {*}$outside -min $reset_min [get_ports rst]

set_input_delay {*}$outside -max $scan_in_budget [get_ports scan_in*]
set_input_delay {*}$outside -min $scan_in_min [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min $scan_out_min [get_ports scan_out*]
