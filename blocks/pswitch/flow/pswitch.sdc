# Packet switch constraints

source /opt/signoff/sdc.tcl

# Modes
# PSWITCH_MODE names the sign-off mode (switch or loopback). The flow leaves it unset, so that
# the tree builder and repair see both clocks through the clock mux.
if {[info exists ::env(PSWITCH_MODE)]} {
  set mode $::env(PSWITCH_MODE)
} else {
  set mode flow
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set clock_mux [get_cells {*u_clock_mux.u_mux}]
if {[llength $clock_mux] != 1} {
  error "pswitch.sdc: [llength $clock_mux] clock muxes found, expected one"
}
set clock_mux [get_full_name $clock_mux]

# Clock periods
# Each configuration sets its mission period in PSWITCH_PERIOD, in its flow settings and in its
# sign-off modes alike.
if {![info exists ::env(PSWITCH_PERIOD)]} {
  error "pswitch.sdc: PSWITCH_PERIOD is not set"
}
set switch_period $::env(PSWITCH_PERIOD)
set loopback_period 15.0

# Mission clock
create_clock -name clk -period $switch_period [get_ports clk]

# Test clock
create_clock -name test_clk -period $loopback_period [get_ports test_clk]

# Core clock
if {$mode eq "switch"} {
  # Hold test_mode low, so that the core runs on clk
  set_case_analysis 0 [get_ports test_mode]
  set core_clocks {clk}
} elseif {$mode eq "loopback"} {
  # Hold test_mode high, so that the core runs on test_clk
  set_case_analysis 1 [get_ports test_mode]
  set core_clocks {test_clk}
} elseif {$tree_built} {
  # Create the mux clocks only on the built tree, since two generated clocks on one pin stop
  # the tree builder (CTS-0114). Only one of them runs at a time.
  create_generated_clock -name switch_mux_clk -combinational -source [get_pins $clock_mux/A0] \
    -master_clock clk [get_pins $clock_mux/X]
  create_generated_clock -name loopback_mux_clk -combinational -source [get_pins $clock_mux/A1] \
    -master_clock test_clk -add [get_pins $clock_mux/X]
  set_clock_groups -physically_exclusive -group switch_mux_clk -group loopback_mux_clk
  set core_clocks {switch_mux_clk loopback_mux_clk}
} else {
  # test_mode is static, so clk and test_clk never clock the core together
  set_clock_groups -physically_exclusive -group clk -group test_clk
  set core_clocks {clk test_clk}
}

# Margins and derates
set_clock_uncertainty -setup 0.2 [all_clocks]
# The flow's tree hook reads the hold uncertainty back from this variable
set ::pswitch_hold_uncertainty 0.05
set_clock_uncertainty -hold $::pswitch_hold_uncertainty [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Flit and statistics ports on the core clock
set flit_inputs [get_ports {in_valid[*] in_dest[*] in_data[*] out_ready[*] stat_address[*]}]
set flit_outputs [get_ports {in_ready[*] out_valid[*] out_src[*] out_data[*] stat_data[*]}]
set add {}
foreach clock $core_clocks {
  set period [get_property [get_clocks $clock] period]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {0.4 * $period}] {*}$add $flit_inputs
  set_input_delay {*}$outside -min 0.1 {*}$add $flit_inputs
  set_output_delay {*}$outside -max [expr {0.4 * $period}] {*}$add $flit_outputs
  set_output_delay {*}$outside -min 0.0 {*}$add $flit_outputs
  set add -add_delay
}

# Resets
# Both resets are asserted asynchronously and released through two-flop synchronizers, so
# their delay is bounded to one period and their hold check is dropped.
set resets [get_ports {rst_n stats_rst_n}]
set_max_delay -ignore_clock_latency -from $resets [expr {min($switch_period, $loopback_period)}]
set_false_path -hold -from $resets
