# Constraints of the path window block
create_clock -name clk -period 1.0

# Put the path through p3 2 ps behind the worst of out at slow, behind three
# other paths and ahead of a fourth. Its long wires are offset by a smaller
# input delay, so it falls further back at fast, and a larger minimum delay
# keeps it out of the worst hold paths.
set_input_delay -max 0.3314 -clock clk [get_ports p0]
set_input_delay -max 0.3071 -clock clk [get_ports p1]
set_input_delay -max 0.2933 -clock clk [get_ports p2]
set_input_delay -max 0.2392 -clock clk [get_ports p3]
set_input_delay -max 0.4607 -clock clk [get_ports p4]
set_input_delay -min 0.30 -clock clk [get_ports {p0 p1 p2 p4}]
set_input_delay -min 0.50 -clock clk [get_ports p3]
set_output_delay 0.30 -clock clk [get_ports out]

# Give the block's worst setup and hold slack to qo, so that the floor of
# out's paths is the guard and none of them is decisive
set_input_delay 0.30 -clock clk [get_ports q]
set_output_delay -max 0.66 -clock clk [get_ports qo]
set_output_delay -min -0.22 -clock clk [get_ports qo]

set_load 0.005 [get_ports {out qo}]
