// Link controller

module linkctl import linkctl_pkg::*; #(
  parameter int FLIT_BITS          = 128,
  parameter int SEQ_BITS           = 12,
  parameter int CREDIT_BITS        = 12,
  parameter int REPLAY_DEPTH       = 512,
  parameter int RX_DEPTH           = 512,
  parameter int ACK_BATCH          = 16,
  parameter int ACK_LATENCY        = 32,
  parameter int REPLAY_TIMEOUT     = 256,
  parameter int FC_REFRESH         = 1024,
  parameter int PAYLOAD_FIFO_DEPTH = 4,
  parameter int RECEIVE_FIFO_DEPTH = 8,
  parameter int REPLAY_MACRO_DEPTH = 512,
  parameter int REPLAY_MACRO_WIDTH = 32,
  parameter bit REPLAY_IN_SRAM     = 1,
  parameter int BANK_MACRO_DEPTH   = 256,
  parameter int BANK_MACRO_WIDTH   = 32,
  parameter bit BANKS_IN_SRAM      = 1,
  parameter int COUNTER_BITS       = 32,
  localparam int LANE_BITS         = 3 + SEQ_BITS + FLIT_BITS + CRC_BITS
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

  localparam int MESSAGE_BITS = 1 + SEQ_BITS + CREDIT_BITS;
  localparam int TX_COUNTERS    = 5;
  localparam int RX_COUNTERS    = 7;
  localparam int TX_STATUS_BITS = TX_COUNTERS * COUNTER_BITS;
  localparam int RX_STATUS_BITS = RX_COUNTERS * COUNTER_BITS;

  // Receive domain clock, switched to tx_clk in loopback
  logic rx_domain_clk;

  sg13g2_mux2_2 u_rx_clk_mux (
    .A0(rx_clk), .A1(tx_clk), .S(loopback), .X(rx_domain_clk)
  );

  // Resets: a tx or rx reset clears the link in every domain, a core reset only holds off the user ports
  logic link_rst_n;
  logic core_run, core_link_rst_n, tx_link_rst_n, rx_link_rst_n;

  assign link_rst_n = tx_rst_n & rx_rst_n;

  // Sample the core reset on both edges. It gates the FIFO handshakes of state that it does not
  // clear, so it must change only at core_clk edges.
  linkctl_sync u_core_reset (.clk(core_clk), .rst_n(1'b1), .async_in(core_rst_n), .sync_out(core_run));

  linkctl_reset_sync u_core_link_reset (.clk(core_clk),      .async_rst_n(link_rst_n), .rst_n(core_link_rst_n));
  linkctl_reset_sync u_tx_link_reset   (.clk(tx_clk),        .async_rst_n(link_rst_n), .rst_n(tx_link_rst_n));
  linkctl_reset_sync u_rx_link_reset   (.clk(rx_domain_clk), .async_rst_n(link_rst_n), .rst_n(rx_link_rst_n));

  // User ports
  logic payload_ready, receive_valid;

  assign tx_ready = core_run && payload_ready;
  assign rx_valid = core_run && receive_valid;

  // Payload FIFO
  logic                 payload_valid, payload_pop;
  logic [FLIT_BITS-1:0] payload_data;

  linkctl_async_fifo #(.WIDTH(FLIT_BITS), .DEPTH(PAYLOAD_FIFO_DEPTH)) u_payload_fifo (
    .wr_clk(core_clk), .wr_rst_n(core_link_rst_n),
    .wr_valid(tx_valid && core_run), .wr_ready(payload_ready), .wr_data(tx_data),
    .rd_clk(tx_clk), .rd_rst_n(tx_link_rst_n),
    .rd_valid(payload_valid), .rd_pop(payload_pop), .rd_data(payload_data), .rd_count()
  );

  // Event and request FIFOs
  logic                    event_push, event_ready, event_valid, event_pop;
  logic [MESSAGE_BITS-1:0] event_in, event_out;
  logic                    request_push, request_ready, request_valid, request_pop;
  logic [MESSAGE_BITS-1:0] request_in, request_out;

  linkctl_async_fifo #(.WIDTH(MESSAGE_BITS), .DEPTH(4)) u_event_fifo (
    .wr_clk(rx_domain_clk), .wr_rst_n(rx_link_rst_n),
    .wr_valid(event_push), .wr_ready(event_ready), .wr_data(event_in),
    .rd_clk(tx_clk), .rd_rst_n(tx_link_rst_n),
    .rd_valid(event_valid), .rd_pop(event_pop), .rd_data(event_out), .rd_count()
  );

  linkctl_async_fifo #(.WIDTH(MESSAGE_BITS), .DEPTH(4)) u_request_fifo (
    .wr_clk(rx_domain_clk), .wr_rst_n(rx_link_rst_n),
    .wr_valid(request_push), .wr_ready(request_ready), .wr_data(request_in),
    .rd_clk(tx_clk), .rd_rst_n(tx_link_rst_n),
    .rd_valid(request_valid), .rd_pop(request_pop), .rd_data(request_out), .rd_count()
  );

  // Receive FIFO
  logic                 deliver_valid, deliver_ready;
  logic [FLIT_BITS-1:0] deliver_data;

  linkctl_async_fifo #(.WIDTH(FLIT_BITS), .DEPTH(RECEIVE_FIFO_DEPTH)) u_receive_fifo (
    .wr_clk(rx_domain_clk), .wr_rst_n(rx_link_rst_n),
    .wr_valid(deliver_valid), .wr_ready(deliver_ready), .wr_data(deliver_data),
    .rd_clk(core_clk), .rd_rst_n(core_link_rst_n),
    .rd_valid(receive_valid), .rd_pop(rx_ready && core_run), .rd_data(rx_data), .rd_count()
  );

  // Configuration into the transmit domain
  logic [15:0] replay_timeout, replay_timeout_tx;

  linkctl_mailbox #(.WIDTH(16), .RESET_VALUE(16'(REPLAY_TIMEOUT))) u_config_mailbox (
    .src_clk(core_clk), .src_rst_n(core_link_rst_n), .src_data(replay_timeout),
    .dst_clk(tx_clk), .dst_rst_n(tx_link_rst_n), .dst_data(replay_timeout_tx)
  );

  // Transmitter
  logic [LANE_BITS-1:0]      lane_tx;
  logic [TX_STATUS_BITS-1:0] tx_status, tx_status_core;

  linkctl_tx #(
    .FLIT_BITS(FLIT_BITS), .SEQ_BITS(SEQ_BITS), .CREDIT_BITS(CREDIT_BITS),
    .REPLAY_DEPTH(REPLAY_DEPTH), .TIMER_BITS(16), .COUNTER_BITS(COUNTER_BITS),
    .REPLAY_MACRO_DEPTH(REPLAY_MACRO_DEPTH), .REPLAY_MACRO_WIDTH(REPLAY_MACRO_WIDTH),
    .REPLAY_IN_SRAM(REPLAY_IN_SRAM)
  ) u_tx (
    .clk(tx_clk), .rst_n(tx_link_rst_n), .replay_timeout(replay_timeout_tx),
    .payload_valid(payload_valid), .payload_pop(payload_pop), .payload_data(payload_data),
    .event_valid(event_valid), .event_pop(event_pop),
    .event_nak(event_out[MESSAGE_BITS-1]), .event_seq(event_out[CREDIT_BITS +: SEQ_BITS]),
    .event_credit(event_out[CREDIT_BITS-1:0]),
    .request_valid(request_valid), .request_pop(request_pop),
    .request_nak(request_out[MESSAGE_BITS-1]), .request_seq(request_out[CREDIT_BITS +: SEQ_BITS]),
    .request_credit(request_out[CREDIT_BITS-1:0]),
    .lane_data(lane_tx),
    .new_frames(tx_status[0*COUNTER_BITS +: COUNTER_BITS]),
    .replayed_frames(tx_status[1*COUNTER_BITS +: COUNTER_BITS]),
    .timeouts(tx_status[2*COUNTER_BITS +: COUNTER_BITS]),
    .naks_received(tx_status[3*COUNTER_BITS +: COUNTER_BITS]),
    .window_errors(tx_status[4*COUNTER_BITS +: COUNTER_BITS])
  );

  assign lane_tx_data = lane_tx;

  // Receiver, fed from the transmit lane in loopback
  logic [LANE_BITS-1:0]      lane_rx;
  logic [RX_STATUS_BITS-1:0] rx_status, rx_status_core;

  assign lane_rx = loopback ? lane_tx : lane_rx_data;

  linkctl_rx #(
    .FLIT_BITS(FLIT_BITS), .SEQ_BITS(SEQ_BITS), .CREDIT_BITS(CREDIT_BITS), .RX_DEPTH(RX_DEPTH),
    .ACK_BATCH(ACK_BATCH), .ACK_LATENCY(ACK_LATENCY), .FC_REFRESH(FC_REFRESH), .COUNTER_BITS(COUNTER_BITS),
    .BANK_MACRO_DEPTH(BANK_MACRO_DEPTH), .BANK_MACRO_WIDTH(BANK_MACRO_WIDTH), .BANKS_IN_SRAM(BANKS_IN_SRAM)
  ) u_rx (
    .clk(rx_domain_clk), .rst_n(rx_link_rst_n), .lane_data(lane_rx),
    .event_push(event_push), .event_ready(event_ready), .event_data(event_in),
    .request_push(request_push), .request_ready(request_ready), .request_data(request_in),
    .deliver_valid(deliver_valid), .deliver_ready(deliver_ready), .deliver_data(deliver_data),
    .accepted_frames(rx_status[0*COUNTER_BITS +: COUNTER_BITS]),
    .bad_frames(rx_status[1*COUNTER_BITS +: COUNTER_BITS]),
    .ahead_frames(rx_status[2*COUNTER_BITS +: COUNTER_BITS]),
    .duplicate_frames(rx_status[3*COUNTER_BITS +: COUNTER_BITS]),
    .nak_requests(rx_status[4*COUNTER_BITS +: COUNTER_BITS]),
    .event_drops(rx_status[5*COUNTER_BITS +: COUNTER_BITS]),
    .overflows(rx_status[6*COUNTER_BITS +: COUNTER_BITS])
  );

  // Status counters into the core domain
  linkctl_mailbox #(.WIDTH(TX_STATUS_BITS)) u_tx_status_mailbox (
    .src_clk(tx_clk), .src_rst_n(tx_link_rst_n), .src_data(tx_status),
    .dst_clk(core_clk), .dst_rst_n(core_link_rst_n), .dst_data(tx_status_core)
  );

  linkctl_mailbox #(.WIDTH(RX_STATUS_BITS)) u_rx_status_mailbox (
    .src_clk(rx_domain_clk), .src_rst_n(rx_link_rst_n), .src_data(rx_status),
    .dst_clk(core_clk), .dst_rst_n(core_link_rst_n), .dst_data(rx_status_core)
  );

  // Registers
  always_ff @(posedge core_clk) begin
    if (!core_run)
      replay_timeout <= 16'(REPLAY_TIMEOUT);
    else if (csr_write && csr_addr == 4'd0)
      replay_timeout <= csr_wdata;
  end

  // Register read, one cycle after the address
  logic [COUNTER_BITS-1:0] counters [TX_COUNTERS + RX_COUNTERS];

  for (genvar i = 0; i < TX_COUNTERS; i++) begin : g_tx_counter
    assign counters[i] = tx_status_core[i*COUNTER_BITS +: COUNTER_BITS];
  end

  for (genvar i = 0; i < RX_COUNTERS; i++) begin : g_rx_counter
    assign counters[TX_COUNTERS + i] = rx_status_core[i*COUNTER_BITS +: COUNTER_BITS];
  end

  // Read the control register apart from the counters. A link reset clears the counters'
  // mailboxes at any time, so only the counter read register may sample them, and it is
  // cleared by that reset too.
  logic [15:0] control_rdata;
  logic [31:0] counter_rdata;

  always_ff @(posedge core_clk) begin
    if (!core_run || csr_addr != 4'd0)
      control_rdata <= '0;
    else
      control_rdata <= replay_timeout;
  end

  always_ff @(posedge core_clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n)
      counter_rdata <= '0;
    else if (!core_run)
      counter_rdata <= '0;
    else if (csr_addr != 4'd0 && csr_addr <= 4'(TX_COUNTERS + RX_COUNTERS))
      counter_rdata <= 32'(counters[csr_addr - 1'b1]);
    else
      counter_rdata <= '0;
  end

  assign csr_rdata = counter_rdata | {16'h0, control_rdata};

endmodule
