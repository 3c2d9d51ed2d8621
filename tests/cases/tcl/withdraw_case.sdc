# Constraints of the withdrawal block
create_clock -name clk -period 1.0
set_input_delay 0.45 -clock clk [get_ports in]
set_output_delay 0.43 -clock clk [get_ports out]
set_load 0.005 [get_ports out]
