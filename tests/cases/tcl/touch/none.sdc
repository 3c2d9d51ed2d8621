# No dont-touch net
create_clock -name clk -period 10 [get_ports clk]
