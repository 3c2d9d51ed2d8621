// Gray-pointer clock-crossing FIFO

module linkctl_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_valid,
  output logic                     wr_ready,
  input  logic [WIDTH-1:0]         wr_data,

  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  output logic                     rd_valid,
  input  logic                     rd_pop,
  output logic [WIDTH-1:0]         rd_data,
  output logic [$clog2(DEPTH):0]   rd_count
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    value[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];
  logic [AW:0]      wr_ptr, wr_gray, wr_gray_synced;
  logic [AW:0]      rd_ptr, rd_gray, rd_gray_synced;
  logic [AW:0]      rd_ptr_at_writer, wr_ptr_at_reader;

  // Write side
  assign rd_ptr_at_writer = from_gray(rd_gray_synced);
  assign wr_ready = wr_rst_n && (wr_ptr - rd_ptr_at_writer) != (AW+1)'(DEPTH);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready)
      storage[wr_ptr[AW-1:0]] <= wr_data;
  end

  linkctl_sync #(.WIDTH(AW+1)) u_rd_gray_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .async_in(rd_gray), .sync_out(rd_gray_synced)
  );

  // Read side
  assign wr_ptr_at_reader = from_gray(wr_gray_synced);
  assign rd_count = wr_ptr_at_reader - rd_ptr;
  assign rd_valid = rd_rst_n && rd_count != '0;
  assign rd_data  = storage[rd_ptr[AW-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_ptr  <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
  end

  linkctl_sync #(.WIDTH(AW+1)) u_wr_gray_sync (
    .clk(rd_clk), .rst_n(rd_rst_n), .async_in(wr_gray), .sync_out(wr_gray_synced)
  );

endmodule
