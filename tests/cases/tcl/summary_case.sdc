# Constraints of the summary protection block
create_clock -name clk -period 1.0
set_input_delay 0.45 -clock clk [get_ports {in_a in_b}]
set_output_delay 0.60 -clock clk [get_ports out_a]
set_output_delay 0.55 -clock clk [get_ports out_b]
set_load 0.005 [get_ports {out_a out_b}]
