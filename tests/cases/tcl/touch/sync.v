// Two-flop synchronizer with a hold delay cell between its stages, and a register behind logic
module sync (clk, rst_n, async_in, a, synced, y);
  input clk, rst_n, async_in, a;
  output synced, y;
  wire stage, stage_delayed, gated, held;

  sg13g2_dfrbpq_1 u_sync_stage (.CLK(clk), .RESET_B(rst_n), .D(async_in), .Q(stage));
  sg13g2_dlygate4sd3_1 hold1 (.A(stage), .X(stage_delayed));
  sg13g2_dfrbpq_1 u_sync_out (.CLK(clk), .RESET_B(rst_n), .D(stage_delayed), .Q(synced));
  sg13g2_and2_1 u_gate (.A(synced), .B(a), .X(gated));
  sg13g2_dfrbpq_1 u_held (.CLK(clk), .RESET_B(rst_n), .D(gated), .Q(held));
  sg13g2_buf_1 u_out (.A(held), .X(y));
endmodule
