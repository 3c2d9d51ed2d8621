# Constraints of the patch block
create_clock -name clk -period 2.0
set_input_delay 0.2 -clock clk [get_ports in]
set_output_delay 0.2 -clock clk [get_ports out]
set_load 0.005 [get_ports out]
