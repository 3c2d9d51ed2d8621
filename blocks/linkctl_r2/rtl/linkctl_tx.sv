// Link transmitter, second revision

module linkctl_tx import linkctl_pkg::*; #(
  parameter int FLIT_BITS          = 128,
  parameter int SEQ_BITS           = 12,
  parameter int CREDIT_BITS        = 12,
  parameter int REPLAY_DEPTH       = 512,
  parameter int TIMER_BITS         = 16,
  parameter int COUNTER_BITS       = 16,
  parameter int REPLAY_MACRO_DEPTH = 512,
  parameter int REPLAY_MACRO_WIDTH = 32,
  parameter bit REPLAY_IN_SRAM     = 1,
  localparam int FRAME_BITS        = 2 + SEQ_BITS + FLIT_BITS + CRC_BITS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [TIMER_BITS-1:0]    replay_timeout,

  input  logic                     payload_valid,
  output logic                     payload_pop,
  input  logic [FLIT_BITS-1:0]     payload_data,

  input  logic                     event_valid,
  output logic                     event_pop,
  input  logic                     event_nak,
  input  logic [SEQ_BITS-1:0]      event_seq,
  input  logic [CREDIT_BITS-1:0]   event_credit,

  input  logic                     request_valid,
  output logic                     request_pop,
  input  logic                     request_nak,
  input  logic [SEQ_BITS-1:0]      request_seq,
  input  logic [CREDIT_BITS-1:0]   request_credit,

  output logic [FRAME_BITS:0]      lane_data,

  output logic [COUNTER_BITS-1:0]  new_frames,
  output logic [COUNTER_BITS-1:0]  replayed_frames,
  output logic [COUNTER_BITS-1:0]  timeouts,
  output logic [COUNTER_BITS-1:0]  naks_received,
  output logic [COUNTER_BITS-1:0]  window_errors
);

  localparam int AW = $clog2(REPLAY_DEPTH);

  logic [SEQ_BITS-1:0]    next_seq, acked_seq, replay_seq;
  logic                   replay_active;
  logic [CREDIT_BITS-1:0] credits_used, credit_limit;
  logic                   timer_running;
  logic [TIMER_BITS-1:0]  timer_count;

  // T1 choice from the registers at the start of the cycle
  logic [SEQ_BITS-1:0] outstanding;
  logic                send_request, send_replay, send_new;

  assign outstanding  = next_seq - acked_seq - 1'b1;
  assign send_request = request_valid;
  assign send_replay  = !request_valid && replay_active;
  assign send_new     = !request_valid && !replay_active && payload_valid
                        && outstanding < SEQ_BITS'(REPLAY_DEPTH)
                        && (credit_limit - credits_used) != '0;

  assign request_pop = send_request;
  assign payload_pop = send_new;
  assign event_pop   = event_valid;

  // Step 1: the chosen frame
  logic [SEQ_BITS-1:0] next_seq_1, replay_seq_1;

  assign next_seq_1   = next_seq + SEQ_BITS'(send_new);
  assign replay_seq_1 = replay_seq + SEQ_BITS'(send_replay);

  // Step 2: the ACK or NAK at the head of the event FIFO
  logic [SEQ_BITS-1:0] progress, outstanding_2, acked_seq_2, replay_seq_2;
  logic                event_applied, event_progress, replay_active_2, nak_replay;

  assign progress       = event_seq - acked_seq;
  assign event_applied  = event_valid && progress <= outstanding;
  assign event_progress = event_applied && progress != '0;
  assign acked_seq_2    = event_applied ? event_seq : acked_seq;
  assign outstanding_2  = next_seq_1 - acked_seq_2 - 1'b1;
  assign nak_replay     = event_applied && event_nak && (outstanding_2 != '0 || replay_active);

  always_comb begin
    replay_active_2 = replay_active;
    replay_seq_2    = replay_seq_1;
    if (nak_replay) begin
      replay_active_2 = 1'b1;
      replay_seq_2    = event_seq + 1'b1;
    end else if (event_applied && !event_nak && replay_active
                 && SEQ_BITS'(replay_seq_1 - event_seq - 1'b1) > SEQ_BITS'(next_seq_1 - event_seq - 1'b1)) begin
      replay_seq_2    = event_seq + 1'b1;
    end
  end

  // Step 3: timer expiry
  logic timer_expired, timeout_replay;

  assign timer_expired  = timer_running && !replay_active && timer_count >= replay_timeout;
  assign timeout_replay = timer_expired && !event_progress;

  // Step 4: end of replay, and the register updates
  logic                replay_active_3;
  logic [SEQ_BITS-1:0] replay_seq_3;

  assign replay_active_3 = timeout_replay ? 1'b1 : replay_active_2;
  assign replay_seq_3    = timeout_replay ? acked_seq_2 + 1'b1 : replay_seq_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_seq      <= '0;
      acked_seq     <= '1;
      replay_active <= 1'b0;
      replay_seq    <= '0;
      credits_used  <= '0;
      credit_limit  <= '0;
    end else begin
      next_seq      <= next_seq_1;
      acked_seq     <= acked_seq_2;
      replay_active <= replay_active_3 && replay_seq_3 != next_seq_1;
      replay_seq    <= replay_seq_3;
      credits_used  <= credits_used + CREDIT_BITS'(send_new);
      if (event_applied)
        credit_limit <= event_credit;
    end
  end

  // Replay timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_running <= 1'b0;
      timer_count   <= '0;
    end else if (outstanding_2 == '0) begin
      timer_running <= 1'b0;
      timer_count   <= '0;
    end else if (nak_replay || timeout_replay || event_progress || (send_new && !timer_running)) begin
      timer_running <= 1'b1;
      timer_count   <= '0;
    end else if (timer_running && !replay_active) begin
      timer_count   <= timer_count + 1'b1;
    end
  end

  // T2 register
  logic                   t2_valid, t2_replay, t2_new;
  logic [1:0]             t2_kind;
  logic [SEQ_BITS-1:0]    t2_seq;
  logic [FLIT_BITS-1:0]   t2_body;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_valid  <= 1'b0;
      t2_replay <= 1'b0;
      t2_new    <= 1'b0;
    end else begin
      t2_valid  <= send_request || send_replay || send_new;
      t2_replay <= send_replay;
      t2_new    <= send_new;
    end
  end

  always_ff @(posedge clk) begin
    if (send_request) begin
      t2_kind <= request_nak ? KIND_NAK : KIND_ACK;
      t2_seq  <= request_seq;
      t2_body <= {request_credit, {(FLIT_BITS-CREDIT_BITS){1'b0}}};
    end else if (send_replay) begin
      t2_kind <= KIND_DATA;
      t2_seq  <= replay_seq;
    end else if (send_new) begin
      t2_kind <= KIND_DATA;
      t2_seq  <= next_seq;
      t2_body <= payload_data;
    end
  end

  // Replay buffer, accessed only from T2
  logic [FLIT_BITS-1:0] replay_read_data;

  linkctl_ram #(
    .DEPTH(REPLAY_DEPTH), .WIDTH(FLIT_BITS),
    .MACRO_DEPTH(REPLAY_MACRO_DEPTH), .MACRO_WIDTH(REPLAY_MACRO_WIDTH), .USE_SRAM(REPLAY_IN_SRAM)
  ) u_replay_buffer (
    .clk(clk),
    .enable(t2_replay || t2_new),
    .write(t2_new),
    .address(t2_seq[AW-1:0]),
    .write_data(t2_body),
    .read_data(replay_read_data)
  );

  // T3 register
  logic                 t3_valid, t3_replay;
  logic [1:0]           t3_kind;
  logic [SEQ_BITS-1:0]  t3_seq;
  logic [FLIT_BITS-1:0] t3_body;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t3_valid  <= 1'b0;
      t3_replay <= 1'b0;
    end else begin
      t3_valid  <= t2_valid;
      t3_replay <= t2_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_valid) begin
      t3_kind <= t2_kind;
      t3_seq  <= t2_seq;
      t3_body <= t2_body;
    end
  end

  // T3: frame and CRC onto the lane
  logic [FLIT_BITS-1:0] frame_body;
  logic [CRC_BITS-1:0]  frame_crc;

  assign frame_body = t3_replay ? replay_read_data : t3_body;

  linkctl_crc #(.WIDTH(2 + SEQ_BITS + FLIT_BITS)) u_crc (
    .data({t3_kind, t3_seq, frame_body}), .crc(frame_crc)
  );

  // Keep the last frame on an idle cycle and clear only its valid bit, so that the lane's data
  // bits switch only when a frame is sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_data <= '0;
    else if (t3_valid)
      lane_data <= {1'b1, t3_kind, t3_seq, frame_body, frame_crc};
    else
      lane_data[FRAME_BITS] <= 1'b0;
  end

  // Status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_frames      <= '0;
      replayed_frames <= '0;
      timeouts        <= '0;
      naks_received   <= '0;
      window_errors   <= '0;
    end else begin
      new_frames      <= new_frames + COUNTER_BITS'(send_new);
      replayed_frames <= replayed_frames + COUNTER_BITS'(send_replay);
      timeouts        <= timeouts + COUNTER_BITS'(timeout_replay);
      naks_received   <= naks_received + COUNTER_BITS'(event_applied && event_nak);
      window_errors   <= window_errors + COUNTER_BITS'(event_valid && !event_applied);
    end
  end

  // An ACK or NAK outside the window cannot occur on a working link
  always_ff @(posedge clk) begin
    if (rst_n && event_valid)
      assert (event_applied) else $error("linkctl_tx: ACK or NAK %0d outside the window", event_seq);
  end

endmodule
