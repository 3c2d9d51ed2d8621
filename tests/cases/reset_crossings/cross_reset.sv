// Register under one reset fed from another reset's register
module cross_reset (
  input  logic       clk,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic [3:0] data,
  output logic [3:0] b_count,
  output logic [3:0] a_copy
);
  always_ff @(posedge clk or negedge rst_b_n)
    if (!rst_b_n)
      b_count <= '0;
    else
      b_count <= b_count + data;

  always_ff @(posedge clk or negedge rst_a_n)
    if (!rst_a_n)
      a_copy <= '0;
    else
      a_copy <= b_count;
endmodule
