# AES-GCM engine constraints, second revision
#
# The first revision's constraints with the clock at 16.0 ns, near the limit of the revision's
# placement: with the rounds and their key expansion grouped at the core's centre, the cipher's
# worst path (u_aes.step[3] to u_aes.result[19]) needed 15.87 ns after the tree in stock flow
# run 4, against 13.0 ns in the first revision.

source /opt/signoff/sdc.tcl

# Clock
set period 16.0
create_clock -name clk -period $period [get_ports clk]

# Margins and derates
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Input stream
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {in_valid in_kind[*] in_data[*] in_bytes[*] in_last in_decrypt}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $stream_inputs
set_input_delay {*}$outside -min 0.1 $stream_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# Output stream and status
set stream_outputs [get_ports {out_valid out_data[*] out_bytes[*] out_tag out_auth_fail busy}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports out_ready]
set_input_delay {*}$outside -min 0.1 [get_ports out_ready]
set_output_delay {*}$outside -max [expr {0.4 * $period}] $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Reset
# The reset is asserted asynchronously and released through a two-flop synchronizer, so its
# delay is bounded to one period and its hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
