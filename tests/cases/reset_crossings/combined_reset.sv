// Register cleared by both resets fed from one of them
module combined_reset (
  input  logic       clk,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic [3:0] data,
  output logic [3:0] b_count,
  output logic [3:0] both_copy
);
  logic both_rst_n;

  assign both_rst_n = rst_a_n & rst_b_n;

  always_ff @(posedge clk or negedge rst_b_n)
    if (!rst_b_n)
      b_count <= '0;
    else
      b_count <= b_count + data;

  always_ff @(posedge clk or negedge both_rst_n)
    if (!both_rst_n)
      both_copy <= '0;
    else
      both_copy <= b_count;
endmodule
