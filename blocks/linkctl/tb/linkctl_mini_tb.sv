// Smallest link controller testbench

`timescale 1ns/1ps

module linkctl_mini_tb;

  localparam int FLIT_BITS    = 12;
  localparam int REPLAY_DEPTH = 32;
  localparam real TX_HALF_NS   = 4.0;
  localparam real RX_HALF_NS   = 3.98;

  `include "linkctl_bench.svh"

  linkctl_mini dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
    .loopback(loopback),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
    .lane_tx_data(lane_tx_data), .lane_rx_data(lane_rx_data),
    .csr_addr(csr_addr), .csr_write(csr_write), .csr_wdata(csr_wdata), .csr_rdata(csr_rdata)
  );

endmodule
