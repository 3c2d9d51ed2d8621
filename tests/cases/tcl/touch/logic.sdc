# A net that feeds logic
create_clock -name clk -period 10 [get_ports clk]
set_dont_touch [get_nets -of_objects [get_pins {u_sync_stage/Q u_sync_out/D u_sync_out/Q}]]
