set_input_delay 10.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cr_in[0]}]
set_input_delay 370.0000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {cr_in[0]}]
