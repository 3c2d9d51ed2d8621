// Link controller bench body

  localparam int SEQ_BITS   = 12;
  localparam int FRAME_BITS = 2 + SEQ_BITS + FLIT_BITS + 32;
  localparam int LANE_BITS  = FRAME_BITS + 1;
  localparam int ID_BITS    = FLIT_BITS < 32 ? FLIT_BITS : 32;

  // Register addresses
  localparam logic [3:0] CSR_CONTROL = 0, CSR_NEW = 1, CSR_REPLAYED = 2, CSR_TIMEOUTS = 3, CSR_NAKS_RECEIVED = 4,
                         CSR_WINDOW_ERRORS = 5, CSR_ACCEPTED = 6, CSR_BAD = 7, CSR_AHEAD = 8, CSR_DUPLICATES = 9,
                         CSR_NAK_REQUESTS = 10, CSR_EVENT_DROPS = 11, CSR_OVERFLOWS = 12;

  logic                 core_clk = 0, tx_clk = 0, rx_clk = 0;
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
  int     seed = 1;
  real    core_half = 3.0, tx_half = 4.0, rx_half = 3.98;
  int     failures = 0;

  // Traffic and channel settings
  int     send_percent = 100, take_percent = 100;
  int     corrupt_per_mille = 0, drop_per_mille = 0;
  bit     drop_all = 0, drop_control = 0;
  int     channel_delay_cycles = 6;

  task automatic fail(input string message);
    $display("BENCH FAIL %0t ns: %s", $time, message);
    failures++;
  endtask

  // Clocks, rx_clk drifting against tx_clk
  initial forever #(core_half) core_clk = ~core_clk;
  initial forever #(tx_half) tx_clk = ~tx_clk;
  initial forever #(rx_half) rx_clk = ~rx_clk;

  initial begin
    forever begin
      repeat (2000) @(posedge rx_clk);
      rx_half = (rx_half < 3.975) ? 3.99 : 3.97;
    end
  end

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
      if ($urandom_range(99) < send_percent) begin
        tx_valid <= 1'b1;
        tx_data  <= make_flit(next_id);
        next_id++;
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

  // Ports stay closed while any logic behind them is in reset
  always @(posedge core_clk) begin
    if (!core_rst_n || !tx_rst_n || !rx_rst_n) begin
      if (tx_ready) fail("tx_ready asserted during reset");
      if (rx_valid) fail("rx_valid asserted during reset");
    end
  end

  // Channel: delays, corrupts and drops frames from tx_clk to rx_clk
  typedef struct { logic [LANE_BITS-1:0] frame; longint due; } flight_t;
  flight_t flight [$];
  longint  tx_cycle = 0;
  int      corrupted = 0, dropped = 0, control_frames = 0;

  always @(posedge tx_clk) begin
    tx_cycle <= tx_cycle + 1;
    if (!loopback && lane_tx_data[LANE_BITS-1] && tx_rst_n && rx_rst_n) begin
      logic [LANE_BITS-1:0] frame;
      int position;
      bit control;
      frame = lane_tx_data;
      control = frame[LANE_BITS-2];
      control_frames += int'(control);
      if (drop_all || (drop_control && control) || $urandom_range(999) < drop_per_mille) begin
        dropped++;
      end else begin
        if ($urandom_range(999) < corrupt_per_mille) begin
          // Draw the bit first, since a random index in a compound assignment is drawn twice
          position = $urandom_range(FRAME_BITS-1);
          frame[position] = ~frame[position];
          corrupted++;
        end
        flight.push_back('{frame, tx_cycle + channel_delay_cycles});
      end
    end
  end

  // Drive the lane on the falling edge, because the receive domain sees rx_clk through the clock mux
  always @(negedge rx_clk) begin
    // Copy the frame before popping it, because Verilator loses a wide member read through pop_front()
    if (flight.size() > 0 && flight[0].due <= tx_cycle) begin
      lane_rx_data <= flight[0].frame;
      void'(flight.pop_front());
    end else
      lane_rx_data <= '0;
  end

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

  function automatic int counter(input logic [3:0] address);
    return 0;
  endfunction

  // Resets
  task automatic release_resets;
    repeat (5) @(posedge tx_clk);
    core_rst_n = 1;
    tx_rst_n   = 1;
    rx_rst_n   = 1;
    repeat (10) @(posedge core_clk);
  endtask

  task automatic pulse_reset(input int which, input int cycles);
    reset_epoch++;
    case (which)
      0: begin core_rst_n = 0; repeat (cycles) @(posedge core_clk); end
      1: begin tx_rst_n = 0; flight.delete(); repeat (cycles) @(posedge tx_clk); end
      default: begin rx_rst_n = 0; flight.delete(); repeat (cycles) @(posedge rx_clk); end
    endcase
    // Release on a falling edge so that the first access after it is in the next cycle
    case (which)
      0: begin @(negedge core_clk); core_rst_n = 1; end
      1: begin @(negedge tx_clk); tx_rst_n = 1; end
      default: begin @(negedge rx_clk); rx_rst_n = 1; end
    endcase
    $display("bench: reset %0s released at %0t ns", which == 0 ? "core" : which == 1 ? "tx" : "rx", $time);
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

  task automatic expect_counter(input string name, input logic [3:0] address, input int low, input int high);
    logic [31:0] value;
    csr_read(address, value);
    $display("bench: %-16s %0d", name, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s is %0d, expected %0d to %0d", name, value, low, high));
  endtask

  task automatic run_traffic(input int cycles);
    repeat (cycles) @(posedge tx_clk);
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
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    void'($urandom(seed));
    $display("bench: test %s, seed %0d", test, seed);

    if (test == "workload_loopback")
      loopback = 1;
    release_resets();

    case (test)
      // Full-rate traffic with one frame in a thousand corrupted
      "workload": begin
        corrupt_per_mille = 1;
        run_traffic(20000);
        $display("FIGURE cycles %0d", 20000);
        drain(20000);
        expect_counter("bad frames", CSR_BAD, corrupted, corrupted);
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

      // Each reset alone, in mid-traffic
      "reset_core", "reset_tx", "reset_rx": begin
        int which;
        which = test == "reset_core" ? 0 : test == "reset_tx" ? 1 : 2;
        corrupt_per_mille = 2;
        take_percent = 80;
        for (int round = 0; round < 3; round++) begin
          run_traffic(1500 + 300 * round);
          pulse_reset(which, 5 + round * 7);
        end
        run_traffic(2000);
        drain(20000);
        if (which == 0 && lost != 0)
          fail($sformatf("a core reset lost %0d flits", lost));
        $display("bench: %0d flits lost to resets", lost);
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
