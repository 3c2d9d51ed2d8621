// Toggle-handshake word crossing

module linkctl_mailbox #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] held;
  logic             request, request_synced;
  logic             acknowledge, acknowledge_synced;

  // Capture a fresh word whenever the last one has been taken
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      held    <= RESET_VALUE;
      request <= 1'b0;
    end else if (request == acknowledge_synced) begin
      held    <= src_data;
      request <= ~request;
    end
  end

  linkctl_sync u_request_sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .async_in(request), .sync_out(request_synced)
  );

  // Take the held word once its request has been synchronized
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data    <= RESET_VALUE;
      acknowledge <= 1'b0;
    end else if (request_synced != acknowledge) begin
      dst_data    <= held;
      acknowledge <= request_synced;
    end
  end

  linkctl_sync u_acknowledge_sync (
    .clk(src_clk), .rst_n(src_rst_n), .async_in(acknowledge), .sync_out(acknowledge_synced)
  );

endmodule
