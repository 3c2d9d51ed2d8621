// Link controller bench body

  localparam int SEQ_BITS       = 12;
  localparam int CREDIT_BITS    = 12;
  localparam int SEQ_SPACE      = 1 << SEQ_BITS;
  localparam int FRAME_BITS     = 2 + SEQ_BITS + FLIT_BITS + 32;
  localparam int LANE_BITS      = FRAME_BITS + 1;
  localparam int ID_BITS        = FLIT_BITS < 32 ? FLIT_BITS : 32;
  localparam int RX_DEPTH       = 512;
  localparam int ACK_BATCH      = 16;
  localparam int ACK_LATENCY    = 32;
  localparam int REPLAY_TIMEOUT = 256;
  localparam int FC_REFRESH     = 1024;

  // Frame kinds
  localparam logic [1:0] KIND_DATA = 2'b01, KIND_ACK = 2'b10, KIND_NAK = 2'b11;

  // Register addresses
  localparam logic [3:0] CSR_CONTROL = 0, CSR_NEW = 1, CSR_REPLAYED = 2, CSR_TIMEOUTS = 3, CSR_NAKS_RECEIVED = 4,
                         CSR_WINDOW_ERRORS = 5, CSR_ACCEPTED = 6, CSR_BAD = 7, CSR_AHEAD = 8, CSR_DUPLICATES = 9,
                         CSR_NAK_REQUESTS = 10, CSR_EVENT_DROPS = 11, CSR_OVERFLOWS = 12;

  logic                 core_clk = 0, tx_clk = 0, free_rx_clk = 0;
  wire                  rx_clk;
  logic                 core_rst_n = 0, tx_rst_n = 0, rx_rst_n = 0;
  logic                 loopback = 0;
  logic                 tx_valid = 0, tx_ready;
  logic [FLIT_BITS-1:0] tx_data = '0;
  logic                 rx_valid, rx_ready = 0;
  logic [FLIT_BITS-1:0] rx_data;
  logic [LANE_BITS-1:0] lane_tx_data, lane_rx_data = '0;
  logic [3:0]           csr_addr = '0;
  logic                 csr_write = 0;
  logic [15:0]          csr_wdata = '0;
  logic [31:0]          csr_rdata;

  string  test = "workload";
  string  only_case = "";
  string  case_name = "";
  int     seed = 1;
  real    core_half = 3.0, tx_half = TX_HALF_NS, rx_half = RX_HALF_NS;
  int     failures = 0;

  // Traffic and channel settings
  int     send_percent = 100, take_percent = 100, send_budget = -1;
  int     corrupt_per_mille = 0, drop_per_mille = 0;
  bit     drop_all = 0, drop_control = 0;
  int     channel_delay_cycles = 6;

  function automatic void fail(input string message);
    $display("BENCH FAIL %0t ns: %s%s", $time, case_name == "" ? "" : {case_name, ": "}, message);
    failures++;
  endfunction

  function automatic int seq_diff(input int a, input int b);
    return (a - b) & (SEQ_SPACE - 1);
  endfunction

  // Clocks, rx_clk drifting against tx_clk
  bit lock_clocks = 0, fast_rx = 0;

  initial forever #(core_half) core_clk = ~core_clk;
  initial forever #(tx_half) tx_clk = ~tx_clk;
  initial forever #(rx_half) free_rx_clk = ~free_rx_clk;

  // Run the receive side on tx_clk in the directed cases, so that each crossing takes a fixed number of cycles
  assign rx_clk = lock_clocks ? tx_clk : free_rx_clk;

  initial begin
    forever begin
      repeat (2000) @(posedge free_rx_clk);
      rx_half = fast_rx ? RX_HALF_NS - 0.01 : (rx_half < RX_HALF_NS - 0.005) ? RX_HALF_NS + 0.01 : RX_HALF_NS - 0.01;
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Source: unique flits, each remembered with the reset epoch in which it was taken
  typedef struct { logic [FLIT_BITS-1:0] data; int epoch; } sent_t;
  sent_t  sent [$];
  int     reset_epoch = 0;
  int     next_id = 0;
  int     taken = 0, received = 0, lost = 0;

  function automatic logic [FLIT_BITS-1:0] make_flit(input int id);
    logic [FLIT_BITS-1:0] flit;
    for (int i = 0; i < FLIT_BITS; i += 32)
      flit[i +: 32] = $urandom;
    flit[ID_BITS-1:0] = ID_BITS'(id);
    return flit;
  endfunction

  always @(posedge core_clk) begin
    if (tx_valid && tx_ready) begin
      sent.push_back('{tx_data, reset_epoch});
      taken++;
    end
    if (!tx_valid || tx_ready) begin
      if (send_budget != 0 && $urandom_range(99) < send_percent) begin
        tx_valid <= 1'b1;
        tx_data  <= make_flit(next_id);
        next_id++;
        if (send_budget > 0)
          send_budget--;
      end else begin
        tx_valid <= 1'b0;
      end
    end
  end

  // Sink: compare with the reference, where only flits taken before a reset may be missing
  always @(posedge core_clk) begin
    if (rx_valid && rx_ready) begin
      while (sent.size() > 0 && sent[0].data != rx_data && sent[0].epoch < reset_epoch) begin
        void'(sent.pop_front());
        lost++;
      end
      if (sent.size() == 0)
        fail($sformatf("flit %h received but none expected", rx_data));
      else if (sent[0].data != rx_data)
        fail($sformatf("flit %h received, %h expected", rx_data, sent[0].data));
      else
        void'(sent.pop_front());
      received++;
    end
    rx_ready <= $urandom_range(99) < take_percent;
  end

  // Assert closed user ports during a link reset, and from the third core_clk edge of a core
  // reset, which is sampled by a two-flop synchronizer
  int core_reset_edges = 0;

  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (!tx_rst_n || !rx_rst_n || core_reset_edges > 2)
      assert (!tx_ready && !rx_valid)
        else $error("bench: tx_ready %b and rx_valid %b while a reset is asserted", tx_ready, rx_valid);
  end

  // Frames as the far end builds them
  function automatic logic [31:0] frame_crc(input logic [FRAME_BITS-33:0] fields);
    logic [31:0] state;
    state = '1;
    for (int i = FRAME_BITS - 33; i >= 0; i--)
      state = {state[30:0], 1'b0} ^ ((state[31] ^ fields[i]) ? 32'h04C11DB7 : 32'h0);
    return ~state;
  endfunction

  function automatic logic [LANE_BITS-1:0] make_frame(input logic [1:0] kind, input int seq, input logic [FLIT_BITS-1:0] body);
    logic [FRAME_BITS-33:0] fields;
    fields = {kind, SEQ_BITS'(seq), body};
    return {1'b1, fields, frame_crc(fields)};
  endfunction

  function automatic logic [LANE_BITS-1:0] make_control(input logic [1:0] kind, input int seq, input int credit);
    return make_frame(kind, seq, {CREDIT_BITS'(credit), {(FLIT_BITS - CREDIT_BITS){1'b0}}});
  endfunction

  // Check each frame against its first copy
  typedef struct { longint cycle; int seq; bit fresh; } data_seen_t;
  typedef struct { longint cycle; logic [1:0] kind; int seq; int credit; } control_seen_t;

  data_seen_t           data_log [$];
  control_seen_t        control_log [$];
  logic [FLIT_BITS-1:0] payload_of [SEQ_SPACE];
  longint               first_sent_at [SEQ_SPACE];
  longint               tx_cycle = 0;
  bit                   logging = 0;
  int                   monitor_next = 0, monitor_acked = SEQ_SPACE - 1;
  int                   new_frames_seen = 0, replays_seen = 0, controls_seen = 0;
  int                   last_credit = 0;

  function automatic void note_ack(input int seq);
    if (seq_diff(seq, monitor_acked) <= seq_diff(monitor_next - 1, monitor_acked))
      monitor_acked = seq;
  endfunction

  function automatic void watch_data(input int seq, input logic [FLIT_BITS-1:0] body, output bit fresh);
    int behind;
    fresh = seq == monitor_next;
    if (fresh) begin
      if (seq_diff(seq, monitor_acked) > REPLAY_DEPTH)
        fail($sformatf("frame %0d sent with %0d frames outstanding", seq, seq_diff(seq, monitor_acked)));
      payload_of[seq]    = body;
      first_sent_at[seq] = tx_cycle;
      monitor_next       = (seq + 1) % SEQ_SPACE;
      new_frames_seen++;
    end else begin
      behind = seq_diff(monitor_next, seq);
      if (behind > REPLAY_DEPTH)
        fail($sformatf("frame %0d sent again, %0d behind the next new frame", seq, behind));
      else if (body != payload_of[seq])
        fail($sformatf("frame %0d sent again with %h, first sent with %h", seq, body, payload_of[seq]));
      replays_seen++;
    end
    if (logging)
      data_log.push_back('{tx_cycle, seq, fresh});
  endfunction

  function automatic void watch_control(input logic [1:0] kind, input int seq, input int credit);
    last_credit = credit;
    controls_seen++;
    if (logging)
      control_log.push_back('{tx_cycle, kind, seq, credit});
    if (loopback)
      note_ack(seq);
  endfunction

  // Channel: delays, corrupts and drops frames from tx_clk to rx_clk
  typedef struct { logic [LANE_BITS-1:0] frame; longint due; } flight_t;
  flight_t flight [$];
  flight_t injected [$];
  logic [LANE_BITS-1:0] held [$];
  int      corrupted = 0, dropped = 0, control_frames = 0;

  // Directed faults of the cases
  bit      hold_acks = 0, hold_naks = 0;
  int      drop_seq = -1, drop_fresh = 0, drop_controls = 0, corrupt_controls = 0, corrupt_replay = 0;
  int      ack_copies = 1, controls_passed = 0;
  longint  injected_at = 0;
  int      injections = 0;

  function automatic void carry(input logic [LANE_BITS-1:0] word, input logic [1:0] kind, input int seq, input bit fresh);
    logic [LANE_BITS-1:0] frame;
    int position;
    bit control, bad;
    frame = word;
    control = kind[1];
    control_frames += int'(control);
    bad = 0;

    // Apply the case's own faults first
    if (control && (kind == KIND_ACK ? hold_acks : hold_naks)) begin
      held.push_back(frame);
      return;
    end
    if ((control && drop_controls > 0) || (!control && fresh && (drop_fresh > 0 || seq == drop_seq))) begin
      if (control)
        drop_controls--;
      else if (seq == drop_seq)
        drop_seq = -1;
      else
        drop_fresh--;
      dropped++;
      return;
    end
    if (control && corrupt_controls > 0) begin
      corrupt_controls--;
      frame[0] = ~frame[0];
      bad = 1;
      corrupted++;
    end
    if (!control && !fresh && corrupt_replay > 0) begin
      corrupt_replay--;
      if (corrupt_replay == 0) begin
        frame[0] = ~frame[0];
        bad = 1;
        corrupted++;
      end
    end

    // Random faults
    if (drop_all || (drop_control && control) || $urandom_range(999) < drop_per_mille) begin
      dropped++;
    end else begin
      if ($urandom_range(999) < corrupt_per_mille) begin
        // Draw the bit first, since a random index in a compound assignment is drawn twice
        position = $urandom_range(FRAME_BITS-1);
        frame[position] = ~frame[position];
        bad = 1;
        corrupted++;
      end
      if (control && !bad)
        note_ack(seq);
      for (int copy = 0; copy < (control ? ack_copies : 1); copy++)
        flight.push_back('{frame, tx_cycle + channel_delay_cycles});
      if (control)
        controls_passed += ack_copies;
    end
  endfunction

  always @(posedge tx_clk) begin
    tx_cycle <= tx_cycle + 1;
    if (lane_tx_data[LANE_BITS-1] && tx_rst_n && rx_rst_n) begin
      logic [LANE_BITS-1:0] frame;
      logic [1:0] kind;
      int seq;
      bit fresh;
      frame = lane_tx_data;
      kind  = frame[FRAME_BITS-1 -: 2];
      seq   = int'(frame[FRAME_BITS-3 -: SEQ_BITS]);
      fresh = 0;
      if (kind == KIND_DATA)
        watch_data(seq, frame[32 +: FLIT_BITS], fresh);
      else
        watch_control(kind, seq, int'(frame[32 + FLIT_BITS - CREDIT_BITS +: CREDIT_BITS]));
      if (!loopback)
        carry(frame, kind, seq, fresh);
    end
  end

  // Drive the lane on the falling edge, because the receive domain sees rx_clk through the clock mux
  always @(negedge rx_clk) begin
    logic [LANE_BITS-1:0] frame;
    // Copy the frame before popping it, because Verilator loses a wide member read through pop_front()
    if (injected.size() > 0 && injected[0].due <= tx_cycle) begin
      frame = injected[0].frame;
      void'(injected.pop_front());
      lane_rx_data <= frame;
      injected_at = tx_cycle;
      injections++;
    end else if (flight.size() > 0 && flight[0].due <= tx_cycle) begin
      frame = flight[0].frame;
      void'(flight.pop_front());
      lane_rx_data <= frame;
    end else
      lane_rx_data <= '0;
  end

  // Inject a far-end frame at a tx_clk cycle
  function automatic void schedule(input logic [LANE_BITS-1:0] frame, input longint due);
    int place;
    if (frame[FRAME_BITS-1])
      note_ack(int'(frame[FRAME_BITS-3 -: SEQ_BITS]));
    place = injected.size();
    while (place > 0 && injected[place-1].due > due)
      place--;
    injected.insert(place, '{frame, due});
  endfunction

  task automatic wait_injected(output longint at);
    while (injected.size() > 0)
      @(posedge tx_clk);
    at = injected_at;
  endtask

  function automatic void release_held();
    while (held.size() > 0) begin
      logic [LANE_BITS-1:0] frame;
      frame = held[0];
      void'(held.pop_front());
      note_ack(int'(frame[FRAME_BITS-3 -: SEQ_BITS]));
      flight.push_back('{frame, tx_cycle});
    end
  endfunction

  // Register access
  task automatic csr_read(input logic [3:0] address, output logic [31:0] value);
    @(posedge core_clk);
    csr_addr <= address;
    @(posedge core_clk);
    @(posedge core_clk);
    value = csr_rdata;
  endtask

  task automatic csr_write_word(input logic [3:0] address, input logic [15:0] value);
    @(posedge core_clk);
    csr_addr  <= address;
    csr_wdata <= value;
    csr_write <= 1'b1;
    @(posedge core_clk);
    csr_write <= 1'b0;
  endtask

  task automatic expect_counter(input string name, input logic [3:0] address, input int low, input int high);
    logic [31:0] value;
    csr_read(address, value);
    $display("bench: %-16s %0d", name, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s is %0d, expected %0d to %0d", name, value, low, high));
  endtask

  // First transfer after each reset
  bit     watch_release = 0;
  int     release_edges = 0, take_edge = 0;

  always @(posedge core_clk) begin
    if (watch_release) begin
      release_edges++;
      if (release_edges == 1 && tx_ready)
        fail("tx_ready high in the first cycle after a reset, before its synchronizer releases");
      if (tx_valid && tx_ready) begin
        take_edge = release_edges;
        watch_release = 0;
      end else if (release_edges > 50) begin
        take_edge = 0;
        watch_release = 0;
      end
    end
  end

  // Resets
  task automatic release_resets;
    repeat (5) @(posedge tx_clk);
    core_rst_n = 1;
    tx_rst_n   = 1;
    rx_rst_n   = 1;
    repeat (10) @(posedge core_clk);
  endtask

  int taken_at_release = 0;

  task automatic pulse_reset(input int which, input int cycles, input logic [15:0] first_write);
    logic [31:0] value;
    // Assert on a falling edge of tx_clk, which never meets a rising edge of core_clk
    @(negedge tx_clk);
    reset_epoch++;
    case (which)
      0: begin core_rst_n = 0; repeat (cycles) @(posedge core_clk); end
      1: begin tx_rst_n = 0; flight.delete(); repeat (cycles) @(posedge tx_clk); end
      default: begin rx_rst_n = 0; flight.delete(); repeat (cycles) @(posedge rx_clk); end
    endcase
    if (which != 0) begin
      monitor_next  = 0;
      monitor_acked = SEQ_SPACE - 1;
    end

    // Release on a falling edge so that the first access after it is in the next cycle
    case (which)
      0: begin @(negedge core_clk); core_rst_n = 1; end
      1: begin @(negedge tx_clk); tx_rst_n = 1; end
      default: begin @(negedge rx_clk); rx_rst_n = 1; end
    endcase
    taken_at_release = taken;
    release_edges = 0;
    watch_release = tx_valid;
    $display("bench: reset %0s released at %0t ns", which == 0 ? "core" : which == 1 ? "tx" : "rx", $time);

    // Access the registers at once after a link reset
    if (which != 0) begin
      csr_write_word(CSR_CONTROL, first_write);
      csr_read(CSR_NEW, value);
      if (value != 0)
        fail($sformatf("new frames reads %0d just after a link reset", value));
    end

    // Check the flit offered in the first cycle
    repeat (8) @(posedge core_clk);
    if (take_edge == 0 && which != 0)
      fail("the flit offered in the first cycle after the reset was not taken");
    else
      $display("bench: first flit after the reset taken at core_clk edge %0d", take_edge);
    if (which != 0 && take_edge > 3)
      fail($sformatf("tx_ready rose %0d cycles after the reset ended", take_edge - 1));

    // Check the control register reset or kept
    csr_read(CSR_CONTROL, value);
    if (value != (which == 0 ? 32'(REPLAY_TIMEOUT) : 32'(first_write)))
      fail($sformatf("control register reads %0d after the reset", value));
  endtask

  // Hold a link reset with CONTROL on the read port, whose data no link reset may touch
  task automatic check_control_through_reset(input int which, input int hold_cycles);
    localparam logic [15:0] CONTROL_VALUE = 16'd47884;
    localparam int AFTER_CYCLES = 12;
    logic [31:0] saved, value;
    string name;
    name = which == 1 ? "tx" : "rx";

    // Write a value unlike the reset value and leave the address on CONTROL
    csr_read(CSR_CONTROL, saved);
    csr_write_word(CSR_CONTROL, CONTROL_VALUE);
    repeat (2) @(posedge core_clk);

    // Assert between two core_clk edges
    @(negedge core_clk);
    reset_epoch++;
    if (which == 1)
      tx_rst_n = 0;
    else
      rx_rst_n = 0;
    flight.delete();

    // Check the read data on the falling edge after every rising edge, and release after hold_cycles
    for (int edge_count = 1; edge_count <= hold_cycles + AFTER_CYCLES; edge_count++) begin
      @(negedge core_clk);
      value = csr_rdata;
      if (value !== 32'(CONTROL_VALUE))
        fail($sformatf("control register reads %0d at core_clk edge %0d of a %0d-cycle %s reset, %0d expected",
                       value, edge_count, hold_cycles, name, CONTROL_VALUE));
      if (edge_count == hold_cycles) begin
        monitor_next  = 0;
        monitor_acked = SEQ_SPACE - 1;
        if (which == 1)
          tx_rst_n = 1;
        else
          rx_rst_n = 1;
      end
    end
    $display("bench: control register read at %0d core_clk edges, %0d in the %s reset and %0d after it",
             hold_cycles + AFTER_CYCLES, hold_cycles, name, AFTER_CYCLES);

    // Restore the value the traffic ran with
    csr_write_word(CSR_CONTROL, saved[15:0]);
  endtask

  // Wait until every flit taken since the last reset has arrived
  task automatic drain(input int limit_cycles);
    int waited;
    send_percent = 0;
    take_percent = 100;
    waited = 0;
    while ((sent.size() > 0 || tx_valid) && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
      if (sent.size() > 0 && sent[sent.size()-1].epoch < reset_epoch && !tx_valid) begin
        lost += sent.size();
        sent.delete();
      end
    end
    if (sent.size() > 0 || tx_valid)
      fail($sformatf("%0d flits still missing after %0d cycles", sent.size(), limit_cycles));
  endtask

  task automatic run_traffic(input int cycles);
    repeat (cycles) @(posedge tx_clk);
  endtask

  // Start each directed case from a link reset of both ends
  task automatic hold_link_reset(input bit locked);
    // Assert on a falling edge of tx_clk, which never meets a rising edge of core_clk
    @(negedge tx_clk);
    reset_epoch++;
    tx_rst_n = 0;
    send_budget = 0;
    send_percent = 100;
    take_percent = 100;
    repeat (4) @(posedge tx_clk);
    flight.delete();
    injected.delete();
    held.delete();
    hold_acks = 0;
    hold_naks = 0;
    drop_seq = -1;
    drop_fresh = 0;
    drop_controls = 0;
    corrupt_controls = 0;
    corrupt_replay = 0;
    ack_copies = 1;
    channel_delay_cycles = 6;
    lock_clocks = locked;
    monitor_next = 0;
    monitor_acked = SEQ_SPACE - 1;
    new_frames_seen = 0;
    replays_seen = 0;
    controls_seen = 0;
    data_log.delete();
    control_log.delete();
    repeat (4) @(posedge tx_clk);
  endtask

  task automatic release_link_reset;
    @(negedge tx_clk);
    tx_rst_n = 1;
    repeat (4) @(posedge core_clk);
  endtask

  // Wait until the first credit update has passed the channel
  task automatic wait_credit;
    int waited;
    waited = 0;
    while (controls_seen == 0 && waited < 400) begin
      @(posedge tx_clk);
      waited++;
    end
    if (controls_seen == 0)
      fail("no credit update after the link reset");
    repeat (30) @(posedge tx_clk);
  endtask

  task automatic start_case(input string name);
    case_name = name;
    $display("bench: case %s", name);
    hold_link_reset(1);
    release_link_reset();
    wait_credit();
    logging = 1;
  endtask

  // Wait until the budget is spent and every flit taken has arrived
  task automatic settle(input int limit_cycles);
    int waited;
    waited = 0;
    while ((send_budget != 0 || tx_valid || sent.size() > 0) && waited < limit_cycles) begin
      @(posedge tx_clk);
      waited++;
    end
    if (send_budget != 0 || tx_valid || sent.size() > 0)
      fail($sformatf("%0d flits still missing after %0d cycles", sent.size(), limit_cycles));
  endtask

  // Wait until new frames stop
  task automatic wait_stalled(input int limit_cycles);
    int quiet, count, waited;
    quiet = 0;
    waited = 0;
    count = new_frames_seen;
    while (quiet < 40 && waited < limit_cycles) begin
      @(posedge tx_clk);
      waited++;
      quiet = new_frames_seen == count ? quiet + 1 : 0;
      count = new_frames_seen;
    end
    if (quiet < 40)
      fail($sformatf("new frames still flowing after %0d cycles", limit_cycles));
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge tx_clk);
  endtask

  // Fill the window, topping up credit with ACKs that free nothing
  task automatic fill_window;
    int count;
    count = -1;
    while (count != new_frames_seen) begin
      count = new_frames_seen;
      schedule(make_control(KIND_ACK, monitor_acked, last_credit), tx_cycle + 1);
      wait_cycles(64);
    end
    if (seq_diff(monitor_next - 1, monitor_acked) != REPLAY_DEPTH)
      fail($sformatf("%0d frames outstanding when new frames stopped, expected %0d",
                     seq_diff(monitor_next - 1, monitor_acked), REPLAY_DEPTH));
  endtask

  // Wait until no frame of any kind has left for a while
  task automatic wait_lane_quiet(input int limit_cycles);
    int quiet, count, waited;
    quiet = 0;
    waited = 0;
    count = new_frames_seen + replays_seen + controls_seen;
    while (quiet < 40 && waited < limit_cycles) begin
      @(posedge tx_clk);
      waited++;
      quiet = new_frames_seen + replays_seen + controls_seen == count ? quiet + 1 : 0;
      count = new_frames_seen + replays_seen + controls_seen;
    end
    if (quiet < 40)
      fail($sformatf("frames still leaving after %0d cycles", limit_cycles));
  endtask

  task automatic end_case;
    if (lost != 0)
      fail($sformatf("%0d flits lost", lost));
    case_name = "";
    logging = 0;
  endtask

  // Measure lane-to-lane delays of events and requests
  longint event_delay = 0, request_delay = 0;

  task automatic measure_delays;
    longint at;
    int waited;
    start_case("measure_delays");

    // Check counters restart from zero
    for (int address = CSR_NEW; address <= CSR_OVERFLOWS; address++) begin
      logic [31:0] value;
      csr_read(4'(address), value);
      if (value != 0)
        fail($sformatf("register %0d reads %0d after a link reset", address, value));
    end

    // Check the ACK of frames left in the buffer
    hold_acks = 1;
    hold_naks = 1;
    take_percent = 0;
    send_budget = 12;
    wait_cycles(3 * ACK_LATENCY);

    // Send three more, which stay in the receive buffer behind a full receive FIFO and so change no credit
    control_log.delete();
    send_budget = 3;
    wait_cycles(3 * ACK_LATENCY);
    if (controls_since(0, KIND_ACK, 14) == 0 || control_log[0].cycle - first_sent_at[14] > ACK_LATENCY + 24)
      fail("no ACK within ACK_LATENCY of frames that the user left in the buffer");
    take_percent = 100;
    settle(400);
    wait_cycles(3 * ACK_LATENCY);

    // Time an ACK request from a duplicate
    control_log.delete();
    schedule(make_frame(KIND_DATA, 0, payload_of[0]), tx_cycle + 2);
    wait_injected(at);
    waited = 0;
    while (control_log.size() == 0 && waited < 100) begin
      @(posedge tx_clk);
      waited++;
    end
    if (control_log.size() == 0)
      fail("a duplicate frame brought no ACK");
    else
      request_delay = control_log[0].cycle - at;

    // Time a replay from a NAK
    wait_cycles(40);
    data_log.delete();
    schedule(make_control(KIND_NAK, monitor_acked, last_credit), tx_cycle + 2);
    wait_injected(at);
    waited = 0;
    while (data_log.size() == 0 && waited < 100) begin
      @(posedge tx_clk);
      waited++;
    end
    if (data_log.size() == 0 || data_log[0].fresh || data_log[0].seq != 0)
      fail("a NAK brought no replay from frame 0");
    else
      event_delay = data_log[0].cycle - at;
    $display("bench: a request leaves %0d cycles and a replay %0d cycles after the frame that caused it",
             request_delay, event_delay);

    hold_acks = 0;
    hold_naks = 0;
    release_held();
    wait_cycles(100);
    end_case();
  endtask

  // Count control frames since a cycle
  function automatic int controls_since(input longint from, input logic [1:0] kind, input int seq);
    int count;
    count = 0;
    foreach (control_log[i])
      if (control_log[i].cycle >= from && control_log[i].kind == kind && (seq < 0 || control_log[i].seq == seq))
        count++;
    return count;
  endfunction

  // Corrupt the first credit update after reset, then lose it outright
  task automatic case_lost_first_credit_update;
    longint lost_at, latency, released;
    int waited;

    // Leave the receiver with a NAK scheduled and its refresh nearly due, both of which the reset must clear
    logging = 1;
    control_log.delete();
    schedule(make_frame(KIND_DATA, 0, '0) ^ 1, tx_cycle + 1);
    wait_cycles(30);
    if (control_log.size() != 1)
      fail("a bad frame brought no NAK");
    else
      while (tx_cycle < control_log[0].cycle + FC_REFRESH - 20)
        @(posedge tx_clk);

    for (int variant = 0; variant < 2; variant++) begin
      case_name = "lost_first_credit_update";
      $display("bench: case lost_first_credit_update, first update %0s", variant == 0 ? "corrupted" : "lost");
      hold_link_reset(1);
      logging = 1;
      if (variant == 0)
        corrupt_controls = 1;
      else
        drop_controls = 1;
      release_link_reset();
      released = tx_cycle;
      send_budget = 8;

      waited = 0;
      while ((control_log.size() == 0 || new_frames_seen == 0) && waited < FC_REFRESH + 400) begin
        @(posedge tx_clk);
        waited++;
      end
      if (control_log.size() == 0 || new_frames_seen == 0) begin
        fail("no frame sent after the first credit update was lost");
      end else begin
        lost_at = control_log[0].cycle;
        latency = first_sent_at[0] - lost_at;
        $display("bench:   update sent %0d cycles after the reset, first frame %0d cycles after it, after %0d NAKs and %0d ACKs",
                 lost_at - released, latency, controls_since(0, KIND_NAK, -1), controls_since(0, KIND_ACK, -1) - 1);
        if (lost_at - released < ACK_LATENCY || lost_at - released > ACK_LATENCY + 24)
          fail($sformatf("first credit update sent %0d cycles after the reset", lost_at - released));
        if (variant == 0 && controls_since(0, KIND_NAK, -1) != 1)
          fail("the corrupted update brought no NAK");
        if (latency > FC_REFRESH + 64)
          fail($sformatf("credit arrived %0d cycles after the lost update", latency));
        if (variant == 1 && latency < FC_REFRESH)
          fail($sformatf("frame sent %0d cycles after the update was lost, before the refresh", latency));
      end
      settle(2000);
      end_case();
    end
  endtask

  // Lose frame k and let frame k + 1 arrive ahead of it
  task automatic case_frame_after_lost;
    localparam int K = 5;
    start_case("frame_after_lost");
    drop_seq = K;
    send_budget = 12;
    settle(3000);
    wait_cycles(100);
    $display("bench:   NAKs sent: %0d, of them NAK(%0d): %0d", controls_since(0, KIND_NAK, -1), K - 1,
             controls_since(0, KIND_NAK, K - 1));
    if (controls_since(0, KIND_NAK, -1) != 1 || controls_since(0, KIND_NAK, K - 1) != 1)
      fail($sformatf("expected exactly one NAK, of frame %0d", K - 1));
    expect_counter("ahead frames", CSR_AHEAD, 1, 12 - K - 1);
    expect_counter("accepted frames", CSR_ACCEPTED, 12, 12);
    expect_counter("nak requests", CSR_NAK_REQUESTS, 1, 1);
    expect_counter("new frames", CSR_NEW, 12, 12);
    expect_counter("replayed frames", CSR_REPLAYED, replays_seen, replays_seen);

    // Check the idle link stays quiet
    wait_lane_quiet(500);
    control_log.delete();
    wait_cycles(FC_REFRESH / 2);
    if (control_log.size() != 0 || new_frames_seen != 12)
      fail($sformatf("%0d frames left an idle link", control_log.size()));
    end_case();
  endtask

  // Lose the last frame of a burst, which only the replay timer can recover
  task automatic case_lost_last_frame;
    localparam int LAST = 7;
    longint gap;
    int waited, found;
    start_case("lost_last_frame");
    drop_seq = LAST;
    send_budget = LAST + 1;
    found = -1;
    waited = 0;
    while (found < 0 && waited < REPLAY_TIMEOUT + 500) begin
      @(posedge tx_clk);
      waited++;
      foreach (data_log[i])
        if (found < 0 && data_log[i].seq == LAST && !data_log[i].fresh)
          found = i;
    end
    if (found < 0) begin
      fail("the lost frame was never sent again");
    end else begin
      gap = data_log[found].cycle - first_sent_at[LAST];
      $display("bench:   frame %0d sent again %0d cycles after its first copy", LAST, gap);
      if (gap < REPLAY_TIMEOUT || gap > REPLAY_TIMEOUT + 120)
        fail($sformatf("replay %0d cycles after the lost frame, timeout %0d", gap, REPLAY_TIMEOUT));
    end
    settle(2000);
    wait_cycles(50);
    expect_counter("timeouts", CSR_TIMEOUTS, 1, 1);
    end_case();
  endtask

  // Start a replay with a NAK and bring a second NAK during it
  task automatic case_nak_during_replay;
    longint at;
    int first, restart, last;
    start_case("nak_during_replay");
    csr_write_word(CSR_CONTROL, 16'd4000);
    channel_delay_cycles = 0;
    hold_naks = 1;

    // Lose every first copy but the last one of a full window, which arrives ahead and brings a NAK
    first = monitor_next;
    drop_fresh = REPLAY_DEPTH - 1;
    send_budget = REPLAY_DEPTH + 8;
    wait_stalled(4 * REPLAY_DEPTH + 400);
    if (held.size() != 1)
      fail($sformatf("%0d NAKs held back, expected one", held.size()));

    // Release the NAK and corrupt the second replayed frame
    hold_naks = 0;
    corrupt_replay = 2;
    last = monitor_next - 1;
    data_log.delete();
    release_held();
    settle(4 * REPLAY_DEPTH + 2000);
    wait_cycles(100);

    // Find the replay restart
    restart = -1;
    for (int i = 1; i < data_log.size() && restart < 0; i++)
      if (!data_log[i].fresh && seq_diff(data_log[i].seq, data_log[i-1].seq) != 1)
        restart = i;
    $display("bench:   NAK(%0d) sent %0d times, replay restarted at frame %0d after frame %0d of %0d..%0d",
             first, controls_since(0, KIND_NAK, first), restart < 0 ? -1 : data_log[restart].seq,
             restart < 0 ? -1 : data_log[restart-1].seq, first, last);
    if (data_log.size() == 0 || data_log[0].seq != first)
      fail("the replay did not start from the lost frame");
    if (controls_since(0, KIND_NAK, first) != 1)
      fail($sformatf("expected one NAK(%0d) once the first replayed frame was good", first));
    if (restart < 0 || data_log[restart].seq != (first + 1) % SEQ_SPACE)
      fail("the replay did not restart from the frame after the NAK");
    else if (data_log[restart-1].seq == last)
      fail("the second NAK arrived after the replay had ended, so the case did not hit its collision");
    csr_write_word(CSR_CONTROL, 16'(REPLAY_TIMEOUT));
    end_case();
  endtask

  // Apply a NAK in the cycle in which T1 issues a new frame
  task automatic case_nak_beside_new;
    longint at;
    int oldest, fresh_seq, replayed;
    start_case("nak_beside_new");
    csr_write_word(CSR_CONTROL, 16'd4000);
    channel_delay_cycles = 0;
    hold_acks = 1;
    send_budget = REPLAY_DEPTH + 4;
    fill_window();

    // Free the oldest frame, then NAK it one cycle later, when T1 issues the new frame that the ACK let in
    oldest = (monitor_acked + 1) % SEQ_SPACE;
    fresh_seq = monitor_next;
    data_log.delete();
    schedule(make_control(KIND_ACK, oldest, last_credit), tx_cycle + 2);
    schedule(make_control(KIND_NAK, oldest, last_credit), tx_cycle + 3);
    wait_injected(at);
    wait_lane_quiet(8 * REPLAY_DEPTH + 200);

    replayed = 0;
    foreach (data_log[i])
      if (!data_log[i].fresh && data_log[i].seq == fresh_seq)
        replayed++;
    $display("bench:   new frame %0d sent %0d cycles after the NAK, replayed %0d times",
             fresh_seq, data_log.size() > 0 ? data_log[0].cycle - at : -1, replayed);
    if (data_log.size() == 0 || !data_log[0].fresh || data_log[0].seq != fresh_seq)
      fail("no new frame followed the ACK");
    else if (data_log[0].cycle - at != event_delay - 1)
      fail($sformatf("the new frame left %0d cycles after the NAK, so they did not meet in T1", data_log[0].cycle - at));
    if (data_log.size() < 2 || data_log[1].seq != (oldest + 1) % SEQ_SPACE)
      fail("the replay did not start from the frame after the NAK");
    if (replayed != 1)
      fail($sformatf("the replay sent new frame %0d %0d times, expected once", fresh_seq, replayed));

    hold_acks = 0;
    release_held();
    settle(4 * REPLAY_DEPTH + 2000);
    wait_cycles(50);
    expect_counter("duplicates", CSR_DUPLICATES, seq_diff(fresh_seq, oldest), seq_diff(fresh_seq, oldest));
    csr_write_word(CSR_CONTROL, 16'(REPLAY_TIMEOUT));
    end_case();
  endtask

  // Apply ACK(k) after the timer expired, while requests hold T1 and before frame k is sent again
  task automatic case_ack_during_replay;
    longint timeout_gap, slot, at;
    logic [LANE_BITS-1:0] ack;
    int waited, found, again;
    start_case("ack_during_replay");
    channel_delay_cycles = 0;
    hold_acks = 1;

    // Measure when the timer replays one unacknowledged frame
    send_budget = 1;
    found = -1;
    waited = 0;
    while (found < 0 && waited < REPLAY_TIMEOUT + 300) begin
      @(posedge tx_clk);
      waited++;
      foreach (data_log[i])
        if (found < 0 && !data_log[i].fresh)
          found = i;
    end
    if (found < 0) begin
      fail("the timer did not replay frame 0");
      timeout_gap = 0;
    end else begin
      timeout_gap = data_log[found].cycle - first_sent_at[0];
    end
    release_held();
    wait_cycles(100);

    // Send frame 1 and hold its ACK
    held.delete();
    send_budget = 1;
    waited = 0;
    while (held.size() == 0 && waited < 300) begin
      @(posedge tx_clk);
      waited++;
    end
    if (held.size() == 0 || new_frames_seen != 2) begin
      fail("frame 1 brought no ACK");
    end else begin
      ack = held[0];

      // Take the replay slot and the two after it with requests, and apply ACK(1) in the middle one
      slot = first_sent_at[1] + timeout_gap;
      for (int i = 0; i < 3; i++)
        schedule(make_frame(KIND_DATA, 1, payload_of[1]), slot - request_delay + i);
      schedule(ack, slot + 2 - event_delay);
      wait_injected(at);
      wait_cycles(REPLAY_TIMEOUT + 100);

      again = 0;
      foreach (data_log[i])
        if (data_log[i].seq == 1 && !data_log[i].fresh)
          again++;
      $display("bench:   timer replay %0d cycles after the first copy, %0d requests in slots %0d..%0d, frame 1 sent again %0d times",
               timeout_gap, controls_since(slot, KIND_ACK, 1) - controls_since(slot + 3, KIND_ACK, 1), slot, slot + 2, again);
      if (controls_since(slot, KIND_ACK, 1) - controls_since(slot + 1, KIND_ACK, 1) != 1)
        fail("no request took the replay slot, so the case did not hit its collision");
      if (again != 0)
        fail("frame 1 was sent again after ACK(1) had freed it");
    end
    release_held();
    hold_acks = 0;
    wait_cycles(100);
    expect_counter("timeouts", CSR_TIMEOUTS, 2, 2);
    end_case();
  endtask

  // Fill the window with credit left, then free the oldest frame
  task automatic case_replay_buffer_full;
    longint at;
    start_case("replay_buffer_full");
    csr_write_word(CSR_CONTROL, 16'd4000);
    channel_delay_cycles = 0;
    hold_acks = 1;
    send_budget = REPLAY_DEPTH + 8;

    fill_window();
    if (control_log.size() == 0 || control_log[0].seq != ACK_BATCH - 1)
      fail($sformatf("first ACK of a full-rate burst covers frame %0d, expected %0d",
                     control_log.size() == 0 ? -1 : control_log[0].seq, ACK_BATCH - 1));
    schedule(make_control(KIND_ACK, monitor_acked, last_credit), tx_cycle + 1);
    wait_stalled(400);
    $display("bench:   %0d frames outstanding, credit limit %0d", new_frames_seen, last_credit);
    if (new_frames_seen != REPLAY_DEPTH)
      fail($sformatf("%0d frames outstanding with credit left, expected %0d", new_frames_seen, REPLAY_DEPTH));
    if (seq_diff(last_credit, new_frames_seen) == 0)
      fail("no credit left, so the window was not what held the frames back");

    // Free the oldest frame
    data_log.delete();
    schedule(make_control(KIND_ACK, (monitor_acked + 1) % SEQ_SPACE, last_credit), tx_cycle + 2);
    wait_injected(at);
    wait_cycles(100);
    $display("bench:   %0d new frames after the ACK, the first %0d cycles after it (a NAK replays after %0d)",
             new_frames_seen - REPLAY_DEPTH, data_log.size() > 0 ? data_log[0].cycle - at : -1, event_delay);
    if (new_frames_seen != REPLAY_DEPTH + 1)
      fail($sformatf("%0d new frames after the ACK freed one entry", new_frames_seen - REPLAY_DEPTH));
    else if (data_log[0].cycle - at != event_delay)
      fail("the new frame did not follow one cycle after the ACK was applied");

    hold_acks = 0;
    release_held();
    settle(4 * REPLAY_DEPTH + 2000);
    csr_write_word(CSR_CONTROL, 16'(REPLAY_TIMEOUT));
    end_case();
  endtask

  // Lose an ACK so that the timer replays frames that the receiver already has
  task automatic case_duplicate_after_lost_ack;
    localparam int COUNT = 6;
    int waited, found, answer;
    start_case("duplicate_after_lost_ack");

    // Corrupt the ACK, and drop the NAK that the corrupted frame brings, so that only the timer is left
    corrupt_controls = 1;
    hold_naks = 1;
    send_budget = COUNT;
    found = -1;
    waited = 0;
    while (found < 0 && waited < REPLAY_TIMEOUT + 400) begin
      @(posedge tx_clk);
      waited++;
      foreach (data_log[i])
        if (found < 0 && !data_log[i].fresh)
          found = i;
    end
    wait_cycles(150);
    answer = -1;
    if (found >= 0)
      foreach (control_log[i])
        if (answer < 0 && control_log[i].cycle > data_log[found].cycle && control_log[i].kind == KIND_ACK)
          answer = i;
    if (found < 0 || answer < 0) begin
      fail("no timer replay, or no ACK after it");
    end else begin
      $display("bench:   timer replay %0d cycles after the first copy, ACK(%0d) %0d cycles after the replay",
               data_log[found].cycle - first_sent_at[0], control_log[answer].seq,
               control_log[answer].cycle - data_log[found].cycle);
      if (control_log[answer].seq != COUNT - 1)
        fail($sformatf("the ACK after the replay covers frame %0d, not %0d", control_log[answer].seq, COUNT - 1));
      if (control_log[answer].cycle - data_log[found].cycle > ACK_LATENCY)
        fail("the receiver did not answer the duplicates at once");
    end

    // Check the timer stays quiet
    wait_cycles(3 * REPLAY_TIMEOUT);
    expect_counter("timeouts", CSR_TIMEOUTS, 1, 1);
    expect_counter("duplicates", CSR_DUPLICATES, 1, COUNT);
    held.delete();
    hold_naks = 0;
    settle(1000);
    end_case();
  endtask

  // Apply an ACK that covers a replayed frame while it is in T2 or T3
  task automatic case_freed_in_flight;
    longint at;
    int oldest, last, replayed, fresh_at;
    start_case("freed_in_flight");
    csr_write_word(CSR_CONTROL, 16'd4000);
    channel_delay_cycles = 0;
    hold_acks = 1;
    send_budget = 2 * REPLAY_DEPTH + 8;
    for (int stage = 2; stage <= 3; stage++) begin
      fill_window();

      // Replay from the oldest frame with a NAK, then ACK every frame while the oldest is in this stage
      oldest = (monitor_acked + 1) % SEQ_SPACE;
      last = (monitor_next + SEQ_SPACE - 1) % SEQ_SPACE;
      data_log.delete();
      schedule(make_control(KIND_NAK, monitor_acked, last_credit), tx_cycle + 2);
      schedule(make_control(KIND_ACK, last, last_credit), tx_cycle + 2 + stage);
      wait_injected(at);
      wait_cycles(40);

      replayed = 0;
      fresh_at = -1;
      foreach (data_log[i]) begin
        if (!data_log[i].fresh && fresh_at < 0)
          replayed++;
        if (data_log[i].fresh && fresh_at < 0)
          fresh_at = i;
      end
      $display("bench:   ACK of frame %0d with frame %0d in T%0d: %0d frames replayed, then new frame %0d",
               last, oldest, stage, replayed, fresh_at < 0 ? -1 : data_log[fresh_at].seq);
      if (data_log.size() == 0 || data_log[0].seq != oldest || replayed != stage)
        fail($sformatf("expected frames %0d up to %0d replayed before the ACK took effect", oldest, oldest + stage - 1));
      if (fresh_at < 0 || data_log[fresh_at].seq % REPLAY_DEPTH != oldest % REPLAY_DEPTH)
        fail("no new frame reused the entry of the oldest frame");
    end
    hold_acks = 0;
    release_held();
    settle(4 * REPLAY_DEPTH + 2000);
    csr_write_word(CSR_CONTROL, 16'(REPLAY_TIMEOUT));
    end_case();
  endtask

  // Send ACKs faster than tx_clk takes them from the event FIFO
  task automatic case_event_fifo_full;
    int replays;
    case_name = "event_fifo_full";
    $display("bench: case event_fifo_full");
    hold_link_reset(0);
    fast_rx = 1;
    rx_half = RX_HALF_NS - 0.01;
    release_link_reset();
    wait_credit();
    logging = 1;

    // Pass every ACK eight times over, with rx_clk the faster clock
    ack_copies = 8;
    controls_passed = 0;
    send_budget = 300;
    settle(4000);

    // Check the timer stays quiet
    wait_cycles(2 * REPLAY_TIMEOUT);
    replays = replays_seen;
    wait_cycles(REPLAY_TIMEOUT + 100);
    if (replays_seen != replays)
      fail("frames were still outstanding after every flit had arrived");
    expect_counter("event drops", CSR_EVENT_DROPS, 1, controls_passed - controls_passed / ack_copies);
    expect_counter("window errors", CSR_WINDOW_ERRORS, 0, 0);
    ack_copies = 1;
    fast_rx = 0;
    end_case();
  endtask

  // Inject an ACK and a NAK with a good CRC and numbers outside the window
  task automatic case_window_error;
    longint at;
    int waited, replays;
    start_case("window_error");
    send_budget = 4;
    settle(1000);
    wait_cycles(3 * ACK_LATENCY);
    if (monitor_acked != 3)
      fail("frames still outstanding before the injection");

    // Turn the RTL's assertions off, because it asserts that this never happens on a working link
    $assertoff;
    replays = replays_seen;
    schedule(make_control(KIND_ACK, monitor_next + 4, monitor_next), tx_cycle + 2);
    schedule(make_control(KIND_NAK, monitor_next + 4, monitor_next), tx_cycle + 3);
    wait_injected(at);
    wait_cycles(30);
    $asserton;

    // Send more frames, which a changed credit limit or acked_seq would hold back
    send_budget = 4;
    waited = 0;
    while (new_frames_seen < 8 && waited < 200) begin
      @(posedge tx_clk);
      waited++;
    end
    if (new_frames_seen < 8)
      fail("frames held back after the window error, so the credit limit or acked_seq changed");
    if (replays_seen != replays)
      fail("a NAK outside the window started a replay");
    settle(1000);
    wait_cycles(50);
    expect_counter("window errors", CSR_WINDOW_ERRORS, 2, 2);
    expect_counter("bad frames", CSR_BAD, 0, 0);
    end_case();
  endtask

  // Send data frames beyond the credit while the user takes nothing
  task automatic case_receive_overflow;
    localparam int EXTRA = 20;
    logic [FLIT_BITS-1:0] payloads [$];
    int accepted;
    start_case("receive_overflow");
    hold_acks = 1;
    hold_naks = 1;
    take_percent = 0;

    // Act as a far end that ignores its credit, with the RTL's assertions off because it asserts against this
    $assertoff;
    for (int seq = 0; seq < RX_DEPTH + EXTRA; seq++) begin
      payloads.push_back(make_flit(next_id));
      next_id++;
      schedule(make_frame(KIND_DATA, seq, payloads[seq]), tx_cycle + 1);
      wait_cycles(2);
    end
    wait_cycles(4 * ACK_LATENCY);
    $asserton;

    // Expect the frames within the credit limit, then one overflow, after which the rest are ahead of it
    accepted = last_credit;
    $display("bench:   %0d frames sent, credit limit %0d", RX_DEPTH + EXTRA, accepted);
    if (accepted < RX_DEPTH || accepted >= RX_DEPTH + EXTRA)
      fail($sformatf("credit limit %0d after the receive buffer filled", accepted));
    expect_counter("accepted frames", CSR_ACCEPTED, accepted, accepted);
    expect_counter("overflows", CSR_OVERFLOWS, 1, 1);
    expect_counter("ahead frames", CSR_AHEAD, RX_DEPTH + EXTRA - accepted - 1, RX_DEPTH + EXTRA - accepted - 1);
    for (int i = 0; i < accepted; i++)
      sent.push_back('{payloads[i], reset_epoch});
    take_percent = 100;
    settle(4 * RX_DEPTH + 1000);
    held.delete();
    end_case();
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog expired in test %s", test);
    $finish;
  end

  // Tests
  initial begin
    logic [31:0] value;
    real period;
    if ($value$plusargs("test=%s", test)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("case=%s", only_case)) ;
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    void'($urandom(seed));
    $display("bench: test %s, seed %0d", test, seed);

    if (test == "workload_loopback")
      loopback = 1;
    // Lock the clocks and hold traffic back for the directed cases
    if (test == "cases") begin
      lock_clocks = 1;
      send_budget = 0;
    end
    release_resets();

    case (test)
      // Full-rate traffic with one frame in a thousand corrupted
      "workload": begin
        corrupt_per_mille = 1;
        run_traffic(20000);
        $display("FIGURE cycles %0d", 20000);
        drain(20000);
        expect_counter("bad frames", CSR_BAD, corrupted, corrupted);
        expect_counter("nak requests", CSR_NAK_REQUESTS, 0, corrupted);
      end

      // Full-rate traffic looped back inside the block
      "workload_loopback": begin
        run_traffic(20000);
        $display("FIGURE cycles %0d", 20000);
        drain(20000);
        expect_counter("replayed frames", CSR_REPLAYED, 0, 0);
      end

      // Corruption and loss: NAKs, replays and the replay timer
      "errors": begin
        corrupt_per_mille = seed == 1 ? 20 : 5;
        drop_per_mille    = seed == 1 ? 10 : 5;
        run_traffic(6000);
        if (seed == 2) begin
          $display("bench: link outage");
          drop_all = 1;
          run_traffic(400);
          drop_all = 0;
        end
        run_traffic(4000);
        drain(20000);
        expect_counter("bad frames", CSR_BAD, corrupted, corrupted);
        expect_counter("naks received", CSR_NAKS_RECEIVED, 1, 1 << 30);
        expect_counter("replayed frames", CSR_REPLAYED, 1, 1 << 30);
        expect_counter("ahead frames", CSR_AHEAD, 1, 1 << 30);
        expect_counter("timeouts", CSR_TIMEOUTS, seed == 2 ? 1 : 0, 1 << 30);
        expect_counter("window errors", CSR_WINDOW_ERRORS, 0, 0);
        expect_counter("overflows", CSR_OVERFLOWS, 0, 0);
      end

      // Stalls on both user ports, long enough to use up every credit
      "stalls": begin
        send_percent = 60;
        take_percent = 30;
        run_traffic(3000);
        take_percent = 0;
        send_percent = 100;
        run_traffic(3000);
        if (tx_ready) fail("tx_ready still high with the receive buffer full");
        take_percent = 50;
        run_traffic(3000);
        drain(20000);
        expect_counter("overflows", CSR_OVERFLOWS, 0, 0);
      end

      // Each reset alone, in mid-traffic, with an access in the first cycle after it
      "reset_core", "reset_tx", "reset_rx": begin
        int which;
        which = test == "reset_core" ? 0 : test == "reset_tx" ? 1 : 2;
        corrupt_per_mille = 2;
        take_percent = 80;
        for (int round = 0; round < 3; round++) begin
          run_traffic(750 + 150 * round);

          // Read CONTROL through a link reset of 10, 25 and 40 cycles
          if (which != 0)
            check_control_through_reset(which, 10 + 15 * round);

          run_traffic(750 + 150 * round);
          csr_write_word(CSR_CONTROL, 16'(300 + round));
          pulse_reset(which, 5 + round * 7, 16'(400 + round));
        end
        run_traffic(2000);
        drain(20000);
        if (which == 0 && lost != 0)
          fail($sformatf("a core reset lost %0d flits", lost));
        $display("bench: %0d flits lost to resets", lost);
        repeat (50) @(posedge core_clk);
        if (which != 0) begin
          expect_counter("new frames", CSR_NEW, taken - taken_at_release, taken - taken_at_release);
          expect_counter("accepted frames", CSR_ACCEPTED, taken - taken_at_release, taken - taken_at_release);
        end
      end

      // Cases that the protocol rules single out
      "protocol": begin
        // Lost ACKs: the timer replays and the receiver sees duplicates
        run_traffic(500);
        drop_control = 1;
        run_traffic(1500);
        drop_control = 0;
        run_traffic(1000);
        // Credit updates lost while the sender waits for credit: only the refresh restarts it
        take_percent = 0;
        run_traffic(2500);
        drop_control = 1;
        take_percent = 100;
        run_traffic(600);
        drop_control = 0;
        run_traffic(3000);
        drain(20000);
        expect_counter("timeouts", CSR_TIMEOUTS, 1, 1 << 30);
        expect_counter("duplicates", CSR_DUPLICATES, 1, 1 << 30);
        expect_counter("window errors", CSR_WINDOW_ERRORS, 0, 0);
      end

      // Register access and every counter
      "registers": begin
        csr_read(CSR_CONTROL, value);
        if (value != 256) fail($sformatf("replay timeout resets to %0d", value));
        csr_write_word(CSR_CONTROL, 16'd40);
        csr_read(CSR_CONTROL, value);
        if (value != 40) fail($sformatf("replay timeout reads %0d after writing 40", value));
        drop_per_mille = 20;
        run_traffic(4000);
        drain(20000);
        repeat (50) @(posedge core_clk);
        expect_counter("new frames", CSR_NEW, taken, taken);
        expect_counter("accepted frames", CSR_ACCEPTED, taken, taken);
        expect_counter("timeouts", CSR_TIMEOUTS, 0, 1 << 30);
        expect_counter("nak requests", CSR_NAK_REQUESTS, 1, 1 << 30);
        expect_counter("event drops", CSR_EVENT_DROPS, 0, 1 << 30);
        expect_counter("unused address", 4'd15, 0, 0);

        // Count timer replays of one frame
        begin
          logic [31:0] timeouts_before;
          int replays, first;
          drop_per_mille = 0;
          wait_cycles(300);
          wait_lane_quiet(400);
          csr_read(CSR_TIMEOUTS, timeouts_before);
          csr_write_word(CSR_CONTROL, 16'd20);
          drop_control = 1;
          replays = replays_seen;
          send_percent = 100;
          send_budget = 1;
          while (replays_seen - replays < 20)
            @(posedge tx_clk);
          drop_control = 0;
          wait_lane_quiet(400);
          repeat (50) @(posedge core_clk);
          expect_counter("timeouts", CSR_TIMEOUTS, timeouts_before + replays_seen - replays, timeouts_before + replays_seen - replays);

          // Run the timer past 2**15 cycles
          csr_write_word(CSR_CONTROL, 16'd33000);
          drop_control = 1;
          replays = replays_seen;
          first = monitor_next;
          send_budget = 1;
          while (monitor_next == first)
            @(posedge tx_clk);
          while (replays_seen == replays && tx_cycle < first_sent_at[first] + 34000)
            @(posedge tx_clk);
          drop_control = 0;
          $display("bench: replay %0d cycles after the first copy, with the timeout at 33000",
                   tx_cycle - first_sent_at[first]);
          if (replays_seen == replays || tx_cycle - first_sent_at[first] < 33000)
            fail("the timer did not run to 33000 cycles");
          wait_lane_quiet(400);
        end
      end

      // Cases drawn from the model counterexamples
      "cases": begin
        measure_delays();
        if (only_case == "" || only_case == "lost_first_credit_update") case_lost_first_credit_update();
        if (only_case == "" || only_case == "ack_during_replay") case_ack_during_replay();
        if (only_case == "" || only_case == "replay_buffer_full") case_replay_buffer_full();
        if (only_case == "" || only_case == "frame_after_lost") case_frame_after_lost();
        if (only_case == "" || only_case == "lost_last_frame") case_lost_last_frame();
        if (only_case == "" || only_case == "nak_during_replay") case_nak_during_replay();
        if (only_case == "" || only_case == "nak_beside_new") case_nak_beside_new();
        if (only_case == "" || only_case == "duplicate_after_lost_ack") case_duplicate_after_lost_ack();
        if (only_case == "" || only_case == "freed_in_flight") case_freed_in_flight();
        if (only_case == "" || only_case == "event_fifo_full") case_event_fifo_full();
        if (only_case == "" || only_case == "window_error") case_window_error();
        if (only_case == "" || only_case == "receive_overflow") case_receive_overflow();
      end

      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("bench: %0d flits taken, %0d received, %0d lost to resets, %0d corrupted, %0d dropped",
             taken, received, lost, corrupted, dropped);
    if (failures == 0 && received == 0) fail("no traffic");
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end
