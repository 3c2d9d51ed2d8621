# Synchronizer net at its first stage only
create_clock -name clk -period 10 [get_ports clk]
set_dont_touch [get_nets -of_objects [get_pins u_sync_stage/Q]]
