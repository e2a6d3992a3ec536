# timing_mode (func, shift or flow) is set by the file that sources this one

# clk
if {$timing_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 709
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb_pclk
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 21 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% both ways. This gives
# the 240 ps clock to output and 55 ps setup and hold budgeted for them. The
# early check derate is the one that lengthens hold.
set memories [get_lib_cells */fakeram7_*]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -early -cell_check 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories

# test mode
# The flow leaves scan_en and scan_mode free, so that the shift paths get
# hold repair, and gives them no delay, because both are static in each
# mode and would else be timed against both clocks.
if {$timing_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$timing_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

if {$timing_mode eq "shift"} {
  set west_budget 4000
  set east_budget 4000
  set north_budget 4000
  set scan_budget 4000
} else {
  set west_budget 280
  set east_budget 355
  set north_budget 390

  # The chains carry nothing in func mode. Their ports keep a small budget
  # that leaves room for the wire from the south edge to the top strip,
  # about 230 um, where the top's chains begin and end.
  set scan_budget 100
}

# west, L2 crossbar
set west_in [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$core_outside -max $west_budget $west_in
set_input_delay {*}$core_outside -min 0 $west_in
set west_out [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core_outside -max $west_budget $west_out
set_output_delay {*}$core_outside -min 0 $west_out

# east, write combiner
set east_in [get_ports -filter "direction == input" wc_*]
set_input_delay {*}$core_outside -max $east_budget $east_in
set_input_delay {*}$core_outside -min 0 $east_in
set east_out [get_ports -filter "direction == output" wc_*]
set_output_delay {*}$core_outside -max $east_budget $east_out
set_output_delay {*}$core_outside -min 0 $east_out

# north, render backend
set north_in [get_ports -filter "direction == input" rb_*]
set_input_delay {*}$core_outside -max $north_budget $north_in
set_input_delay {*}$core_outside -min 0 $north_in
set north_out [get_ports -filter "direction == output" rb_*]
set_output_delay {*}$core_outside -max $north_budget $north_out
set_output_delay {*}$core_outside -min 0 $north_out

# south, APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set apb_out [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# south, test
# Chain 35 shifts the APB domain's flip-flops, the others the core's.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  set core_scan_in [concat $core_scan_in [get_ports "scan_in\[$chain\]"]]
  set core_scan_out [concat $core_scan_out [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[35]}]

# asynchronous resets
set reset_inputs [get_ports {rst_n apb_presetn}]
set reset_stages [get_cells {*.stage1_n* *.stage2_n*}]
# rst_n and apb_presetn are asserted at any time and released through their
# domain's reset synchronizer, so they get a bound instead of a budget.
set_max_delay 709 -ignore_clock_latency -from $reset_inputs -to $reset_stages
# no hold check on an asynchronous reset input
set_false_path -hold -from $reset_inputs -to $reset_stages

# crossings between clk and apb_pclk
# Each handshake level enters the other domain through a sync_2ff, and the
# access fields and the response are held while the level is high. Both are
# bounded by one core period and have no hold check against the other clock.
set into_core [get_pins {*.u_request_sync.stage1*/D *.access_write*/D *.access_index*/D *.access_wdata*/D}]
set into_apb [get_pins {*.u_acknowledge_sync.stage1*/D *.u_core_ready_sync.stage1*/D *.prdata_q*/D *.pslverr_q*/D}]
# request level and access fields, apb_pclk to clk
set_max_delay 709 -ignore_clock_latency -from [get_clocks apb_pclk] -to $into_core
# the other clock has no fixed phase, so hold is not checked
set_false_path -hold -from [get_clocks apb_pclk] -to $into_core
# acknowledge and ready levels and the response, clk to apb_pclk
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to $into_apb
# the other clock has no fixed phase, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to $into_apb
