// Link receiver

module linkctl_rx import linkctl_pkg::*; #(
  parameter int FLIT_BITS         = 128,
  parameter int SEQ_BITS          = 12,
  parameter int CREDIT_BITS       = 12,
  parameter int RX_DEPTH          = 512,
  parameter int ACK_BATCH         = 16,
  parameter int ACK_LATENCY       = 32,
  parameter int FC_REFRESH        = 1024,
  parameter int COUNTER_BITS      = 16,
  parameter int BANK_MACRO_DEPTH  = 256,
  parameter int BANK_MACRO_WIDTH  = 32,
  parameter bit BANKS_IN_SRAM     = 1,
  localparam int FRAME_BITS       = 2 + SEQ_BITS + FLIT_BITS + CRC_BITS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [FRAME_BITS:0]      lane_data,

  output logic                     event_push,
  input  logic                     event_ready,
  output logic [SEQ_BITS+CREDIT_BITS:0] event_data,

  output logic                     request_push,
  input  logic                     request_ready,
  output logic [SEQ_BITS+CREDIT_BITS:0] request_data,

  output logic                     deliver_valid,
  input  logic                     deliver_ready,
  output logic [FLIT_BITS-1:0]     deliver_data,

  output logic [COUNTER_BITS-1:0]  accepted_frames,
  output logic [COUNTER_BITS-1:0]  bad_frames,
  output logic [COUNTER_BITS-1:0]  ahead_frames,
  output logic [COUNTER_BITS-1:0]  duplicate_frames,
  output logic [COUNTER_BITS-1:0]  nak_requests,
  output logic [COUNTER_BITS-1:0]  event_drops,
  output logic [COUNTER_BITS-1:0]  overflows
);

  localparam int AW             = $clog2(RX_DEPTH);
  localparam int ACK_COUNT_BITS = $clog2(ACK_BATCH + 1);
  localparam int ACK_TIMER_BITS = $clog2(ACK_LATENCY + 1);
  localparam int REFRESH_BITS   = $clog2(FC_REFRESH + 1);
  localparam int BODY_LO = CRC_BITS;
  localparam int SEQ_LO  = CRC_BITS + FLIT_BITS;
  localparam int KIND_LO = CRC_BITS + FLIT_BITS + SEQ_BITS;

  // R1: lane register
  logic                  r1_valid;
  logic [FRAME_BITS-1:0] r1_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      r1_valid <= 1'b0;
    else
      r1_valid <= lane_data[FRAME_BITS];
  end

  always_ff @(posedge clk) begin
    r1_frame <= lane_data[FRAME_BITS-1:0];
  end

  // R2: CRC check
  logic [CRC_BITS-1:0]  r1_crc;
  logic                 r2_valid, r2_good;
  logic [1:0]           r2_kind;
  logic [SEQ_BITS-1:0]  r2_seq;
  logic [FLIT_BITS-1:0] r2_body;

  linkctl_crc #(.WIDTH(FRAME_BITS - CRC_BITS)) u_crc (
    .data(r1_frame[FRAME_BITS-1:CRC_BITS]), .crc(r1_crc)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
      r2_good  <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r2_good  <= r1_crc == r1_frame[CRC_BITS-1:0] && r1_frame[KIND_LO +: 2] != KIND_RESERVED;
    end
  end

  always_ff @(posedge clk) begin
    r2_kind <= r1_frame[KIND_LO +: 2];
    r2_seq  <= r1_frame[SEQ_LO +: SEQ_BITS];
    r2_body <= r1_frame[BODY_LO +: FLIT_BITS];
  end

  // R3: classify against the receiver state
  logic [SEQ_BITS-1:0]    expected_seq, distance;
  logic                   nak_scheduled, nak_pending, ack_now;
  logic                   ack_pending;
  logic [ACK_COUNT_BITS-1:0] ack_count;
  logic [ACK_TIMER_BITS-1:0] ack_timer;
  logic [REFRESH_BITS-1:0]   refresh_timer;
  logic [CREDIT_BITS-1:0] credit_limit;
  logic                   credit_dirty;
  logic [AW:0]            write_pointer, read_pointer;

  logic bad, data_good, in_order, ahead, duplicate, control, buffer_full, accept, overflow;
  logic drain;

  assign distance    = r2_seq - expected_seq;
  assign bad         = r2_valid && !r2_good;
  assign data_good   = r2_valid && r2_good && r2_kind == KIND_DATA;
  assign in_order    = data_good && distance == '0;
  assign ahead       = data_good && distance != '0 && !distance[SEQ_BITS-1];
  assign duplicate   = data_good && distance[SEQ_BITS-1];
  assign control     = r2_valid && r2_good && r2_kind[1];
  assign buffer_full = (write_pointer - read_pointer) == (AW+1)'(RX_DEPTH);
  assign accept      = in_order && !buffer_full;
  assign overflow    = in_order && buffer_full;

  // Received ACK and NAK to the transmitter
  assign event_push = control;
  assign event_data = {r2_kind == KIND_NAK, r2_seq, r2_body[FLIT_BITS-1 -: CREDIT_BITS]};

  // ACK and NAK requests
  logic ack_due, request;

  assign ack_due = (ack_pending && (ack_count >= ACK_COUNT_BITS'(ACK_BATCH) || ack_timer >= ACK_TIMER_BITS'(ACK_LATENCY)))
                   || (credit_dirty && ack_timer >= ACK_TIMER_BITS'(ACK_LATENCY))
                   || refresh_timer >= REFRESH_BITS'(FC_REFRESH)
                   || ack_now;
  assign request      = nak_pending || ack_due;
  assign request_push = request;
  assign request_data = {nak_pending, expected_seq - 1'b1, credit_limit};

  logic requested;
  assign requested = request && request_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_seq         <= '0;
      nak_scheduled        <= 1'b0;
      nak_pending           <= 1'b0;
      ack_now <= 1'b0;
      ack_pending          <= 1'b0;
      ack_count            <= '0;
      ack_timer            <= '0;
      refresh_timer        <= '0;
      credit_dirty         <= 1'b1;
    end else begin
      // Clear what the request carries, then add this cycle's frame
      if (requested) begin
        nak_pending           <= 1'b0;
        ack_now <= 1'b0;
        ack_pending          <= 1'b0;
        ack_count            <= '0;
        ack_timer            <= '0;
        refresh_timer        <= '0;
        credit_dirty         <= 1'b0;
      end else begin
        if ((ack_pending || credit_dirty) && ack_timer < ACK_TIMER_BITS'(ACK_LATENCY))
          ack_timer <= ack_timer + 1'b1;
        if (refresh_timer < REFRESH_BITS'(FC_REFRESH))
          refresh_timer <= refresh_timer + 1'b1;
      end

      if ((bad || ahead) && !nak_scheduled) begin
        nak_pending    <= 1'b1;
        nak_scheduled <= 1'b1;
      end

      if (accept) begin
        expected_seq  <= expected_seq + 1'b1;
        nak_scheduled <= 1'b0;
        ack_pending   <= 1'b1;
        if (requested)
          ack_count <= 1;
        else if (ack_count < ACK_COUNT_BITS'(ACK_BATCH))
          ack_count <= ack_count + 1'b1;
      end

      if (duplicate)
        ack_now <= 1'b1;

      if (drain)
        credit_dirty <= 1'b1;
    end
  end

  // Receive buffer, two banks so that a write and a read can meet in one cycle
  logic                 read_pending, pending_bank;
  logic [FLIT_BITS-1:0] bank_read_data [2];

  assign drain = read_pointer != write_pointer
                 && (!read_pending || deliver_ready)
                 && !(accept && write_pointer[0] == read_pointer[0]);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_here, read_here;

    assign write_here = accept && write_pointer[0] == 1'(b);
    assign read_here  = drain && read_pointer[0] == 1'(b);

    linkctl_ram #(
      .DEPTH(RX_DEPTH / 2), .WIDTH(FLIT_BITS),
      .MACRO_DEPTH(BANK_MACRO_DEPTH), .MACRO_WIDTH(BANK_MACRO_WIDTH), .USE_SRAM(BANKS_IN_SRAM)
    ) u_bank (
      .clk(clk),
      .enable(write_here || read_here),
      .write(write_here),
      .address(write_here ? write_pointer[AW-1:1] : read_pointer[AW-1:1]),
      .write_data(r2_body),
      .read_data(bank_read_data[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_pending  <= 1'b0;
      pending_bank  <= 1'b0;
      credit_limit  <= CREDIT_BITS'(RX_DEPTH);
    end else begin
      if (accept)
        write_pointer <= write_pointer + 1'b1;
      if (drain) begin
        read_pointer  <= read_pointer + 1'b1;
        pending_bank  <= read_pointer[0];
        credit_limit  <= credit_limit + 1'b1;
      end
      if (drain)
        read_pending <= 1'b1;
      else if (deliver_ready)
        read_pending <= 1'b0;
    end
  end

  assign deliver_valid = read_pending;
  assign deliver_data  = bank_read_data[pending_bank];

  // Status counters
  // Each counter stops at its largest value instead of wrapping to zero (third revision)
  function automatic logic [COUNTER_BITS-1:0] counted(input logic [COUNTER_BITS-1:0] count, input logic event_seen);
    return count + COUNTER_BITS'(event_seen && !(&count));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_frames  <= '0;
      bad_frames       <= '0;
      ahead_frames     <= '0;
      duplicate_frames <= '0;
      nak_requests     <= '0;
      event_drops      <= '0;
      overflows        <= '0;
    end else begin
      accepted_frames  <= counted(accepted_frames, accept);
      bad_frames       <= counted(bad_frames, bad);
      ahead_frames     <= counted(ahead_frames, ahead);
      duplicate_frames <= counted(duplicate_frames, duplicate);
      nak_requests     <= counted(nak_requests, requested && nak_pending);
      event_drops      <= counted(event_drops, control && !event_ready);
      overflows        <= counted(overflows, overflow);
    end
  end

  // Every accepted frame was sent against a credit
  always_ff @(posedge clk) begin
    if (rst_n && in_order)
      assert (!buffer_full) else $error("linkctl_rx: frame %0d finds the receive buffer full", r2_seq);
  end

endmodule
