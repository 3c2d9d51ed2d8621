// Smallest link controller

module linkctl_mini #(
  localparam int FLIT_BITS = 12,
  localparam int LANE_BITS = 3 + 12 + FLIT_BITS + 32
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 tx_clk,
  input  logic                 tx_rst_n,
  input  logic                 rx_clk,
  input  logic                 rx_rst_n,
  input  logic                 loopback,

  input  logic                 tx_valid,
  output logic                 tx_ready,
  input  logic [FLIT_BITS-1:0] tx_data,

  output logic                 rx_valid,
  input  logic                 rx_ready,
  output logic [FLIT_BITS-1:0] rx_data,

  output logic [LANE_BITS-1:0] lane_tx_data,
  input  logic [LANE_BITS-1:0] lane_rx_data,

  input  logic [3:0]           csr_addr,
  input  logic                 csr_write,
  input  logic [15:0]          csr_wdata,
  output logic [31:0]          csr_rdata
);

  // Narrowest flit that holds a credit field, the receive banks in two macros, the replay buffer in flip-flops
  linkctl #(
    .FLIT_BITS(FLIT_BITS),
    .REPLAY_DEPTH(32),
    .RX_DEPTH(512),
    .REPLAY_IN_SRAM(0),
    .BANK_MACRO_DEPTH(256),
    .BANK_MACRO_WIDTH(16),
    .BANKS_IN_SRAM(1),
    .COUNTER_BITS(12)
  ) u_linkctl (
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
