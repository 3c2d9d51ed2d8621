// Reset port in another register's data
module port_in_data (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] x,
  output logic       ready,
  output logic [3:0] gated
);
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= 1'b1;

  always_ff @(posedge clk)
    gated <= x & {4{rst_n}};
endmodule
