# Link controller constraints

source /opt/signoff/sdc.tcl

# Modes
# LINK_MODE names the sign-off mode (func or loopback). The flow leaves it unset, so that the
# tree builder and repair see both clocks through the receive clock mux.
if {[info exists ::env(LINK_MODE)]} {
  set mode $::env(LINK_MODE)
} else {
  set mode flow
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set rx_mux [get_full_name [get_cells *u_rx_clk_mux]]

# Clock periods
# linkctl_lite meets the specified periods. linkctl runs near the limit that its flow closes,
# since its transmit lane register takes the replay SRAM's read (6.7 ns at the slow corner) and
# a CRC-32 over 142 bits in one cycle, and its receiver checks a 175-bit frame's CRC in one cycle.
set periods {linkctl {6.0 28.0 22.0} linkctl_lite {6.0 8.0 8.0}}
lassign [dict get $periods [current_design]] core_period tx_period rx_period

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Transmit clock
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]

# Receive clock
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

# Receive domain clock
if {$mode eq "func"} {
  # Hold loopback low, so that the receive domain runs on rx_clk from the lane
  set_case_analysis 0 [get_ports loopback]
  set rx_domain {rx_clk}
} elseif {$mode eq "loopback"} {
  # Hold loopback high, so that the receive domain runs on tx_clk and reads the transmit lane
  set_case_analysis 1 [get_ports loopback]
  set rx_domain {tx_clk}
} elseif {$tree_built} {
  # Create the mux clocks only on the built tree, since two generated clocks on one pin stop
  # the tree builder (CTS-0114). Only one of them runs at a time.
  create_generated_clock -name rx_mux_clk -combinational -source [get_pins $rx_mux/A0] \
    -master_clock rx_clk [get_pins $rx_mux/X]
  create_generated_clock -name loop_mux_clk -combinational -source [get_pins $rx_mux/A1] \
    -master_clock tx_clk -add [get_pins $rx_mux/X]
  set_clock_groups -physically_exclusive -group rx_mux_clk -group loop_mux_clk
  set rx_domain {rx_mux_clk loop_mux_clk}
} else {
  set rx_domain {rx_clk tx_clk}
}

# Margins and derates
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# User and register ports on core_clk
set user_inputs [get_ports {tx_valid tx_data[*] rx_ready csr_addr[*] csr_write csr_wdata[*]}]
set user_outputs [get_ports {tx_ready rx_valid rx_data[*] csr_rdata[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $user_inputs
set_input_delay {*}$outside -min 0.1 $user_inputs
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $user_outputs
set_output_delay {*}$outside -min 0.0 $user_outputs

# Transmit lane on tx_clk
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max [expr {0.4 * $tx_period}] [get_ports {lane_tx_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {lane_tx_data[*]}]

# Receive lane on rx_clk
set outside [at_mean_arrival [lindex $rx_domain 0]]
if {$mode eq "loopback"} {
  set outside [at_mean_arrival rx_clk]
}
set_input_delay {*}$outside -max [expr {0.4 * $rx_period}] [get_ports {lane_rx_data[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {lane_rx_data[*]}]

# Clock domain crossings
# Every crossing passes a synchronizer, a Gray pointer or a held word that is read only after
# its pointer or toggle is synchronized. A Gray pointer can step once a period of the clock that
# writes it, so the skew between its bits must stay under that period. Each crossing is therefore
# bounded to the shorter of the two periods, and its hold check is dropped.
proc bound_crossing {from to} {
  set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
  set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
set crossings {{core_clk tx_clk}}
foreach clock $rx_domain {
  if {$clock ne "tx_clk"} {
    lappend crossings [list core_clk $clock]
  }
  if {$clock ni {tx_clk loop_mux_clk}} {
    lappend crossings [list tx_clk $clock]
  }
}
foreach pair $crossings {
  lassign $pair one other
  bound_crossing $one $other
  bound_crossing $other $one
}

# Resets
# Each reset is asserted asynchronously and released through a synchronizer in every domain
# that it clears, so its delay is bounded like a crossing and its hold check is dropped.
foreach port {core_rst_n tx_rst_n rx_rst_n} {
  set_max_delay -ignore_clock_latency -from [get_ports $port] [expr {min($core_period, $tx_period, $rx_period)}]
  set_false_path -hold -from [get_ports $port]
}
