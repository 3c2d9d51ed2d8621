# Constraints of the path window block
create_clock -name clk -period 1.0

# Spread the four setup paths of out at slow over 9 ps, about 0.20 ns, with
# the path from in3 the last of them. Its long wires are made up by a smaller
# input delay.
set_input_delay -max 0.1116 -clock clk [get_ports in0]
set_input_delay -max 0.1058 -clock clk [get_ports in1]
set_input_delay -max 0.1726 -clock clk [get_ports in2]
set_input_delay -max 0.2282 -clock clk [get_ports in3]
set_input_delay -min 0.30 -clock clk [get_ports {in0 in1 in2 in3}]
set_output_delay 0.30 -clock clk [get_ports out]

# Give the block's worst setup and hold slack to late, so that out's floor is
# 10 ps above it and none of out's paths is decisive
set_input_delay 0.5808 -clock clk [get_ports in_late]
set_output_delay -max 0.30 -clock clk [get_ports late]
set_output_delay -min -0.53 -clock clk [get_ports late]

set_load 0.005 [get_ports {out late}]
