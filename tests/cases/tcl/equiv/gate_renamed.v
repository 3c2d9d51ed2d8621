// The ECO with the register renamed
module top (clk, rst_n, a, b, en, y);
  input clk, rst_n, a, b, en;
  output y;
  wire n1, n2, d, q, clk_buffered, select;

  sg13g2_nand2_1 _7_ (.A(a), .B(b), .Y(n2));
  sg13g2_inv_1 _8_ (.A(n2), .Y(n1));
  sg13g2_buf_2 eco_select (.A(en), .X(select));
  sg13g2_mux2_1 eco_hold (.A0(q), .A1(n1), .S(select), .X(d));
  sg13g2_buf_4 clkbuf (.A(clk), .X(clk_buffered));
  sg13g2_dfrbpq_1 \held$_DFF_PN0_ (.CLK(clk_buffered), .RESET_B(rst_n), .D(d), .Q(q));
  sg13g2_buf_1 output1 (.A(q), .X(y));
endmodule
