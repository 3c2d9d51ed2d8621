// Packet switch bench body

  localparam int WIDTH             = 64;
  localparam int QUEUE_WORDS       = 256;
  localparam int OUT_DEPTH         = 4;
  localparam int P                 = $clog2(PORTS);
  localparam int VOQ_DEPTH         = QUEUE_WORDS / PORTS;
  localparam int INJECT            = QUEUE_WORDS / PORTS / PORTS;
  localparam logic [63:0] SEED     = 64'h9e37_79b9_7f4a_7c15;
  localparam int SIGNATURE_ADDRESS = 4 * PORTS + PORTS * PORTS;
  localparam int ADDRESS_BITS      = $clog2(SIGNATURE_ADDRESS + 1);
  localparam int MIN_LATENCY       = 5;
  localparam int PAIR_HOLD         = 2 + VOQ_DEPTH + OUT_DEPTH;
  localparam int QUEUED            = 2 + OUT_DEPTH + 2;
  localparam int FAIR_WINDOW       = 16;
  localparam int STARVE_BOUND      = 2 * (VOQ_DEPTH + 3) * PORTS * PORTS + 2 * VOQ_DEPTH + 16;
  localparam int WORKLOAD_CYCLES   = 6000;
  localparam int LOOPBACK_CYCLES   = 5000;

  // Destination policies
  localparam int DEST_RANDOM = 0, DEST_FIXED = 1, DEST_SHIFT = 2, DEST_HOT = 3, DEST_PAIRS = 4, DEST_ROTATE = 5;

  // Clocks
  real  clk_period = 10.0, test_period = 15.0;
  logic clk = 1'b0, test_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test_period_ns=%f", test_period));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      forever #(test_period / 2.0) test_clk = ~test_clk;
    join_none
  end

  // Device under test ports
  logic                   test_mode = 1'b0, rst_n = 1'b0, stats_rst_n = 1'b0;
  logic [PORTS-1:0]       in_valid = '0;
  wire  [PORTS-1:0]       in_ready;
  logic [PORTS*P-1:0]     in_dest = '0;
  logic [PORTS*WIDTH-1:0] in_data = '0;
  wire  [PORTS-1:0]       out_valid;
  logic [PORTS-1:0]       out_ready = '0;
  wire  [PORTS*P-1:0]     out_src;
  wire  [PORTS*WIDTH-1:0] out_data;
  logic [15:0]            stat_address = '0;
  wire  [31:0]            stat_data;

  wire core_clk = test_mode ? test_clk : clk;

  function automatic real half_period();
    return (test_mode ? test_period : clk_period) / 2.0;
  endfunction

  // Reporting
  string  test = "smoke";
  int     seed = 1;
  int     errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors in test %s", test);
      $finish;
    end
  endfunction

  // Loopback data step, a 64-bit LFSR in every lane
  function automatic logic [WIDTH-1:0] step(logic [WIDTH-1:0] data);
    logic [WIDTH-1:0] next;
    for (int lane = 0; lane < WIDTH / 64; lane++) begin
      logic [63:0] x = data[lane*64 +: 64];
      next[lane*64 +: 64] = {x[62:0], x[63] ^ x[62] ^ x[60] ^ x[59]};
    end
    return next;
  endfunction

  function automatic logic [31:0] fold(logic [WIDTH-1:0] data);
    return data[31:0] ^ data[63:32];
  endfunction

  // Output port signature step
  function automatic logic [31:0] sign(logic [31:0] signature, logic [31:0] term);
    return {signature[30:0], signature[31] ^ signature[21] ^ signature[1] ^ signature[0]} ^ term;
  endfunction

  // Reference model: the flits held for each input and output pair, oldest first
  typedef struct {
    logic [WIDTH-1:0] data;
    longint           taken;
    longint           serial;
    bit               lone;
  } flit_t;

  flit_t  pending [PORTS][PORTS][$];
  longint cycle = 0;
  longint takes_total = 0, deliveries_total = 0, loop_deliveries = 0;
  int     pair_total [PORTS][PORTS];

  // Synchronized resets as the block sees them, in edges since release
  int     switch_edges = 0, stats_edges = 0;
  bit     switch_event = 1'b0, stats_event = 1'b0;
  bit     switch_was_active = 1'b0;

  always @(negedge rst_n) switch_event = 1'b1;
  always @(negedge stats_rst_n) stats_event = 1'b1;

  // Counters as the block must hold them, and the events of the last edge that they count at the next
  logic [31:0] model_taken [PORTS], model_delivered [PORTS], model_in_stall [PORTS], model_out_stall [PORTS];
  logic [31:0] model_signature [PORTS];
  logic [31:0] pair_low [PORTS][PORTS], pair_delivered [PORTS][PORTS];
  bit          event_taken [PORTS], event_delivered [PORTS], event_in_stall [PORTS], event_out_stall [PORTS];
  logic [31:0] event_term [PORTS];
  longint      last_uncounted = 0, first_active_cycle = 0;

  // Resets whose first clock a read was named in
  localparam int AFTER_NONE = 0, AFTER_SWITCH_RESET = 1, AFTER_STATS_RESET = 2;

  // The read port's address register, and the read selected from it at the coming edge
  logic [15:0] read_address = '0;
  bit          read_fresh = 1'b0;
  int          read_first = AFTER_NONE;
  bit          expect_valid = 1'b0, expect_fresh = 1'b0;
  int          expect_first = AFTER_NONE;
  logic [15:0] expect_address = '0;
  logic [31:0] expect_low = '0, expect_high = '0;
  longint      stat_checks = 0, pair_checks = 0, fresh_checks = 0;

  // Output holds, fairness and starvation bookkeeping
  bit               held [PORTS];
  logic [P-1:0]     held_src [PORTS];
  logic [WIDTH-1:0] held_data [PORTS];
  longint           last_low [PORTS];
  longint           last_any_low = 0;
  longint           last_other [PORTS][PORTS];
  int               passed [PORTS][PORTS];
  longint           run_start [PORTS][PORTS];
  logic [FAIR_WINDOW-1:0] take_history [PORTS];
  longint           fair_checks = 0, input_fair_checks = 0;
  longint           last_shared [PORTS];
  int               last_output [PORTS];
  int               deliveries_now [PORTS];
  bit               taken_last [PORTS];

  // Functional coverage
  bit cover_contended [PORTS];
  bit cover_voq_full [PORTS][PORTS];
  bit cover_out_full [PORTS];
  bit cover_reset_traffic = 1'b0, cover_reset_first = 1'b0;
  bit cover_stats_traffic = 1'b0, cover_stats_first = 1'b0;
  bit cover_reset_read = 1'b0, cover_stats_read = 1'b0;
  bit reset_in_traffic = 1'b0, stats_in_traffic = 1'b0;

  function automatic int held_by_input(int i);
    int total = 0;
    for (int j = 0; j < PORTS; j++)
      total += pending[i][j].size();
    return total;
  endfunction

  function automatic int held_total();
    int total = 0;
    for (int i = 0; i < PORTS; i++)
      total += held_by_input(i);
    return total;
  endfunction

  function automatic void clear_counters();
    for (int k = 0; k < PORTS; k++) begin
      model_taken[k]     = '0;
      model_delivered[k] = '0;
      model_in_stall[k]  = '0;
      model_out_stall[k] = '0;
      model_signature[k] = '0;
      event_taken[k]     = 1'b0;
      event_delivered[k] = 1'b0;
      event_in_stall[k]  = 1'b0;
      event_out_stall[k] = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
        pair_low[k][j]       = '0;
        pair_delivered[k][j] = '0;
      end
    end
    last_uncounted = cycle;
  endfunction

  // Count the events of the last edge
  function automatic void count_events();
    for (int k = 0; k < PORTS; k++) begin
      model_taken[k]     += 32'(event_taken[k]);
      model_delivered[k] += 32'(event_delivered[k]);
      model_in_stall[k]  += 32'(event_in_stall[k]);
      model_out_stall[k] += 32'(event_out_stall[k]);
      if (event_delivered[k])
        model_signature[k] = sign(model_signature[k], event_term[k]);
      event_taken[k]     = 1'b0;
      event_delivered[k] = 1'b0;
      event_in_stall[k]  = 1'b0;
      event_out_stall[k] = 1'b0;
    end
  endfunction

  function automatic logic [31:0] signature_all();
    logic [31:0] all = '0;
    for (int k = 0; k < PORTS; k++)
      all ^= model_signature[k];
    return all;
  endfunction

  // Empty the switch, and in loopback mode load the flits that each input injects
  function automatic void clear_switch();
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        pending[i][j].delete();
        passed[i][j]     = 0;
        run_start[i][j]  = cycle;
        last_other[i][j] = cycle;
      end
      held[i]         = 1'b0;
      taken_last[i]   = 1'b0;
      last_shared[i]  = cycle;
      last_output[i]  = -1;
      take_history[i] = '0;
    end
    clear_counters();
    if (test_mode) begin
      for (int i = 0; i < PORTS; i++) begin
        logic [WIDTH-1:0] data;
        for (int lane = 0; lane < WIDTH / 64; lane++)
          data[lane*64 +: 64] = SEED;
        for (int lane = 0; lane < WIDTH / 64; lane++)
          data[lane*64 +: 8] = 8'(i);
        for (int n = 0; n < INJECT; n++) begin
          flit_t flit;
          flit.data   = data;
          flit.taken  = cycle + 1 + n;
          flit.serial = -1;
          flit.lone   = 1'b0;
          pending[i][data[P-1:0]].push_back(flit);
          data = step(data);
        end
      end
    end
  endfunction

  function automatic string counter_name(logic [15:0] address);
    int a = int'(address);
    if (a < PORTS)
      return $sformatf("flits into input %0d", a);
    if (a < 2 * PORTS)
      return $sformatf("flits delivered at output %0d", a - PORTS);
    if (a < 3 * PORTS)
      return $sformatf("stalls of input %0d", a - 2 * PORTS);
    if (a < 4 * PORTS)
      return $sformatf("stalls of output %0d", a - 3 * PORTS);
    if (a < SIGNATURE_ADDRESS)
      return $sformatf("flits from input %0d to output %0d", (a - 4 * PORTS) / PORTS, (a - 4 * PORTS) % PORTS);
    if (a == SIGNATURE_ADDRESS)
      return "signature";
    return "unused";
  endfunction

  // Counter value, or its bounds, before the coming edge
  function automatic void expected_counter(logic [15:0] address, output logic [31:0] low, output logic [31:0] high);
    int a = int'(address);
    low = '0;
    if (a < PORTS)
      low = model_taken[a];
    else if (a < 2 * PORTS)
      low = model_delivered[a - PORTS];
    else if (a < 3 * PORTS)
      low = model_in_stall[a - 2 * PORTS];
    else if (a < 4 * PORTS)
      low = model_out_stall[a - 3 * PORTS];
    else if (a == SIGNATURE_ADDRESS)
      low = signature_all();
    high = low;
    if (a >= 4 * PORTS && a < SIGNATURE_ADDRESS) begin
      // A pair counts when matched, between the flit's arrival and its delivery
      int i = (a - 4 * PORTS) / PORTS, j = (a - 4 * PORTS) % PORTS;
      low  = pair_low[i][j];
      high = pair_delivered[i][j] + 32'(pending[i][j].size());
    end
  endfunction

  // Delivery at output j in mission mode
  function automatic void deliver(int j, int source, logic [WIDTH-1:0] data, bit counting);
    flit_t  flit;
    longint latency;
    if (pending[source][j].size() == 0) begin
      fail($sformatf("output %0d gave flit %h from input %0d, which has none in flight to it", j, data, source));
      return;
    end
    flit = pending[source][j].pop_front();
    if (flit.data !== data)
      fail($sformatf("output %0d gave flit %h from input %0d, expected %h", j, data, source, flit.data));
    latency = cycle - flit.taken;
    if (latency < MIN_LATENCY)
      fail($sformatf("output %0d gave a flit %0d clocks after input %0d took it", j, latency, source));
    if (flit.lone && flit.serial == takes_total && last_low[j] < flit.taken && latency != MIN_LATENCY)
      fail($sformatf("lone flit from input %0d to output %0d took %0d clocks, expected %0d", source, j, latency, MIN_LATENCY));

    // Round robin at the input: with the switch to itself, an input skips no output that it holds flits for
    if (last_output[source] >= 0 && deliveries_now[source] == 1 && cycle - last_shared[source] > FAIR_WINDOW &&
        cycle - last_any_low > FAIR_WINDOW) begin
      input_fair_checks++;
      for (int step_count = 1; step_count < PORTS; step_count++) begin
        int m = (last_output[source] + step_count) % PORTS;
        if (m == j)
          break;
        if (pending[source][m].size() - $countones(take_history[source]) >= QUEUED)
          fail($sformatf("input %0d went from output %0d to output %0d past output %0d, for which it holds %0d flits",
                         source, last_output[source], j, m, pending[source][m].size()));
      end
    end
    last_output[source] = deliveries_now[source] == 1 ? j : -1;

    // Round robin at the output: an input that asks for it all along is passed over fewer than PORTS times
    passed[source][j] = 0;
    for (int i = 0; i < PORTS; i++) begin
      if (i == source)
        continue;
      if (cycle - last_other[i][j] > FAIR_WINDOW && cycle - last_low[j] > FAIR_WINDOW &&
          pending[i][j].size() - $countones(take_history[i]) >= QUEUED) begin
        // Count again if the input had other flits or the output stalled since the count began
        if (passed[i][j] == 0 || last_other[i][j] >= run_start[i][j] || last_low[j] >= run_start[i][j]) begin
          passed[i][j]    = 0;
          run_start[i][j] = cycle - FAIR_WINDOW;
        end
        passed[i][j]++;
        fair_checks++;
        if (passed[i][j] >= PORTS)
          fail($sformatf("output %0d passed over input %0d %0d times while it had flits queued",
                         j, i, passed[i][j]));
      end else begin
        passed[i][j] = 0;
      end
    end

    if (counting) begin
      event_delivered[j] = 1'b1;
      event_term[j]      = fold(data);
      pair_delivered[source][j]++;
      if (flit.taken > last_uncounted)
        pair_low[source][j]++;
    end
    pair_total[source][j]++;
    deliveries_total++;
  endfunction

  // Delivery at output k in loopback mode, which goes back into input k stepped
  function automatic void loop_deliver(int k, int source, logic [WIDTH-1:0] data, bit counting);
    flit_t flit, child;
    if (data[P-1:0] != P'(k))
      fail($sformatf("output %0d gave loopback flit %h, which is for output %0d", k, data, data[P-1:0]));
    if (pending[source][k].size() == 0) begin
      fail($sformatf("output %0d gave loopback flit %h from input %0d, which holds none for it", k, data, source));
      return;
    end
    flit = pending[source][k].pop_front();
    if (flit.data !== data)
      fail($sformatf("output %0d gave loopback flit %h from input %0d, expected %h", k, data, source, flit.data));
    if (cycle - flit.taken < MIN_LATENCY)
      fail($sformatf("loopback flit left output %0d %0d clocks after it entered input %0d", k, cycle - flit.taken, source));
    child        = flit;
    child.data   = step(data);
    child.taken  = cycle;
    pending[k][child.data[P-1:0]].push_back(child);
    if (counting) begin
      event_delivered[k] = 1'b1;
      event_term[k]      = fold(data);
      event_taken[k]     = 1'b1;
      pair_delivered[source][k]++;
      if (flit.taken > last_uncounted)
        pair_low[source][k]++;
    end
    pair_total[source][k]++;
    loop_deliveries++;
  endfunction

  // Monitor, sampling every port shortly before each rising edge of the selected clock
  function automatic void sample();
    bit active, counting, skip_read, first_active, first_counted;
    int takes_now = 0;
    int total;
    cycle++;

    // Resets asserted since the last edge, of which stats_rst_n clears stat_data at once
    skip_read = switch_event || stats_event;
    if (stats_event && !switch_event && stat_data !== '0)
      fail($sformatf("stat_data %0d after stats_rst_n was asserted, expected 0", stat_data));
    if (switch_event && switch_was_active && (held_total() > 0 || test_mode)) begin
      cover_reset_traffic = 1'b1;
      reset_in_traffic    = 1'b1;
    end
    if (stats_event && rst_n && switch_edges >= 2 && held_total() > 0) begin
      cover_stats_traffic = 1'b1;
      stats_in_traffic    = 1'b1;
    end
    switch_event = 1'b0;
    stats_event  = 1'b0;
    if (!rst_n)
      switch_edges = 0;
    if (!stats_rst_n)
      stats_edges = 0;

    active        = rst_n && switch_edges >= 2;
    counting      = active && stats_rst_n && stats_edges >= 2;
    first_active  = active && switch_edges == 2;
    first_counted = counting && stats_edges == 2 && switch_edges > 2;
    if (first_active)
      first_active_cycle = cycle;
    if (first_active && test_mode)
      reset_in_traffic = 1'b0;
    if (!active)
      clear_switch();
    else if (!counting)
      clear_counters();
    switch_was_active = active;
    if (switch_edges < 3 && rst_n)
      switch_edges++;
    if (stats_edges < 3 && stats_rst_n)
      stats_edges++;

    // Clear the address register with stat_data, which loses the read that it held
    if (skip_read) begin
      read_address = '0;
      read_fresh   = 1'b0;
      read_first   = AFTER_NONE;
    end

    // Statistics read selected at the previous edge
    if (expect_valid && !skip_read && cycle > 6) begin
      stat_checks++;
      if (expect_low != expect_high)
        pair_checks++;
      if (expect_fresh)
        fresh_checks++;
      if (expect_first == AFTER_SWITCH_RESET)
        cover_reset_read = 1'b1;
      if (expect_first == AFTER_STATS_RESET)
        cover_stats_read = 1'b1;
      if (stat_data < expect_low || stat_data > expect_high)
        fail($sformatf("stat_data %0d at address %0d (%s), expected %0d%s", stat_data, expect_address,
                       counter_name(expect_address), expect_low,
                       expect_low == expect_high ? "" : $sformatf(" to %0d", expect_high)));
    end

    // Select at the coming edge the register that the address register names
    expect_valid   = 1'b1;
    expect_address = read_address;
    expect_fresh   = read_fresh;
    expect_first   = read_first;
    expected_counter(read_address, expect_low, expect_high);

    // Register stat_address at the coming edge, and count the events of the last one
    read_address = counting ? stat_address : '0;
    read_fresh   = 1'b0;
    read_first   = AFTER_NONE;
    if (counting) begin
      logic [31:0] before_low, after_low, unused_high;
      if (first_active && reset_in_traffic)
        read_first = AFTER_SWITCH_RESET;
      else if (first_counted && stats_in_traffic)
        read_first = AFTER_STATS_RESET;
      expected_counter(stat_address, before_low, unused_high);
      count_events();
      expected_counter(stat_address, after_low, unused_high);
      read_fresh = after_low != before_low;
    end

    // Ports closed in reset, once the reset has had an edge to act
    if (!active) begin
      if (cycle > 2 && in_ready != '0)
        fail($sformatf("in_ready %b in reset", in_ready));
      if (cycle > 2 && out_valid != '0)
        fail($sformatf("out_valid %b in reset", out_valid));
      for (int i = 0; i < PORTS; i++)
        taken_last[i] = 1'b0;
      return;
    end

    // Pair capacity, queue coverage and contention
    total = held_total();
    for (int i = 0; i < PORTS; i++) begin
      if (total - held_by_input(i) > 0)
        last_shared[i] = cycle;
      deliveries_now[i] = 0;
      for (int j = 0; j < PORTS; j++)
        if (out_valid[j] && out_ready[j] && int'(out_src[j*P +: P]) == i)
          deliveries_now[i]++;
    end
    for (int i = 0; i < PORTS; i++) begin
      total = held_by_input(i);
      for (int j = 0; j < PORTS; j++) begin
        int size = pending[i][j].size();
        if (size > PAIR_HOLD)
          fail($sformatf("%0d flits in flight from input %0d to output %0d, more than the queues hold", size, i, j));
        if (!test_mode && size == PAIR_HOLD) begin
          cover_voq_full[i][j] = 1'b1;
          if (out_valid[j] && !out_ready[j])
            cover_out_full[j] = 1'b1;
        end
        if (total - size > 0)
          last_other[i][j] = cycle;
        if (size > 0 && (test_mode || last_any_low < pending[i][j][0].taken) &&
            cycle - pending[i][j][0].taken == STARVE_BOUND)
          fail($sformatf("flit from input %0d to output %0d waits %0d clocks", i, j, STARVE_BOUND));
      end
    end
    if (!test_mode)
      for (int j = 0; j < PORTS; j++) begin
        bit all = 1'b1;
        for (int i = 0; i < PORTS; i++)
          if (pending[i][j].size() < QUEUED)
            all = 1'b0;
        if (all)
          cover_contended[j] = 1'b1;
      end

    if (test_mode) begin
      // Loopback: no input takes a flit, each injects its own after reset, and every valid output is a delivery
      for (int i = 0; i < PORTS; i++) begin
        taken_last[i] = 1'b0;
        if (in_ready[i])
          fail($sformatf("in_ready[%0d] high in loopback mode", i));
        if (counting && cycle - first_active_cycle < INJECT)
          event_taken[i] = 1'b1;
      end
      for (int j = 0; j < PORTS; j++)
        if (out_valid[j])
          loop_deliver(j, int'(out_src[j*P +: P]), out_data[j*WIDTH +: WIDTH], counting);
    end else begin
      // Outputs hold their flit until it is taken
      for (int j = 0; j < PORTS; j++) begin
        if (held[j] && (!out_valid[j] || out_src[j*P +: P] !== held_src[j] || out_data[j*WIDTH +: WIDTH] !== held_data[j]))
          fail($sformatf("output %0d dropped or changed its flit before out_ready", j));
        held[j] = 1'b0;
        if (out_valid[j] && out_ready[j]) begin
          deliver(j, int'(out_src[j*P +: P]), out_data[j*WIDTH +: WIDTH], counting);
        end else if (out_valid[j]) begin
          held[j]      = 1'b1;
          held_src[j]  = out_src[j*P +: P];
          held_data[j] = out_data[j*WIDTH +: WIDTH];
          if (counting)
            event_out_stall[j] = 1'b1;
        end
      end

      // Inputs take a flit when valid and ready, and are ready while their buffer has room
      for (int i = 0; i < PORTS; i++)
        if (in_valid[i] && in_ready[i])
          takes_now++;
      total = held_total();
      for (int i = 0; i < PORTS; i++) begin
        taken_last[i] = in_valid[i] && in_ready[i];
        if (!in_ready[i] && held_by_input(i) < 2)
          fail($sformatf("in_ready[%0d] low with %0d flits in flight from the input%s", i, held_by_input(i),
                         first_active ? ", in the first clock after reset" : ""));
        if (in_valid[i] && in_ready[i]) begin
          flit_t flit;
          int    dest = int'(in_dest[i*P +: P]);
          takes_total++;
          flit.data   = in_data[i*WIDTH +: WIDTH];
          flit.taken  = cycle;
          flit.serial = takes_total;
          flit.lone   = total == 0 && takes_now == 1;
          pending[i][dest].push_back(flit);
          if (counting)
            event_taken[i] = 1'b1;
          if (first_active && reset_in_traffic)
            cover_reset_first = 1'b1;
          if (first_counted && stats_in_traffic)
            cover_stats_first = 1'b1;
        end else if (in_valid[i] && counting) begin
          event_in_stall[i] = 1'b1;
        end
        take_history[i] = {take_history[i][FAIR_WINDOW-2:0], taken_last[i]};
      end

      for (int j = 0; j < PORTS; j++)
        if (!out_ready[j]) begin
          last_low[j]  = cycle;
          last_any_low = cycle;
        end
      if (first_active)
        reset_in_traffic = 1'b0;
      if (first_counted)
        stats_in_traffic = 1'b0;
    end

  endfunction

  initial begin
    for (int i = 0; i < PORTS; i++) begin
      last_low[i] = 0;
      held[i] = 1'b0;
      cover_contended[i] = 1'b0;
      cover_out_full[i] = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
        cover_voq_full[i][j] = 1'b0;
        pair_total[i][j] = 0;
      end
    end
    clear_switch();
    forever begin
      @(negedge core_clk);
      #(0.8 * half_period());
      sample();
    end
  end

  // Random streams of their own for the driver and the test steps, so that the order in which
  // processes wake within a time step changes neither sequence
  localparam int DRIVER = 0, STEPS = 1;
  logic [63:0] random_state [2];

  function automatic int unsigned random_word(int stream);
    logic [63:0] x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic int driver_word();
    return int'(random_word(DRIVER));
  endfunction

  function automatic int driver_range(int high, int low = 0);
    return low + int'(random_word(DRIVER) % (high - low + 1));
  endfunction

  function automatic int step_range(int high, int low = 0);
    return low + int'(random_word(STEPS) % (high - low + 1));
  endfunction

  // Stimulus, driven at the falling edge
  int  valid_percent [PORTS];
  int  budget [PORTS];
  int  ready_percent [PORTS];
  bit  hold_low [PORTS];
  int  fixed_dest [PORTS];
  int  dest_mode = DEST_RANDOM, dest_shift = 0, hot_percent = 0;
  int  hot_outputs [2];
  bit  random_reads = 1'b1, tag_data = 1'b0;
  int  sequence_number [PORTS][PORTS];
  int  rotate [PORTS];

  function automatic int pick_dest(int i);
    case (dest_mode)
      DEST_FIXED: return fixed_dest[i];
      DEST_SHIFT: return (i + dest_shift) % PORTS;
      DEST_ROTATE: begin
        rotate[i] = (rotate[i] + 1) % PORTS;
        return rotate[i];
      end
      DEST_HOT:   return driver_range(99) < hot_percent ? hot_outputs[driver_range(1)] : driver_range(PORTS - 1);
      DEST_PAIRS: begin
        int choice = driver_range(2);
        return choice == 0 ? i : choice == 1 ? (i + 1) % PORTS : (i + PORTS / 2 + 1) % PORTS;
      end
      default:    return driver_range(PORTS - 1);
    endcase
  endfunction

  function automatic logic [WIDTH-1:0] make_data(int i, int dest);
    logic [WIDTH-1:0] data;
    for (int k = 0; k < WIDTH; k += 32)
      data[k +: 32] = driver_word();
    if (tag_data) begin
      data[63:32] = {16'(sequence_number[i][dest]), 8'(i), 8'(dest)};
      sequence_number[i][dest]++;
    end
    return data;
  endfunction

  function automatic logic [15:0] random_address();
    int r = driver_range(99);
    if (r < 70)
      return 16'(driver_range(SIGNATURE_ADDRESS));
    if (r < 82)
      return 16'(SIGNATURE_ADDRESS);
    if (r < 90)
      return 16'(SIGNATURE_ADDRESS + 1 + driver_range(3));
    return 16'(driver_range(SIGNATURE_ADDRESS) | (1 << driver_range(15, ADDRESS_BITS)));
  endfunction

  function automatic void drive();
    for (int i = 0; i < PORTS; i++) begin
      if (test_mode) begin
        // Loopback ignores the inputs, so offer noise
        in_valid[i] = driver_range(99) < valid_percent[i];
        in_dest[i*P +: P] = P'(driver_word());
        in_data[i*WIDTH +: WIDTH] = make_data(i, 0);
        continue;
      end
      if (in_valid[i] && taken_last[i])
        in_valid[i] = 1'b0;
      taken_last[i] = 1'b0;
      if (!in_valid[i] && budget[i] != 0 && driver_range(99) < valid_percent[i]) begin
        int dest = pick_dest(i);
        in_valid[i] = 1'b1;
        in_dest[i*P +: P] = P'(dest);
        in_data[i*WIDTH +: WIDTH] = make_data(i, dest);
        if (budget[i] > 0)
          budget[i]--;
      end
    end
    for (int j = 0; j < PORTS; j++)
      out_ready[j] = !hold_low[j] && driver_range(99) < ready_percent[j];
    if (random_reads)
      stat_address = random_address();
  endfunction

  always @(negedge core_clk)
    drive();

  // Turn every input over in mid-clock and back, since in_ready must not follow in_valid or the flit
  bit probe_inputs = 1'b0;

  task automatic probe();
    logic [PORTS-1:0]       ready_before, valid_before;
    logic [PORTS*P-1:0]     dest_before;
    logic [PORTS*WIDTH-1:0] data_before;
    ready_before = in_ready;
    valid_before = in_valid;
    dest_before  = in_dest;
    data_before  = in_data;
    in_valid = ~in_valid;
    in_dest  = ~in_dest;
    in_data  = ~in_data;
    #(0.1 * half_period());
    if (in_ready !== ready_before && rst_n)
      fail($sformatf("in_ready went from %b to %b when in_valid, in_dest and in_data changed", ready_before, in_ready));
    in_valid = valid_before;
    in_dest  = dest_before;
    in_data  = data_before;
  endtask

  initial forever begin
    @(negedge core_clk);
    #(0.3 * half_period());
    if (probe_inputs && !test_mode && rst_n)
      probe();
  end

  // Test steps
  task automatic next_edge();
    @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_edge();
  endtask

  task automatic set_traffic(int valid, int ready);
    for (int i = 0; i < PORTS; i++) begin
      valid_percent[i] = valid;
      budget[i]        = -1;
      ready_percent[i] = ready;
      hold_low[i]      = 1'b0;
    end
  endtask

  task automatic random_traffic();
    for (int i = 0; i < PORTS; i++) begin
      valid_percent[i] = step_range(100, 20);
      budget[i]        = -1;
      ready_percent[i] = step_range(100, 20);
      hold_low[i]      = step_range(9) == 0;
    end
    dest_mode   = step_range(DEST_ROTATE);
    dest_shift  = step_range(PORTS - 1);
    hot_percent = step_range(90, 30);
    hot_outputs[0] = step_range(PORTS - 1);
    hot_outputs[1] = step_range(PORTS - 1);
    for (int i = 0; i < PORTS; i++)
      fixed_dest[i] = step_range(PORTS - 1);
  endtask

  // Reset both domains and release them together
  task automatic start_switch(bit mode);
    next_edge();
    rst_n       = 1'b0;
    stats_rst_n = 1'b0;
    wait_cycles(2);
    test_mode = mode;
    wait_cycles(4);
    rst_n       = 1'b1;
    stats_rst_n = 1'b1;
    $display("bench: switch out of reset in %s mode at cycle %0d", mode ? string'("loopback") : string'("mission"), cycle);
  endtask

  // Assert rst_n alone between edges, in whatever traffic runs
  task automatic pulse_reset(bit mode, int hold);
    next_edge();
    #(half_period() * (0.1 + 0.5 * step_range(100) / 100.0));
    $display("bench: rst_n asserted at cycle %0d with %0d flits in flight", cycle, held_total());
    rst_n = 1'b0;
    wait_cycles(hold);
    test_mode = mode;
    wait_cycles(3);
    for (int i = 0; i < PORTS; i++)
      valid_percent[i] = 100;
    rst_n = 1'b1;
  endtask

  // Assert stats_rst_n alone between edges
  task automatic pulse_stats_reset(int hold);
    next_edge();
    #(half_period() * (0.1 + 0.5 * step_range(100) / 100.0));
    $display("bench: stats_rst_n asserted at cycle %0d with %0d flits in flight", cycle, held_total());
    stats_rst_n = 1'b0;
    wait_cycles(hold);
    for (int i = 0; i < PORTS; i++)
      valid_percent[i] = 100;
    stats_rst_n = 1'b1;
  endtask

  task automatic drain(int limit);
    int waited = 0;
    for (int i = 0; i < PORTS; i++) begin
      budget[i]        = 0;
      ready_percent[i] = 100;
      hold_low[i]      = 1'b0;
    end
    while ((in_valid != '0 || held_total() > 0) && waited < limit) begin
      next_edge();
      waited++;
    end
    if (in_valid != '0 || held_total() > 0)
      fail($sformatf("%0d flits still in flight %0d clocks into the drain", held_total(), limit));
    wait_cycles(4);
  endtask

  // Read every counter and some unused addresses
  task automatic read_all();
    random_reads = 1'b0;
    for (int a = 0; a <= SIGNATURE_ADDRESS + 2; a++) begin
      stat_address = 16'(a);
      next_edge();
    end
    for (int k = ADDRESS_BITS; k < 16; k++) begin
      stat_address = 16'((1 << k) | step_range(SIGNATURE_ADDRESS));
      next_edge();
    end
    // Hold an unused address until stat_data has given the last named register, two clocks on
    stat_address = 16'hffff;
    wait_cycles(3);
    random_reads = 1'b1;
  endtask

  // Send a number of flits from one input to one output, then drain
  task automatic send_burst(int i, int dest, int count);
    fixed_dest[i]    = dest;
    budget[i]        = count;
    valid_percent[i] = 100;
    while (budget[i] != 0)
      next_edge();
    drain(20 * count + 100);
    valid_percent[i] = 0;
  endtask

  task automatic wait_full(int shift, int limit);
    int waited = 0;
    bit full = 1'b0;
    while (!full && waited < limit) begin
      full = 1'b1;
      for (int i = 0; i < PORTS; i++)
        if (pending[i][(i + shift) % PORTS].size() < PAIR_HOLD)
          full = 1'b0;
      next_edge();
      waited++;
    end
  endtask

  // Coverage report, and the points that a test must reach
  function automatic int count_contended();
    int n = 0;
    for (int j = 0; j < PORTS; j++) n += cover_contended[j];
    return n;
  endfunction

  function automatic int count_voq_full();
    int n = 0;
    for (int i = 0; i < PORTS; i++)
      for (int j = 0; j < PORTS; j++) n += cover_voq_full[i][j];
    return n;
  endfunction

  function automatic int count_out_full();
    int n = 0;
    for (int j = 0; j < PORTS; j++) n += cover_out_full[j];
    return n;
  endfunction

  function automatic void report_coverage(bit need_contended, bit need_full, bit need_reset, bit need_stats);
    $display("coverage: outputs contended by every input      %0d/%0d", count_contended(), PORTS);
    $display("coverage: virtual output queues filled          %0d/%0d", count_voq_full(), PORTS * PORTS);
    $display("coverage: outputs held with a full queue        %0d/%0d", count_out_full(), PORTS);
    $display("coverage: switch reset in traffic               %0d", cover_reset_traffic);
    $display("coverage: access in the first clock after reset %0d", cover_reset_first);
    $display("coverage: statistics reset in traffic           %0d", cover_stats_traffic);
    $display("coverage: first counted access after it         %0d", cover_stats_first);
    $display("coverage: round-robin passes checked            %0d at outputs, %0d at inputs", fair_checks, input_fair_checks);
    $display("coverage: counter reads checked                 %0d, %0d of them pair counters in flight",
             stat_checks, pair_checks);
    $display("coverage: reads showing the last clock's count  %0d", fresh_checks);
    $display("coverage: read in the first clock after resets  %0d after rst_n, %0d after stats_rst_n",
             cover_reset_read, cover_stats_read);
    if (need_contended && (count_contended() != PORTS || fair_checks == 0 || input_fair_checks == 0))
      fail("not every output was contended by every input");
    if (need_full && (count_voq_full() != PORTS * PORTS || count_out_full() != PORTS))
      fail("not every virtual output queue and output queue was filled");
    if (need_reset && !(cover_reset_traffic && cover_reset_first && cover_reset_read))
      fail("no switch reset in traffic with an access in the first clock after it");
    if (need_stats && !(cover_stats_traffic && cover_stats_first && cover_stats_read))
      fail("no statistics reset in traffic with an access in the first clock after it");
  endfunction

  // Watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL: watchdog expired in test %s at cycle %0d", test, cycle);
    $finish;
  end

  // Tests
  task automatic run_test();
    bit need_contended = 0, need_full = 0, need_reset = 0, need_stats = 0;
    for (int i = 0; i < PORTS; i++) begin
      rotate[i] = step_range(PORTS - 1);
      for (int j = 0; j < PORTS; j++)
        sequence_number[i][j] = 0;
    end
    set_traffic(0, 100);

    probe_inputs = test != "workload_switch" && test != "workload_loopback";
    case (test)
      // Every input valid every clock to random outputs, every output ready
      "workload_switch": begin
        start_switch(0);
        set_traffic(100, 100);
        wait_cycles(WORKLOAD_CYCLES);
        $display("FIGURE cycles %0d", WORKLOAD_CYCLES);
        drain(20000);
        read_all();
      end

      // The loop on test_clk, with noise on the inputs and out_ready
      "workload_loopback": begin
        set_traffic(50, 50);
        // Read input 0's counter while the inputs inject, one flit a clock
        random_reads = 1'b0;
        stat_address = '0;
        start_switch(1);
        wait_cycles(INJECT + 8);
        random_reads = 1'b1;
        wait_cycles(LOOPBACK_CYCLES - INJECT - 8);
        $display("FIGURE cycles %0d", LOOPBACK_CYCLES);
        read_all();
        if (held_total() != INJECT * PORTS)
          fail($sformatf("%0d flits circulate, expected %0d", held_total(), INJECT * PORTS));
        if (loop_deliveries < LOOPBACK_CYCLES / 8)
          fail($sformatf("only %0d loopback deliveries", loop_deliveries));
      end

      "smoke": begin
        start_switch(0);
        set_traffic(0, 100);
        dest_mode = DEST_FIXED;
        // Lone flits through an idle switch
        for (int n = 0; n < 2 * PORTS; n++) begin
          int i = n < PORTS ? n : step_range(PORTS - 1);
          send_burst(i, n < PORTS ? PORTS - 1 - n : step_range(PORTS - 1), 1);
        end
        // A stream into an idle port, then light random traffic
        send_burst(1, 2, 3 * VOQ_DEPTH);
        dest_mode = DEST_RANDOM;
        set_traffic(30, 80);
        wait_cycles(600);
        drain(2000);
        read_all();
      end

      "backpressure": begin
        start_switch(0);
        dest_mode = DEST_RANDOM;
        for (int round = 0; round < 4; round++) begin
          for (int i = 0; i < PORTS; i++) begin
            valid_percent[i] = step_range(100, 30);
            budget[i]        = -1;
            ready_percent[i] = step_range(90, 20);
          end
          wait_cycles(200);
        end
        // Outputs held low for long stretches
        set_traffic(80, 100);
        for (int round = 0; round < 3; round++) begin
          for (int k = 0; k < 2 + round; k++)
            hold_low[step_range(PORTS - 1)] = 1'b1;
          wait_cycles(300 + step_range(200));
          for (int j = 0; j < PORTS; j++)
            hold_low[j] = 1'b0;
          wait_cycles(100);
        end
        drain(20000);
        // Fill every virtual output queue behind its held output
        dest_mode = DEST_SHIFT;
        for (int shift = 0; shift < PORTS; shift++) begin
          dest_shift = shift;
          set_traffic(100, 100);
          for (int j = 0; j < PORTS; j++)
            hold_low[j] = 1'b1;
          wait_full(shift, 4 * PAIR_HOLD + 40);
          wait_cycles(3);
          drain(4 * PAIR_HOLD + 40);
        end
        read_all();
        need_full = 1;
      end

      "contention": begin
        start_switch(0);
        dest_mode = DEST_FIXED;
        // Every input to one output, which the output's arbiter must share out as its queues drain
        for (int hot = 0; hot < PORTS; hot++) begin
          for (int i = 0; i < PORTS; i++)
            fixed_dest[i] = hot;
          set_traffic(100, 100);
          wait_cycles(hot == 0 ? 300 : 2 * PAIR_HOLD);
          drain(20000);
        end
        // Each output in turn
        for (int j = 0; j < PORTS; j++) begin
          int waited = 0;
          for (int i = 0; i < PORTS; i++)
            fixed_dest[i] = j;
          set_traffic(100, 100);
          while (!cover_contended[j] && waited < 400) begin
            next_edge();
            waited++;
          end
        end
        drain(20000);
        // One input at a time, whose queues fill behind held outputs and then drain in turn
        dest_mode = DEST_ROTATE;
        for (int i = 0; i < PORTS; i++) begin
          set_traffic(0, 100);
          for (int j = 0; j < PORTS; j++)
            hold_low[j] = 1'b1;
          valid_percent[i] = 100;
          budget[i]        = PORTS * (QUEUED + 12);
          while (budget[i] != 0)
            next_edge();
          drain(20000);
        end
        // Every output at once, then hot spots
        dest_mode = DEST_RANDOM;
        set_traffic(100, 100);
        wait_cycles(500);
        dest_mode      = DEST_HOT;
        hot_percent    = 70;
        hot_outputs[0] = step_range(PORTS - 1);
        hot_outputs[1] = step_range(PORTS - 1);
        for (int j = 0; j < PORTS; j++)
          ready_percent[j] = j == hot_outputs[0] ? 100 : step_range(100, 50);
        wait_cycles(500);
        drain(20000);
        read_all();
        need_contended = 1;
      end

      // Long streams per pair, so that every queue's pointers wrap, under random backpressure
      "order": begin
        int least = 1 << 30;
        start_switch(0);
        tag_data  = 1;
        dest_mode = DEST_PAIRS;
        for (int round = 0; round < 6; round++) begin
          set_traffic(100, 100);
          for (int j = 0; j < PORTS; j++)
            ready_percent[j] = step_range(100, 50);
          hold_low[step_range(PORTS - 1)] = 1'b1;
          wait_cycles(100 + step_range(100));
          for (int j = 0; j < PORTS; j++)
            hold_low[j] = 1'b0;
          wait_cycles(100 + step_range(100));
        end
        drain(20000);
        for (int i = 0; i < PORTS; i++)
          for (int choice = 0; choice < 3; choice++) begin
            int j = choice == 0 ? i : choice == 1 ? (i + 1) % PORTS : (i + PORTS / 2 + 1) % PORTS;
            if (pair_total[i][j] < least)
              least = pair_total[i][j];
          end
        $display("bench: at least %0d flits on each streamed pair", least);
        if (least < 2 * VOQ_DEPTH)
          fail($sformatf("only %0d flits on a streamed pair, fewer than twice a queue", least));
        read_all();
      end

      // rst_n alone in traffic, with every input valid from the first clock after it
      "reset_mid": begin
        start_switch(0);
        dest_mode = DEST_RANDOM;
        for (int round = 0; round < 4; round++) begin
          for (int i = 0; i < PORTS; i++) begin
            valid_percent[i] = step_range(100, 60);
            budget[i]        = -1;
            ready_percent[i] = step_range(100, 50);
          end
          wait_cycles(150 + step_range(250));
          pulse_reset(0, 2 + round);
          wait_cycles(150);
          if (round == 1) begin
            drain(20000);
            read_all();
          end
        end
        // Loopback, reset in its run, then back to mission mode
        pulse_reset(1, 3);
        wait_cycles(600);
        pulse_reset(1, 4);
        wait_cycles(400);
        set_traffic(100, 90);
        pulse_reset(0, 3);
        wait_cycles(300);
        drain(20000);
        read_all();
        need_reset = 1;
      end

      // stats_rst_n alone in traffic: switching goes on, the counters clear and count again
      "stats_reset": begin
        start_switch(0);
        dest_mode = DEST_RANDOM;
        for (int round = 0; round < 4; round++) begin
          set_traffic(60, 80);
          wait_cycles(150 + step_range(200));
          pulse_stats_reset(2 + round);
          wait_cycles(60);
          if (round == 2) begin
            drain(20000);
            read_all();
            set_traffic(60, 80);
          end
        end
        drain(20000);
        read_all();
        // The same in loopback
        pulse_reset(1, 3);
        set_traffic(40, 40);
        wait_cycles(400);
        pulse_stats_reset(3);
        wait_cycles(400);
        read_all();
        set_traffic(60, 80);
        pulse_reset(0, 3);
        wait_cycles(200);
        drain(20000);
        read_all();
        need_stats = 1;
      end

      // Random phases of traffic, backpressure and resets
      "random": begin
        start_switch(0);
        for (int phase = 0; phase < 12; phase++) begin
          int r = step_range(99);
          random_traffic();
          if (r < 10)
            pulse_stats_reset(step_range(5, 1));
          else if (r < 18)
            pulse_reset(0, step_range(5, 1));
          else if (r < 22) begin
            pulse_reset(1, 2);
            wait_cycles(300);
            pulse_reset(0, 2);
          end
          wait_cycles(150 + step_range(250));
          if (phase % 4 == 3)
            drain(20000);
        end
        drain(20000);
        read_all();
      end

      default:
        fail($sformatf("unknown test %s", test));
    endcase

    report_coverage(need_contended, need_full, need_reset, need_stats);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state[DRIVER] = 64'(seed + 1) * 64'h9e37_79b9_7f4a_7c15;
    random_state[STEPS]  = 64'(seed + 1) * 64'hbf58_476d_1ce4_e5b9;
    $display("bench: test %s, seed %0d, %0d ports, clk %.2f ns, test_clk %.2f ns", test, seed, PORTS, clk_period, test_period);
    run_test();
    $display("bench: %0d flits taken, %0d delivered, %0d loopback deliveries, %0d cycles",
             takes_total, deliveries_total, loop_deliveries, cycle);
    if (errors == 0 && takes_total + loop_deliveries == 0)
      fail("no traffic");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  end
