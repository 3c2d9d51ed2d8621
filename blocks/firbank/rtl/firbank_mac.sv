// Tap alignment, multiply-accumulate and output rounding

module firbank_mac #(
  parameter int LANES         = 8,
  parameter int TAPS          = 256,
  parameter int CHANNEL_BITS  = 4,
  parameter int FRACTION_BITS = 15,
  localparam int LANE_BITS    = $clog2(LANES),
  localparam int WIDTH        = 16 * LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Read words and their tags, as registered after the memories
  input  logic                    read_valid,
  input  logic                    read_first,
  input  logic [WIDTH-1:0]        read_samples,
  input  logic                    group_valid,
  input  logic                    group_first,
  input  logic                    group_last,
  input  logic [WIDTH-1:0]        group_coefs,
  input  logic [CHANNEL_BITS-1:0] channel,
  input  logic [LANE_BITS-1:0]    offset,

  output logic                    out_valid,
  output logic [CHANNEL_BITS-1:0] out_channel,
  output logic signed [15:0]      out_sample
);

  localparam int PRODUCT_BITS = 32;
  localparam int PAIR_BITS    = PRODUCT_BITS + 2;
  localparam int GROUP_BITS   = PRODUCT_BITS + LANE_BITS;
  localparam int SUM_BITS     = PRODUCT_BITS + $clog2(TAPS);
  localparam int QUADS        = LANES > 4 ? LANES / 4 : 1;
  localparam int STAGES       = 6;

  typedef struct packed {
    logic                    valid;
    logic                    first;
    logic                    last;
    logic [CHANNEL_BITS-1:0] channel;
  } tag_t;

  tag_t tag [STAGES];

  // Tags of the stages below
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++)
        tag[s] <= '0;
    end else begin
      tag[0] <= '{valid: group_valid, first: group_first, last: group_last, channel: channel};
      for (int s = 1; s < STAGES; s++)
        tag[s] <= tag[s-1];
    end
  end

  // Keep the previous word, and the first word of the sample for its last group
  logic [WIDTH-1:0] previous_word, first_word, current_word;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      previous_word <= read_samples;
      if (read_first)
        first_word <= read_samples;
    end
  end

  assign current_word = group_last ? first_word : read_samples;

  // Line up samples with taps: lane i takes the sample i places older than lane 0
  logic [15:0] lanes [2*LANES];
  logic signed [15:0] sample [LANES], coef [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lanes[i]         = current_word[16*i +: 16];
      lanes[LANES + i] = previous_word[16*i +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      for (int i = 0; i < LANES; i++) begin
        sample[i] <= lanes[LANES + 32'(offset) - i];
        coef[i]   <= group_coefs[16*i +: 16];
      end
    end
  end

  // Multiply in two halves of the coefficient
  logic signed [24:0] partial_low  [LANES];
  logic signed [23:0] partial_high [LANES];
  logic signed [PRODUCT_BITS-1:0] product [LANES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      partial_low[i]  <= sample[i] * $signed({1'b0, coef[i][7:0]});
      partial_high[i] <= sample[i] * $signed(coef[i][15:8]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++)
      product[i] <= PRODUCT_BITS'({partial_high[i], 8'b0}) + PRODUCT_BITS'(partial_low[i]);
  end

  // Add the products of each group of four, then the groups
  logic signed [PAIR_BITS-1:0]  quad_next [QUADS], quad [QUADS];
  logic signed [GROUP_BITS-1:0] group_next, group_sum;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      quad_next[q] = '0;
      for (int i = 4 * q; i < 4 * q + 4 && i < LANES; i++)
        quad_next[q] = quad_next[q] + PAIR_BITS'(product[i]);
    end
  end

  always_comb begin
    group_next = '0;
    for (int q = 0; q < QUADS; q++)
      group_next = group_next + GROUP_BITS'(quad[q]);
  end

  always_ff @(posedge clk) begin
    quad      <= quad_next;
    group_sum <= group_next;
  end

  // Accumulate the groups of one output
  logic signed [SUM_BITS-1:0] sum;

  always_ff @(posedge clk) begin
    if (tag[4].valid)
      sum <= (tag[4].first ? SUM_BITS'(0) : sum) + SUM_BITS'(group_sum);
  end

  // Round half up and saturate
  localparam logic signed [SUM_BITS:0] HALF = 1 <<< (FRACTION_BITS - 1);

  logic signed [SUM_BITS:0] biased;
  logic signed [SUM_BITS-FRACTION_BITS:0] rounded;

  assign biased  = sum + HALF;
  assign rounded = (SUM_BITS-FRACTION_BITS+1)'(biased >>> FRACTION_BITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_channel <= '0;
      out_sample  <= '0;
    end else begin
      out_valid <= tag[5].valid && tag[5].last;
      if (tag[5].valid && tag[5].last) begin
        out_channel <= tag[5].channel;
        if (rounded > 32767)
          out_sample <= 16'sh7fff;
        else if (rounded < -32768)
          out_sample <= 16'sh8000;
        else
          out_sample <= 16'(rounded);
      end
    end
  end

endmodule
