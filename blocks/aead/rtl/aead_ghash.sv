// GHASH digit-serial multiplier

module aead_ghash import aead_pkg::*; #(
  parameter int DIGIT = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         load,
  input  logic [127:0] block,
  input  logic [127:0] hash_key,
  output logic         accept,
  output logic         idle,
  output logic [127:0] product
);

  localparam int STEPS = 128 / DIGIT;

  logic [127:0] operand, partial, next_partial;
  logic [7:0]   step;
  logic         busy, last;

  assign last    = busy && step == 8'(STEPS - 1);
  assign accept  = !busy || last;
  assign idle    = !busy;
  assign product = partial;

  // Form H * x^j for every bit position of a digit
  logic [127:0] key_power [DIGIT];

  always_comb begin
    key_power[0] = hash_key;
    for (int j = 1; j < DIGIT; j++)
      key_power[j] = mul_x(key_power[j - 1]);
  end

  // Take the next digit, highest powers first
  always_comb begin
    next_partial = STEPS > 1 ? mul_x_power(partial, DIGIT) : '0;
    for (int k = 0; k < DIGIT; k++)
      if (operand[k])
        next_partial ^= key_power[DIGIT - 1 - k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      partial <= '0;
      step    <= '0;
      busy    <= 1'b0;
    end else if (clear) begin
      partial <= '0;
      busy    <= 1'b0;
    end else if (load) begin
      operand <= (busy ? next_partial : partial) ^ block;
      partial <= '0;
      step    <= '0;
      busy    <= 1'b1;
    end else if (busy) begin
      operand <= operand >> DIGIT;
      partial <= next_partial;
      step    <= step + 8'd1;
      busy    <= !last;
    end
  end

endmodule
