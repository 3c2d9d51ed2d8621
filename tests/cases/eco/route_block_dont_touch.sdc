# Constraints of the ECO route block with its input net kept
create_clock -name clk -period 2.0 [get_ports clk]
set_input_delay 0.2 -clock clk [get_ports {d rst_n}]
set_output_delay 0.2 -clock clk [get_ports q]
set_load 0.005 [get_ports q]
set_dont_touch [get_nets d]
