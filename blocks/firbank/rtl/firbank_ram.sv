// Single-port RAM from kit macros

module firbank_ram #(
  parameter int DEPTH       = 512,
  parameter int WIDTH       = 128,
  parameter int MACRO_WIDTH = 64,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [WIDTH-1:0]        write_mask,
  output logic [WIDTH-1:0]        read_data
);

  localparam int COLUMNS = WIDTH / MACRO_WIDTH;

  logic read;

  assign read = enable && !write;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [MACRO_WIDTH-1:0] din, mask, dout;

    assign din  = write_data[c*MACRO_WIDTH +: MACRO_WIDTH];
    assign mask = write_mask[c*MACRO_WIDTH +: MACRO_WIDTH];
    assign read_data[c*MACRO_WIDTH +: MACRO_WIDTH] = dout;

    if (DEPTH == 512 && MACRO_WIDTH == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(enable && write), .A_REN(read),
        .A_ADDR(address), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(mask),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
      );
    end else if (DEPTH == 1024 && MACRO_WIDTH == 32) begin : g_1024x32
      RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(enable && write), .A_REN(read),
        .A_ADDR(address), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(mask),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
      );
    end else if (DEPTH == 1024 && MACRO_WIDTH == 16) begin : g_1024x16
      RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(enable && write), .A_REN(read),
        .A_ADDR(address), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(mask),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
      );
    end else begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(enable && write), .A_REN(read),
        .A_ADDR(address), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(mask),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
      );
    end
  end

endmodule
