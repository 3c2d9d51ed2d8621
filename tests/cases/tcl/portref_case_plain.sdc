# Constraints of the reference register block without reference pins
create_clock -name clk -period 2.0 [get_ports clk]
set_input_delay -clock clk 0.1 [get_ports in]
set_output_delay -clock clk -max 0.5 [get_ports out]
set_output_delay -clock clk -min 0.4 [get_ports out]
set_load 0.005 [get_ports out]
