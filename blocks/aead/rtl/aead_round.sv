// AES cipher round

module aead_round import aead_pkg::*; (
  input  logic [127:0] state,
  input  logic [127:0] round_key,
  input  logic         final_round,
  output logic [127:0] result
);

  logic [127:0] substituted, shifted;

  for (genvar i = 0; i < 16; i++) begin : g_sbox
    aead_sbox u_sbox (.in(state[127 - 8 * i -: 8]), .out(substituted[127 - 8 * i -: 8]));
  end

  assign shifted = shift_rows(substituted);
  assign result  = (final_round ? shifted : mix_columns(shifted)) ^ round_key;

endmodule
