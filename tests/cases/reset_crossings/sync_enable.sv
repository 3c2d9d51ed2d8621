// Synchronized reset release in another register's enable
module sync_enable (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       other_rst_n,
  input  logic       load,
  input  logic [3:0] data,
  output logic [3:0] hold,
  output logic [3:0] kept
);
  logic meta_n;
  logic rst_sync_n;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta_n <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      rst_sync_n <= meta_n;
    end

  // Load registers that rst_n does not clear
  always_ff @(posedge clk)
    if (rst_sync_n & load)
      hold <= data;

  always_ff @(posedge clk or negedge other_rst_n)
    if (!other_rst_n)
      kept <= '0;
    else if (rst_sync_n & load)
      kept <= data;
endmodule
