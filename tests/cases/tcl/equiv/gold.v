// Register with a load enable, as synthesis maps it
module top (clk, rst_n, a, b, en, y);
  input clk, rst_n, a, b, en;
  output y;
  wire n1, d, q;

  sg13g2_and2_1 _1_ (.A(a), .B(b), .X(n1));
  sg13g2_mux2_1 _2_ (.A0(q), .A1(n1), .S(en), .X(d));
  sg13g2_dfrbpq_1 \hold$_DFFE_PN0P_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(q));
  assign y = q;
endmodule
