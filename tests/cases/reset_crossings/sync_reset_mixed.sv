// Synchronous reset from a port that also clears a flag asynchronously
module sync_reset_mixed (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [3:0] data,
  output logic       alive,
  output logic [3:0] count,
  output logic [3:0] hold
);
  logic meta_n;
  logic rst_sync_n;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      alive <= 1'b0;
    else
      alive <= 1'b1;

  // Sample the port on two edges with no clear
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    rst_sync_n <= meta_n;
  end

  always_ff @(posedge clk)
    if (!rst_sync_n)
      count <= '0;
    else
      count <= count + 4'd1;

  always_ff @(posedge clk)
    if (rst_sync_n & load)
      hold <= data;
endmodule
