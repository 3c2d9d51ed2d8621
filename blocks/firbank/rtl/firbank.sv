// Multi-channel FIR filter bank

module firbank #(
  parameter int CHANNELS      = 16,
  parameter int TAPS          = 256,
  parameter int LANES         = 8,
  parameter int FRACTION_BITS = 15,
  parameter int MACRO_WIDTH   = 64,
  parameter logic [31:0] TEST_SEED = 32'hace1_0001,
  localparam int CHANNEL_BITS = $clog2(CHANNELS),
  localparam int TAP_BITS     = $clog2(TAPS)
) (
  input  logic                             clk,
  input  logic                             test_clk,
  input  logic                             test_mode,
  input  logic                             rst_n,

  input  logic                             in_valid,
  output logic                             in_ready,
  input  logic [CHANNEL_BITS-1:0]          in_channel,
  input  logic signed [15:0]               in_sample,

  input  logic                             coef_write,
  input  logic [CHANNEL_BITS+TAP_BITS-1:0] coef_address,
  input  logic signed [15:0]               coef_data,

  output logic                             out_valid,
  output logic [CHANNEL_BITS-1:0]          out_channel,
  output logic signed [15:0]               out_sample,
  output logic [31:0]                      signature
);

  localparam int LANE_BITS    = $clog2(LANES);
  localparam int WORDS        = TAPS / LANES;
  localparam int WORD_BITS    = $clog2(WORDS);
  localparam int DEPTH        = CHANNELS * WORDS;
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int WIDTH        = 16 * LANES;
  localparam int LAST_STEP    = WORDS + 1;
  localparam int STEP_BITS    = $clog2(LAST_STEP + 1);
  localparam logic [31:0] POLYNOMIAL = 32'h0040_0007;

  // Clock and reset
  logic core_clk, core_rst_n;

  firbank_clock_mux u_clock_mux (
    .clk(clk), .test_clk(test_clk), .select(test_mode), .core_clk(core_clk)
  );

  // Sample the reset on both edges and clear synchronously. Reset keeps the coefficient memory,
  // so nothing that drives it may change between clock edges.
  firbank_reset_sync u_reset_sync (
    .clk(core_clk), .async_rst_n(rst_n), .rst_n(core_rst_n)
  );

  // Clear the delay lines after reset, and in test mode fill the coefficients
  logic                    clearing;
  logic [ADDRESS_BITS-1:0] clear_address;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == ADDRESS_BITS'(DEPTH - 1))
        clearing <= 1'b0;
    end
  end

  // Test pattern
  logic [31:0] pattern;
  logic        start;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      pattern <= TEST_SEED;
    else if (test_mode && (clearing || start))
      pattern <= {pattern[30:0], 1'b0} ^ (pattern[31] ? POLYNOMIAL : 32'h0);
  end

  logic [WIDTH-1:0] pattern_coefs;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      pattern_coefs[16*i +: 16] = 16'($signed(pattern[3*i +: 10]));
  end

  // Coefficient writes, which take the coefficient memory from the filter for one cycle
  logic                             coef_pending;
  logic [CHANNEL_BITS+TAP_BITS-1:0] pending_address;
  logic [15:0]                      pending_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      coef_pending <= 1'b0;
    else
      coef_pending <= coef_write && !test_mode;
  end

  always_ff @(posedge core_clk) begin
    if (coef_write) begin
      pending_address <= coef_address;
      pending_data    <= coef_data;
    end
  end

  // Sample source
  logic                    source_valid, accept;
  logic [CHANNEL_BITS-1:0] source_channel, test_channel;
  logic [15:0]             source_sample;
  logic                    busy;
  logic [STEP_BITS-1:0]    step;

  assign accept         = !clearing && (!busy || (step == STEP_BITS'(LAST_STEP) && !coef_pending));
  assign in_ready       = accept && !test_mode;
  assign source_valid   = test_mode || in_valid;
  assign source_channel = test_mode ? test_channel : in_channel;
  assign source_sample  = test_mode ? pattern[31:16] : in_sample;
  assign start          = accept && source_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      test_channel <= '0;
    else if (test_mode && start)
      test_channel <= test_channel + 1'b1;
  end

  // Write positions of the delay lines
  logic [TAP_BITS-1:0] position [CHANNELS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CHANNELS; c++)
        position[c] <= '0;
    end else if (start) begin
      position[source_channel] <= position[source_channel] + 1'b1;
    end
  end

  // Sequence of one sample: write it, read every word of its line, and read the coefficients one
  // step behind, so that each group of taps pairs two neighbouring words
  logic [CHANNEL_BITS-1:0] channel;
  logic [15:0]             sample;
  logic [WORD_BITS-1:0]    read_word, coef_word;
  logic [LANE_BITS-1:0]    offset;
  logic                    advance;

  assign advance = busy && !coef_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy      <= 1'b0;
      step      <= '0;
      channel   <= '0;
      offset    <= '0;
      read_word <= '0;
      coef_word <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      step      <= '0;
      channel   <= source_channel;
      offset    <= position[source_channel][LANE_BITS-1:0];
      read_word <= position[source_channel][TAP_BITS-1:LANE_BITS];
      coef_word <= '0;
    end else if (advance) begin
      step <= step + 1'b1;
      if (step == STEP_BITS'(LAST_STEP))
        busy <= 1'b0;
      if (step != 0)
        read_word <= read_word - 1'b1;
      if (step >= 2)
        coef_word <= coef_word + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start)
      sample <= source_sample;
  end

  // Delay-line memory
  logic                    data_enable, data_write, data_read;
  logic [ADDRESS_BITS-1:0] data_address;
  logic [WIDTH-1:0]        data_in, data_mask, data_out;

  assign data_read    = advance && step >= 1 && step <= STEP_BITS'(WORDS);
  assign data_write   = clearing || (advance && step == 0);
  assign data_enable  = data_write || data_read;
  assign data_address = clearing ? clear_address : {channel, read_word};
  assign data_in      = clearing ? '0 : {LANES{sample}};

  always_comb begin
    data_mask = '0;
    for (int i = 0; i < LANES; i++)
      if (clearing || offset == LANE_BITS'(i))
        data_mask[16*i +: 16] = '1;
  end

  firbank_ram #(.DEPTH(DEPTH), .WIDTH(WIDTH), .MACRO_WIDTH(MACRO_WIDTH)) u_delay_ram (
    .clk(core_clk), .enable(data_enable), .write(data_write), .address(data_address),
    .write_data(data_in), .write_mask(data_mask), .read_data(data_out)
  );

  // Coefficient memory
  logic                    coef_enable, coef_fill, coef_read;
  logic [ADDRESS_BITS-1:0] coef_memory_address;
  logic [WIDTH-1:0]        coef_in, coef_mask, coef_out;

  assign coef_fill   = clearing && test_mode;
  assign coef_read   = advance && step >= 2;
  assign coef_enable = coef_pending || coef_fill || coef_read;

  always_comb begin
    if (coef_pending) begin
      coef_memory_address = pending_address[CHANNEL_BITS+TAP_BITS-1:LANE_BITS];
      coef_in             = {LANES{pending_data}};
    end else if (coef_fill) begin
      coef_memory_address = clear_address;
      coef_in             = pattern_coefs;
    end else begin
      coef_memory_address = {channel, coef_word};
      coef_in             = pattern_coefs;
    end
    coef_mask = '0;
    for (int i = 0; i < LANES; i++)
      if (coef_fill || pending_address[LANE_BITS-1:0] == LANE_BITS'(i))
        coef_mask[16*i +: 16] = '1;
  end

  firbank_ram #(.DEPTH(DEPTH), .WIDTH(WIDTH), .MACRO_WIDTH(MACRO_WIDTH)) u_coef_ram (
    .clk(core_clk), .enable(coef_enable), .write(coef_pending || coef_fill),
    .address(coef_memory_address), .write_data(coef_in), .write_mask(coef_mask), .read_data(coef_out)
  );

  // Register the read words. The tags follow the memory's cycle.
  typedef struct packed {
    logic                    read;
    logic                    read_first;
    logic                    group;
    logic                    group_first;
    logic                    group_last;
    logic [CHANNEL_BITS-1:0] channel;
    logic [LANE_BITS-1:0]    offset;
  } issue_t;

  issue_t           issued, returned;
  logic [WIDTH-1:0] samples_word, coefs_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issued   <= '0;
      returned <= '0;
    end else begin
      issued <= '{read: data_read, read_first: step == 1, group: coef_read, group_first: step == 2,
                  group_last: step == STEP_BITS'(LAST_STEP), channel: channel, offset: offset};
      returned <= issued;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issued.read)
      samples_word <= data_out;
    if (issued.group)
      coefs_word <= coef_out;
  end

  // Filter datapath
  firbank_mac #(
    .LANES(LANES), .TAPS(TAPS), .CHANNEL_BITS(CHANNEL_BITS), .FRACTION_BITS(FRACTION_BITS)
  ) u_mac (
    .clk(core_clk), .rst_n(core_rst_n),
    .read_valid(returned.read), .read_first(returned.read_first), .read_samples(samples_word),
    .group_valid(returned.group), .group_first(returned.group_first), .group_last(returned.group_last),
    .group_coefs(coefs_word), .channel(returned.channel), .offset(returned.offset),
    .out_valid(out_valid), .out_channel(out_channel), .out_sample(out_sample)
  );

  // Signature of every output
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      signature <= '0;
    else if (out_valid)
      signature <= {signature[30:0], 1'b0} ^ (signature[31] ? POLYNOMIAL : 32'h0)
                   ^ 32'({out_channel, out_sample});
  end

endmodule
