# Constraints of the reference register block
source /opt/signoff/sdc.tcl

create_clock -name clk -period 2.0 [get_ports clk]

# Take the port delays from the register nearest the mean clock arrival
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 0.1 [get_ports in]
set_input_delay {*}$outside -min 0.1 [get_ports in]
set_output_delay {*}$outside -max 0.5 [get_ports out]
set_output_delay {*}$outside -min 0.4 [get_ports out]
set_load 0.005 [get_ports out]
