// FIR filter bank testbench

`timescale 1ns/1ps

module firbank_tb;

  localparam int CHANNELS     = 16;
  localparam int TAPS         = 256;
  localparam int LANES        = 8;
  localparam int CHANNEL_BITS = 4;
  localparam int TAP_BITS     = 8;
  localparam int WORDS        = TAPS / LANES;
  localparam int DEPTH        = CHANNELS * WORDS;
  localparam int SLOT         = WORDS + 2;
  localparam int READY_EDGE   = DEPTH + 3;
  localparam int LATENCY      = 43;
  localparam logic [31:0] SEED       = 32'hace1_0001;
  localparam logic [31:0] POLYNOMIAL = 32'h0040_0007;

  // Clocks
  real period_ns      = 10.0;
  real test_period_ns = 15.0;
  logic clk = 1'b0, test_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test_period_ns=%f", test_period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #(test_period_ns / 2.0) test_clk = ~test_clk;
    join_none
  end

  // Device under test
  logic                             test_mode = 1'b0, rst_n = 1'b0;
  logic                             in_valid = 1'b0, in_ready;
  logic [CHANNEL_BITS-1:0]          in_channel = '0;
  logic signed [15:0]               in_sample = '0;
  logic                             coef_write = 1'b0;
  logic [CHANNEL_BITS+TAP_BITS-1:0] coef_address = '0;
  logic signed [15:0]               coef_data = '0;
  logic                             out_valid;
  logic [CHANNEL_BITS-1:0]          out_channel;
  logic signed [15:0]               out_sample;
  logic [31:0]                      signature;

  firbank dut (
    .clk(clk), .test_clk(test_clk), .test_mode(test_mode), .rst_n(rst_n),
    .in_valid(in_valid), .in_ready(in_ready), .in_channel(in_channel), .in_sample(in_sample),
    .coef_write(coef_write), .coef_address(coef_address), .coef_data(coef_data),
    .out_valid(out_valid), .out_channel(out_channel), .out_sample(out_sample), .signature(signature)
  );

  wire core_clk = test_mode ? test_clk : clk;

  // Reference model
  shortint coefs [CHANNELS][TAPS];
  shortint history [CHANNELS][TAPS];
  logic [31:0] model_pattern, model_signature;
  int model_channel;

  typedef struct {
    int      channel;
    shortint sample;
    longint  accepted;
  } result_t;

  result_t expected [$];
  int outstanding [CHANNELS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? POLYNOMIAL : 32'h0);
  endfunction

  function automatic shortint filter(int channel, shortint sample);
    longint sum, rounded;
    for (int k = TAPS - 1; k > 0; k--)
      history[channel][k] = history[channel][k-1];
    history[channel][0] = sample;
    sum = 0;
    for (int k = 0; k < TAPS; k++)
      sum += longint'(coefs[channel][k]) * longint'(history[channel][k]);
    rounded = (sum + 64'sd16384) >>> 15;
    if (rounded > 32767)
      return 16'sh7fff;
    if (rounded < -32768)
      return 16'sh8000;
    return shortint'(rounded);
  endfunction

  function automatic void clear_history();
    for (int c = 0; c < CHANNELS; c++) begin
      outstanding[c] = 0;
      for (int k = 0; k < TAPS; k++)
        history[c][k] = 0;
    end
  endfunction

  // Fill the coefficients as test mode does after reset
  function automatic void fill_pattern();
    model_pattern = SEED;
    for (int address = 0; address < DEPTH; address++) begin
      for (int i = 0; i < LANES; i++)
        coefs[address / WORDS][(address % WORDS) * LANES + i] = shortint'($signed(model_pattern[3*i +: 10]));
      model_pattern = lfsr_step(model_pattern);
    end
    model_channel = 0;
  endfunction

  // Monitor, sampling on the core clock's rising edge
  longint cycle = 0, edges = 0, outputs = 0, last_output = 0, errors = 0, interval_checks = 0;
  bit check_interval = 0, checked_ready = 0;

  task automatic fail(string message);
    $display("BENCH FAIL at %0t ns: %s", $time, message);
    errors++;
    if (errors > 10) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // Reset as the core sees it: rst_n sampled two edges earlier by the block's synchronizer
  logic rst_stage = 1'b0, core_rst_n = 1'b0;

  always @(posedge core_clk) begin
    cycle++;
    edges = rst_n ? edges + 1 : 0;

    // Flops are unknown at power-up until the block takes its first reset, at the third edge
    if (cycle > 3) begin
      if (rst_n && in_ready && (test_mode || edges < READY_EDGE))
        fail($sformatf("in_ready high at edge %0d after reset in mode %0d", edges, test_mode));
      if (rst_n && !test_mode && edges == READY_EDGE && !checked_ready) begin
        checked_ready = 1;
        if (!in_ready)
          fail("in_ready low after the delay lines were cleared");
      end
      if (signature !== model_signature)
        fail($sformatf("signature %h, expected %h", signature, model_signature));

      if (coef_write && !test_mode && core_rst_n) begin
        if (outstanding[coef_address[11:8]] != 0)
          fail("bench wrote the coefficients of a channel in flight");
        coefs[coef_address[11:8]][coef_address[7:0]] = coef_data;
      end

      if (in_valid && in_ready) begin
        result_t item;
        item.channel  = int'(in_channel);
        item.sample   = filter(int'(in_channel), in_sample);
        item.accepted = cycle;
        outstanding[in_channel]++;
        expected.push_back(item);
      end

      if (out_valid) begin
        result_t item;
        if (test_mode) begin
          item.channel  = model_channel;
          item.sample   = filter(model_channel, shortint'(model_pattern[31:16]));
          model_pattern = lfsr_step(model_pattern);
          model_channel = (model_channel + 1) % CHANNELS;
        end else if (expected.size() == 0) begin
          fail("output with no sample in flight");
          item.channel = -1;
        end else begin
          item = expected.pop_front();
          outstanding[item.channel]--;
        end
        if (int'(out_channel) !== item.channel || out_sample !== item.sample)
          fail($sformatf("output channel %0d sample %0d, expected channel %0d sample %0d",
                         out_channel, out_sample, item.channel, item.sample));
        if (check_interval && !test_mode && cycle - item.accepted != LATENCY)
          fail($sformatf("output %0d cycles after its sample, expected %0d", cycle - item.accepted, LATENCY));
        if (check_interval && outputs > 0 && cycle - last_output != SLOT)
          fail($sformatf("outputs %0d cycles apart, expected %0d", cycle - last_output, SLOT));
        if (check_interval && outputs > 0)
          interval_checks++;
        model_signature = lfsr_step(model_signature) ^ 32'({out_channel, out_sample});
        last_output = cycle;
        outputs++;
      end
    end

    if (!core_rst_n) begin
      expected.delete();
      clear_history();
      model_signature = 0;
      checked_ready = 0;
    end
    core_rst_n = rst_stage;
    rst_stage  = rst_n;
  end

  // Stimulus
  int unsigned seed = 1;
  string test = "smoke";

  task automatic next_edge();
    @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_edge();
  endtask

  task automatic reset(bit mode);
    next_edge();
    rst_n      = 1'b0;
    in_valid   = 1'b0;
    coef_write = 1'b0;
    wait_cycles(3);
    test_mode = mode;
    wait_cycles(3);
    if (mode)
      fill_pattern();
    rst_n = 1'b1;
    outputs = 0;
  endtask

  task automatic wait_ready();
    while (!in_ready) next_edge();
  endtask

  task automatic write_coef(int channel, int tap, shortint value);
    coef_write   = 1'b1;
    coef_address = (CHANNEL_BITS+TAP_BITS)'((channel << TAP_BITS) | tap);
    coef_data    = value;
    next_edge();
    coef_write = 1'b0;
  endtask

  // Lowpass windowed sinc of about unit gain, cut off at a fraction of the sample rate
  task automatic load_lowpass(int channel, real cutoff);
    real pi = 3.14159265358979;
    for (int k = 0; k < TAPS; k++) begin
      real t = k - (TAPS - 1) / 2.0;
      real window = 0.54 - 0.46 * $cos(2.0 * pi * k / (TAPS - 1));
      real value = 2.0 * cutoff * window * $sin(2.0 * pi * cutoff * t) / (2.0 * pi * cutoff * t);
      write_coef(channel, k, shortint'($rtoi(value * 32768.0)));
    end
  endtask

  task automatic load_random(int channel, int bits);
    for (int k = 0; k < TAPS; k++)
      write_coef(channel, k, shortint'($signed($urandom << (32 - bits)) >>> (32 - bits)));
  endtask

  function automatic shortint random_sample(int bits);
    return shortint'($signed($urandom << (32 - bits)) >>> (32 - bits));
  endfunction

  // in_ready as the last rising edge saw it
  logic in_ready_taken = 1'b0;

  always @(posedge core_clk)
    in_ready_taken <= in_ready;

  // Send one sample, holding it until it is taken
  task automatic send(int channel, shortint sample);
    in_valid   = 1'b1;
    in_channel = CHANNEL_BITS'(channel);
    in_sample  = sample;
    do next_edge(); while (!(in_valid && in_ready_taken));
    in_valid = 1'b0;
  endtask

  task automatic drain();
    int timeout = 0;
    while (expected.size() != 0 && timeout < 4 * SLOT) begin
      next_edge();
      timeout++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d outputs missing", expected.size()));
  endtask

  // Sine tones plus noise, near full scale
  function automatic shortint tone(int channel, int index);
    real pi = 3.14159265358979;
    real value = 0.45 * $sin(2.0 * pi * index * (channel + 1) / 97.0)
               + 0.35 * $sin(2.0 * pi * index * (channel + 3) / 13.0);
    return shortint'($rtoi(value * 32767.0) + int'(random_sample(10)));
  endfunction

  task automatic load_bank();
    for (int c = 0; c < CHANNELS; c++)
      if (c % 4 == 3)
        load_random(c, 12);
      else
        load_lowpass(c, 0.04 + 0.03 * c);
  endtask

  task automatic stream(int samples, int gap_percent);
    for (int n = 0; n < samples; n++) begin
      int channel = n % CHANNELS;
      while ($urandom_range(99, 0) < gap_percent) next_edge();
      send(channel, tone(channel, n / CHANNELS));
    end
  endtask

  task automatic run_test_mode(int count);
    longint start = outputs;
    while (outputs < start + count) next_edge();
  endtask

  // Tests
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run: test %s seed %0d, clk %.2f ns, test_clk %.2f ns", test, seed, period_ns, test_period_ns);
    clear_history();
    model_signature = 0;

    case (test)
      "smoke": begin
        reset(0);
        wait_ready();
        load_random(0, 16);
        load_lowpass(5, 0.1);
        for (int n = 0; n < 24; n++)
          send(n % 2 ? 5 : 0, random_sample(16));
        drain();
      end

      "workload_filter": begin
        reset(0);
        wait_ready();
        load_bank();
        $display("run: coefficients loaded at cycle %0d", cycle);
        check_interval = 1;
        stream(6000, 0);
        drain();
        $display("FIGURE cycles %0d", cycle);
        if (interval_checks < 5000)
          fail("steady stream too short");
      end

      "workload_test": begin
        reset(1);
        check_interval = 1;
        run_test_mode(1000);
        next_edge();
        $display("run: signature %h after 1000 outputs", signature);
        run_test_mode(5000);
        $display("FIGURE cycles %0d", cycle);
        if (interval_checks < 5000)
          fail("steady stream too short");
      end

      "stalls": begin
        reset(0);
        wait_ready();
        load_bank();
        for (int round = 0; round < 6; round++) begin
          $display("run: round %0d", round);
          stream(300, 15 * round);
          // Reload an idle channel while others run
          if (round % 2 == 1) begin
            drain();
            load_random(round, 16);
          end
        end
        drain();
      end

      "reload": begin
        reset(0);
        wait_ready();
        load_bank();
        for (int round = 0; round < 400; round++) begin
          int channel = $urandom_range(CHANNELS - 1, 0);
          int busy    = $urandom_range(CHANNELS - 1, 0);
          // Write a channel that has nothing in flight while another streams
          if (channel != busy && outstanding[channel] == 0 && expected.size() == 0) begin
            in_valid   = 1'b1;
            in_channel = CHANNEL_BITS'(busy);
            in_sample  = random_sample(16);
            repeat ($urandom_range(12, 1)) begin
              coef_write   = 1'b1;
              coef_address = (CHANNEL_BITS+TAP_BITS)'((channel << TAP_BITS) | $urandom_range(TAPS - 1, 0));
              coef_data    = random_sample(16);
              next_edge();
              if (in_ready_taken) in_valid = 1'b0;
            end
            coef_write = 1'b0;
            while (in_valid && !in_ready_taken) next_edge();
            in_valid = 1'b0;
          end
          send(channel, random_sample(16));
          send(busy, random_sample(14));
        end
        drain();
      end

      "reset": begin
        reset(0);
        wait_ready();
        load_bank();
        for (int round = 0; round < 8; round++) begin
          $display("run: round %0d", round);
          fork
            stream(200, 10 * (round % 3));
            begin
              wait_cycles($urandom_range(40 * SLOT, 5 * SLOT));
              #((5 + $urandom_range(40, 0)) * period_ns / 100.0);
              rst_n = 1'b0;
            end
          join_any
          disable fork;
          in_valid = 1'b0;
          // The block enters reset at the third edge after rst_n falls
          wait_cycles(3);
          if (in_ready || out_valid || signature != 0)
            fail("outputs active in reset");
          // Write at the second and third edge after release, of which only the third counts
          next_edge();
          rst_n = 1'b1;
          next_edge();
          coef_write   = 1'b1;
          coef_address = (CHANNEL_BITS+TAP_BITS)'((round << TAP_BITS) | 1);
          coef_data    = 16'sh7000;
          next_edge();
          coef_address = (CHANNEL_BITS+TAP_BITS)'((round << TAP_BITS) | 2);
          coef_data    = -16'sh5000;
          next_edge();
          coef_write = 1'b0;
          // Offer a sample from the first cycle the block is ready
          in_valid   = 1'b1;
          in_channel = CHANNEL_BITS'(round);
          in_sample  = 16'sh4321;
          do next_edge(); while (!in_ready_taken);
          in_valid = 1'b0;
          stream(50, 0);
          drain();
        end
      end

      "modes": begin
        // Test mode, reset in mid-run, then filter with the coefficients that test mode left
        reset(1);
        run_test_mode(100);
        wait_cycles($urandom_range(SLOT, 1));
        #(test_period_ns / 3.0);
        rst_n = 1'b0;
        wait_cycles(4);
        rst_n = 1'b1;
        fill_pattern();
        run_test_mode(200);
        reset(0);
        wait_ready();
        stream(400, 10);
        drain();
        reset(1);
        run_test_mode(50);
        reset(0);
        wait_ready();
        load_random(2, 16);
        stream(200, 0);
        drain();
      end

      "extremes": begin
        // Full-scale coefficients and samples, rounding ties and saturation on both sides
        reset(0);
        wait_ready();
        for (int c = 0; c < CHANNELS; c++)
          for (int k = 0; k < TAPS; k++)
            write_coef(c, k, c == 0 ? 16'sh8000 : c == 1 ? 16'sh7fff : c == 2 ? (k == 0 ? 16'sh0001 : 16'sh0000)
                       : c == 3 ? (k == TAPS - 1 ? 16'sh4000 : 16'sh0000) : random_sample(16));
        for (int n = 0; n < 600; n++) begin
          int channel = n % 8;
          shortint value;
          case (n % 5)
            0: value = 16'sh8000;
            1: value = 16'sh7fff;
            2: value = 16'sh4000;
            3: value = -16'sh4000;
            default: value = random_sample(16);
          endcase
          send(channel, value);
        end
        // Wrap one delay line many times
        for (int n = 0; n < 1200; n++)
          send(3, random_sample(16));
        drain();
      end

      "random": begin
        reset(0);
        wait_ready();
        for (int c = 0; c < CHANNELS; c++)
          load_random(c, $urandom_range(16, 6));
        for (int n = 0; n < 1500; n++) begin
          if ($urandom_range(9, 0) == 0) next_edge();
          send($urandom_range(CHANNELS - 1, 0), random_sample($urandom_range(16, 4)));
        end
        drain();
      end

      default:
        fail($sformatf("unknown test %s", test));
    endcase

    wait_cycles(8);
    $display("run: %0d outputs, %0d cycles", outputs, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 1000000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
