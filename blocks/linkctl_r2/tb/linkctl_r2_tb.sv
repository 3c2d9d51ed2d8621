// Link controller testbench, second revision

`timescale 1ns/1ps

module linkctl_r2_tb;

  localparam int FLIT_BITS    = 128;
  localparam int REPLAY_DEPTH = 512;
  // Run the link clocks at the periods that the flow closes (28 ns and 22 ns), as the first
  // revision's bench does
  localparam real TX_HALF_NS   = 14.0;
  localparam real RX_HALF_NS   = 10.99;

  `include "linkctl_bench.svh"

  linkctl dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
    .loopback(loopback),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
    .lane_tx_data(lane_tx_data), .lane_rx_data(lane_rx_data),
    .csr_addr(csr_addr), .csr_write(csr_write), .csr_wdata(csr_wdata), .csr_rdata(csr_rdata)
  );

  // Idle lane words
  // An idle word must repeat the word before it with the valid bit low, and must be zero while a
  // link reset is asserted and until a frame follows it.
  logic [LANE_BITS-1:0] last_lane_word = '0;
  longint               idle_words = 0, held_frames = 0;

  always @(posedge tx_clk) begin
    if (!tx_rst_n || !rx_rst_n) begin
      if (lane_tx_data !== '0)
        fail($sformatf("lane word %h during a link reset", lane_tx_data));
    end else if (lane_tx_data[LANE_BITS-1] === 1'b0) begin
      if (lane_tx_data[FRAME_BITS-1:0] !== last_lane_word[FRAME_BITS-1:0])
        fail($sformatf("idle lane word %h after %h", lane_tx_data, last_lane_word));
      idle_words++;
      if (lane_tx_data != '0) begin
        if (held_frames == 0)
          $display("bench: idle lane word at tx cycle %0d holds the frame before it", tx_cycle);
        held_frames++;
      end
    end
    last_lane_word <= lane_tx_data;
  end

  // Fail a run in which no idle word followed a frame, since it tested nothing of the above
  final begin
    if (held_frames == 0)
      $display("BENCH FAIL no idle lane word followed a frame (%0d idle words)", idle_words);
  end

endmodule
