// AES-128 forward cipher

module aead_aes import aead_pkg::*; #(
  parameter int ROUNDS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] block,
  input  logic [127:0] key,
  output logic [127:0] result,
  output logic         done
);

  localparam int STEPS = 10 / ROUNDS_PER_CYCLE;

  logic [127:0] state, round_key;
  logic [7:0]   rcon;
  logic [3:0]   step;
  logic         running;

  assign running = step != 4'd0 && step != 4'(STEPS);
  assign done    = step == 4'(STEPS);
  assign result  = state;

  // Chain the rounds of one cycle, expanding the key alongside
  logic [127:0] first_state, first_key;
  logic [7:0]   first_rcon;

  assign first_state = start ? block ^ key : state;
  assign first_key   = start ? key : round_key;
  assign first_rcon  = start ? 8'h01 : rcon;

  for (genvar i = 0; i < ROUNDS_PER_CYCLE; i++) begin : g_round
    logic [127:0] state_in, key_in, state_out, key_out;
    logic [7:0]   rcon_in, rcon_out;
    logic         final_round;

    if (i == 0) begin : g_first
      assign state_in = first_state;
      assign key_in   = first_key;
      assign rcon_in  = first_rcon;
    end else begin : g_next
      assign state_in = g_round[i - 1].state_out;
      assign key_in   = g_round[i - 1].key_out;
      assign rcon_in  = g_round[i - 1].rcon_out;
    end

    if (i == ROUNDS_PER_CYCLE - 1) begin : g_last
      assign final_round = !start && step == 4'(STEPS - 1);
    end else begin : g_inner
      assign final_round = 1'b0;
    end

    aead_key_step u_key_step (
      .key      (key_in),
      .rcon     (rcon_in),
      .next_key (key_out)
    );

    aead_round u_round (
      .state       (state_in),
      .round_key   (key_out),
      .final_round (final_round),
      .result      (state_out)
    );

    assign rcon_out = xtime(rcon_in);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= '0;
      round_key <= '0;
      rcon      <= '0;
      step      <= '0;
    end else if (start || running) begin
      state     <= g_round[ROUNDS_PER_CYCLE - 1].state_out;
      round_key <= g_round[ROUNDS_PER_CYCLE - 1].key_out;
      rcon      <= g_round[ROUNDS_PER_CYCLE - 1].rcon_out;
      step      <= start ? 4'd1 : step + 4'd1;
    end
  end

endmodule
