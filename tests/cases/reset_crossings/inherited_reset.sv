// Registers cleared by a synchronized reset
module inherited_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] data,
  output logic [3:0] mode,
  output logic [3:0] count,
  output logic [3:0] copy
);
  logic meta_n;
  logic rst_sync_n;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta_n <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      rst_sync_n <= meta_n;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      mode <= '0;
    else
      mode <= data;

  // Clear count through the synchronizer, so rst_n still clears it
  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n)
      count <= '0;
    else
      count <= count + mode;

  always_ff @(posedge clk)
    copy <= count;
endmodule
