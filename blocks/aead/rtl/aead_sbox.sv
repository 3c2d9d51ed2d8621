// AES S-box in the composite field

module aead_sbox import aead_pkg::*; (
  input  logic [7:0] in,
  output logic [7:0] out
);

  logic [7:0] mapped, inverse;
  logic [3:0] high, low, norm, norm_inverse;

  assign mapped = linear_map(MAP_IN, in);
  assign high   = mapped[7:4];
  assign low    = mapped[3:0];

  // Invert through the norm in GF(2^4)
  assign norm         = gf16_mul(gf16_mul(high, high), LAMBDA) ^ gf16_mul(high, low) ^ gf16_mul(low, low);
  assign norm_inverse = GF16_INVERSE[norm];
  assign inverse      = {gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)};

  assign out = linear_map(MAP_OUT, inverse) ^ 8'h63;

endmodule
