create_clock -name clk -period 709 [get_ports clk]

set budgeted [get_ports {rb_in apb_in scan_in}]
set_input_delay -clock clk -max 100 $budgeted
set_input_delay -clock clk -min 0 $budgeted

# a rise-only bound, which the script does not read
set_input_delay -clock clk -rise -max 100 [get_ports l2_in]
set_input_delay -clock clk -min 0 [get_ports l2_in]

# wc_out has no budget
