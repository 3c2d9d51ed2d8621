// AES-128 key expansion step

module aead_key_step (
  input  logic [127:0] key,
  input  logic [7:0]   rcon,
  output logic [127:0] next_key
);

  logic [31:0] rotated, substituted, w0, w1, w2, w3;

  assign rotated = {key[23:0], key[31:24]};

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    aead_sbox u_sbox (.in(rotated[31 - 8 * i -: 8]), .out(substituted[31 - 8 * i -: 8]));
  end

  assign w0 = key[127:96] ^ substituted ^ {rcon, 24'h0};
  assign w1 = key[95:64] ^ w0;
  assign w2 = key[63:32] ^ w1;
  assign w3 = key[31:0] ^ w2;

  assign next_key = {w0, w1, w2, w3};

endmodule
