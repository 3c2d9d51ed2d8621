// Reset synchronizer

module firbank_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= async_rst_n;
    rst_n <= stage;
  end

endmodule
