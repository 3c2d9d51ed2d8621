// Kit flip-flops fed from a register under reset B
module liberty_flop (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic data,
  output logic b_state,
  output logic q,
  output logic same
);
  always_ff @(posedge clk or negedge rst_b_n)
    if (!rst_b_n)
      b_state <= 1'b0;
    else
      b_state <= data ^ b_state;

  sg13g2_dfrbp_1 u_capture (.CLK(clk), .RESET_B(rst_a_n), .D(b_state), .Q(q), .Q_N());
  sg13g2_dfrbp_1 u_same (.CLK(clk), .RESET_B(rst_b_n), .D(b_state), .Q(same), .Q_N());
endmodule
