# Constraints with a command that the stand-in timer does not know
create_clock -name clk -period 5.0 [get_ports clk]
set_frobnicate 1
