// Single-port RAM from kit macros or flip-flops

module linkctl_ram #(
  parameter int DEPTH        = 1024,
  parameter int WIDTH        = 64,
  parameter int MACRO_DEPTH  = 1024,
  parameter int MACRO_WIDTH  = 16,
  parameter bit USE_SRAM     = 1
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data
);

  if (USE_SRAM) begin : g_sram
    localparam int COLUMNS     = (WIDTH + MACRO_WIDTH - 1) / MACRO_WIDTH;
    localparam int ROWS        = DEPTH / MACRO_DEPTH;
    localparam int MACRO_AW    = $clog2(MACRO_DEPTH);
    localparam int PADDED      = COLUMNS * MACRO_WIDTH;
    localparam int ROW_AW      = ROWS > 1 ? $clog2(ROWS) : 1;

    logic [PADDED-1:0] padded_data, padded_mask;
    logic [PADDED-1:0] row_data [ROWS];
    logic [ROW_AW-1:0] row, read_row;

    // Mask off the unused top bits of the last column
    assign padded_data = PADDED'(write_data);
    assign padded_mask = PADDED'({WIDTH{1'b1}});
    assign row = ROWS > 1 ? ROW_AW'(address >> MACRO_AW) : '0;

    always_ff @(posedge clk) begin
      if (enable && !write)
        read_row <= row;
    end

    assign read_data = WIDTH'(row_data[ROWS > 1 ? read_row : 0]);

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic selected;
      assign selected = enable && (ROWS == 1 || row == ROW_AW'(r));

      for (genvar c = 0; c < COLUMNS; c++) begin : g_column
        logic [MACRO_WIDTH-1:0] din, mask, dout;
        logic [MACRO_AW-1:0]    macro_address;

        assign din  = padded_data[c*MACRO_WIDTH +: MACRO_WIDTH];
        assign mask = padded_mask[c*MACRO_WIDTH +: MACRO_WIDTH];
        assign macro_address = address[MACRO_AW-1:0];
        assign row_data[r][c*MACRO_WIDTH +: MACRO_WIDTH] = dout;

        if (MACRO_DEPTH == 1024 && MACRO_WIDTH == 16) begin : g_1024x16
          RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
            .A_CLK(clk), .A_MEN(selected), .A_WEN(selected && write), .A_REN(selected && !write),
            .A_ADDR(macro_address), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(mask),
            .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
            .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
          );
        end else if (MACRO_DEPTH == 512 && MACRO_WIDTH == 32) begin : g_512x32
          RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
            .A_CLK(clk), .A_MEN(selected), .A_WEN(selected && write), .A_REN(selected && !write),
            .A_ADDR(macro_address), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(mask),
            .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
            .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
          );
        end else if (MACRO_DEPTH == 256 && MACRO_WIDTH == 32) begin : g_256x32
          RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
            .A_CLK(clk), .A_MEN(selected), .A_WEN(selected && write), .A_REN(selected && !write),
            .A_ADDR(macro_address), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(mask),
            .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
            .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
          );
        end else begin : g_256x16
          RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
            .A_CLK(clk), .A_MEN(selected), .A_WEN(selected && write), .A_REN(selected && !write),
            .A_ADDR(macro_address), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(mask),
            .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
            .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
          );
        end
      end
    end

  end else begin : g_flops
    logic [WIDTH-1:0] storage [DEPTH];

    // Hold the last read word, as the macros do
    always_ff @(posedge clk) begin
      if (enable && write)
        storage[address] <= write_data;
      if (enable && !write)
        read_data <= storage[address];
    end
  end

endmodule
