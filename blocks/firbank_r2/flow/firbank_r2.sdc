# FIR filter bank constraints, second revision: the first revision's with a longer mission clock

source /opt/signoff/sdc.tcl

# Modes
# FIRBANK_MODE names the sign-off mode (filter or test). The flow leaves it unset, so that the
# tree builder and repair see both clocks through the clock mux.
if {[info exists ::env(FIRBANK_MODE)]} {
  set mode $::env(FIRBANK_MODE)
} else {
  set mode flow
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set clock_mux [get_full_name [get_cells u_clock_mux.u_mux]]

# Clock periods
set filter_period 11.5
set test_period 15.0

# Mission clock
create_clock -name clk -period $filter_period [get_ports clk]

# Test clock
create_clock -name test_clk -period $test_period [get_ports test_clk]

# Core clock
if {$mode eq "filter"} {
  # Hold test_mode low, so that the core runs on clk
  set_case_analysis 0 [get_ports test_mode]
  set core_clocks {clk}
} elseif {$mode eq "test"} {
  # Hold test_mode high, so that the core runs on test_clk
  set_case_analysis 1 [get_ports test_mode]
  set core_clocks {test_clk}
} elseif {$tree_built} {
  # Create the mux clocks only on the built tree, since two generated clocks on one pin stop
  # the tree builder (CTS-0114). Only one of them runs at a time.
  create_generated_clock -name filter_mux_clk -combinational -source [get_pins $clock_mux/A0] \
    -master_clock clk [get_pins $clock_mux/X]
  create_generated_clock -name test_mux_clk -combinational -source [get_pins $clock_mux/A1] \
    -master_clock test_clk -add [get_pins $clock_mux/X]
  set_clock_groups -physically_exclusive -group filter_mux_clk -group test_mux_clk
  set core_clocks {filter_mux_clk test_mux_clk}
} else {
  # test_mode is static, so clk and test_clk never clock the core together
  set_clock_groups -physically_exclusive -group clk -group test_clk
  set core_clocks {clk test_clk}
}

# Margins and derates
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Sample and coefficient ports on the core clock
set stream_inputs [get_ports {in_valid in_channel[*] in_sample[*] coef_write coef_address[*] coef_data[*]}]
set stream_outputs [get_ports {in_ready out_valid out_channel[*] out_sample[*] signature[*]}]
set add {}
foreach clock $core_clocks {
  set period [get_property [get_clocks $clock] period]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {0.4 * $period}] {*}$add $stream_inputs
  set_input_delay {*}$outside -min 0.1 {*}$add $stream_inputs
  set_output_delay {*}$outside -max [expr {0.4 * $period}] {*}$add $stream_outputs
  set_output_delay {*}$outside -min 0.0 {*}$add $stream_outputs
  set add -add_delay
}

# Reset
# The reset is asserted asynchronously and released through a two-flop synchronizer, so its
# delay is bounded to one period and its hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {min($filter_period, $test_period)}]
set_false_path -hold -from [get_ports rst_n]
