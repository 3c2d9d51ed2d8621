// Counter under one reset
module same_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [3:0] data,
  output logic [3:0] count,
  output logic [3:0] total
);
  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      total <= '0;
    end else begin
      if (start)
        running <= 1'b1;
      if (running)
        count <= count + 4'd1;
      total <= total + (data & count);
    end
endmodule
