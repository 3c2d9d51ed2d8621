// Fully synchronous reset
module sync_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [3:0] data,
  output logic [3:0] count,
  output logic [3:0] hold
);
  logic meta_n;
  logic rst_sync_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    rst_sync_n <= meta_n;
  end

  // Use the synchronized reset as a synchronous clear and as an enable
  always_ff @(posedge clk)
    if (!rst_sync_n)
      count <= '0;
    else
      count <= count + 4'd1;

  always_ff @(posedge clk)
    if (rst_sync_n & load)
      hold <= data;
endmodule
