// SRAM address and enable from registers under reset
module sram_address (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
  logic [8:0] address;
  logic       enable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      address <= '0;
      enable <= 1'b0;
    end else begin
      enable <= start;
      if (enable)
        address <= address + 9'd1;
    end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK(clk), .A_MEN(enable), .A_WEN(enable & write), .A_REN(enable & ~write),
    .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(read_data), .A_BM('1),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
  );
endmodule
