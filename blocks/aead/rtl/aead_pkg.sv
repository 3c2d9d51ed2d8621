// AES and GCM field arithmetic

package aead_pkg;

  typedef logic [7:0][7:0]  matrix_t;
  typedef logic [15:0][3:0] nibble_table_t;

  // GF(2^4) modulo x^4 + x + 1
  function automatic logic [3:0] gf16_mul(logic [3:0] a, logic [3:0] b);
    logic [3:0] product, shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 4; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'b0011 : 4'b0000);
    end
    return product;
  endfunction

  // Pick the first lambda for which y^2 + y + lambda has no root in GF(2^4)
  function automatic logic [3:0] find_lambda();
    for (int l = 1; l < 16; l++) begin
      bit has_root;
      has_root = 1'b0;
      for (int t = 0; t < 16; t++)
        if ((gf16_mul(4'(t), 4'(t)) ^ 4'(t)) == 4'(l))
          has_root = 1'b1;
      if (!has_root)
        return 4'(l);
    end
    return 4'h0;
  endfunction

  localparam logic [3:0] LAMBDA = find_lambda();

  function automatic nibble_table_t find_gf16_inverses();
    nibble_table_t inverse;
    inverse = '0;
    for (int a = 1; a < 16; a++)
      for (int b = 1; b < 16; b++)
        if (gf16_mul(4'(a), 4'(b)) == 4'h1)
          inverse[a] = 4'(b);
    return inverse;
  endfunction

  localparam nibble_table_t GF16_INVERSE = find_gf16_inverses();

  // GF((2^4)^2) modulo y^2 + y + LAMBDA, high nibble is the y coefficient
  function automatic logic [7:0] composite_mul(logic [7:0] a, logic [7:0] b);
    logic [3:0] high_product;
    high_product = gf16_mul(a[7:4], b[7:4]);
    return {high_product ^ gf16_mul(a[7:4], b[3:0]) ^ gf16_mul(a[3:0], b[7:4]),
            gf16_mul(high_product, LAMBDA) ^ gf16_mul(a[3:0], b[3:0])};
  endfunction

  // Multiply x by a matrix given as its eight columns
  function automatic logic [7:0] linear_map(matrix_t columns, logic [7:0] x);
    logic [7:0] y;
    y = '0;
    for (int k = 0; k < 8; k++)
      if (x[k])
        y ^= columns[k];
    return y;
  endfunction

  // Find a root of the AES polynomial x^8 + x^4 + x^3 + x + 1 in the composite field
  function automatic logic [7:0] find_root();
    for (int r = 2; r < 256; r++) begin
      logic [7:0] power [9];
      power[0] = 8'h01;
      for (int i = 1; i <= 8; i++)
        power[i] = composite_mul(power[i-1], 8'(r));
      if ((power[8] ^ power[4] ^ power[3] ^ power[1] ^ power[0]) == 8'h00)
        return 8'(r);
    end
    return 8'h00;
  endfunction

  // Columns of the map from the AES basis into the composite field
  function automatic matrix_t find_map_in();
    matrix_t columns;
    logic [7:0] root, power;
    root  = find_root();
    power = 8'h01;
    for (int k = 0; k < 8; k++) begin
      columns[k] = power;
      power = composite_mul(power, root);
    end
    return columns;
  endfunction

  localparam matrix_t MAP_IN = find_map_in();

  function automatic logic [7:0] affine_linear(logic [7:0] b);
    return b ^ {b[6:0], b[7]} ^ {b[5:0], b[7:6]} ^ {b[4:0], b[7:5]} ^ {b[3:0], b[7:4]};
  endfunction

  // Columns of the map back to the AES basis, followed by the linear part of the affine step
  function automatic matrix_t find_map_out();
    matrix_t columns;
    columns = '0;
    for (int k = 0; k < 8; k++)
      for (int a = 0; a < 256; a++)
        if (linear_map(MAP_IN, 8'(a)) == 8'(1 << k))
          columns[k] = affine_linear(8'(a));
    return columns;
  endfunction

  localparam matrix_t MAP_OUT = find_map_out();

  function automatic logic [7:0] xtime(logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [127:0] shift_rows(logic [127:0] s);
    logic [127:0] result;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        result[127 - 8 * (r + 4 * c) -: 8] = s[127 - 8 * (r + 4 * ((c + r) % 4)) -: 8];
    return result;
  endfunction

  function automatic logic [31:0] mix_column(logic [31:0] c);
    logic [7:0] a0, a1, a2, a3, total;
    {a0, a1, a2, a3} = c;
    total = a0 ^ a1 ^ a2 ^ a3;
    return {a0 ^ total ^ xtime(a0 ^ a1), a1 ^ total ^ xtime(a1 ^ a2),
            a2 ^ total ^ xtime(a2 ^ a3), a3 ^ total ^ xtime(a3 ^ a0)};
  endfunction

  function automatic logic [127:0] mix_columns(logic [127:0] s);
    logic [127:0] result;
    for (int c = 0; c < 4; c++)
      result[127 - 32 * c -: 32] = mix_column(s[127 - 32 * c -: 32]);
    return result;
  endfunction

  // Multiply by x in the GCM field, where bit 127 holds the coefficient of x^0
  function automatic logic [127:0] mul_x(logic [127:0] v);
    return (v >> 1) ^ (v[0] ? {8'he1, 120'h0} : 128'h0);
  endfunction

  function automatic logic [127:0] mul_x_power(logic [127:0] v, int n);
    logic [127:0] result;
    result = v;
    for (int i = 0; i < n; i++)
      result = mul_x(result);
    return result;
  endfunction

  function automatic logic [127:0] inc32(logic [127:0] block);
    return {block[127:32], block[31:0] + 32'd1};
  endfunction

  // Keep the first bytes of a block, counted from bit 127
  function automatic logic [127:0] byte_mask(logic [4:0] bytes);
    return ~({128{1'b1}} >> (8 * bytes));
  endfunction

endpackage
