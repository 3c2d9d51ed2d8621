// Statistics counters

module pswitch_stats #(
  parameter int PORTS = 16,
  parameter int WIDTH = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [PORTS-1:0]       taken,
  input  logic [PORTS-1:0]       delivered,
  input  logic [PORTS-1:0]       in_stall,
  input  logic [PORTS-1:0]       out_stall,
  input  logic [PORTS*PORTS-1:0] matched,
  input  logic [PORTS*WIDTH-1:0] delivered_data,

  input  logic [15:0]            address,
  output logic [31:0]            data
);

  localparam int PAIRS     = PORTS * PORTS;
  localparam int REGISTERS = 4 * PORTS + PAIRS + 1;
  localparam int INDEX_BITS = $clog2(REGISTERS);

  logic [31:0] counter [REGISTERS-1];

  // Register the events, so that no port or allocator path reaches a counter
  logic [REGISTERS-2:0] events;
  logic [31:0]          term [PORTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      events <= '0;
    else
      events <= {matched, out_stall, in_stall, delivered, taken};
  end

  for (genvar j = 0; j < PORTS; j++) begin : g_term
    always_ff @(posedge clk)
      term[j] <= delivered_data[j*WIDTH +: 32] ^ delivered_data[j*WIDTH+32 +: 32];
  end

  // Port and pair counters
  for (genvar r = 0; r < REGISTERS - 1; r++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        counter[r] <= '0;
      else if (events[r])
        counter[r] <= counter[r] + 1'b1;
    end
  end

  // Signature of each output port, shifted and folded with each flit that leaves it
  logic [31:0] signature [PORTS];

  for (genvar j = 0; j < PORTS; j++) begin : g_signature
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        signature[j] <= '0;
      else if (events[PORTS + j])
        signature[j] <= {signature[j][30:0], signature[j][31] ^ signature[j][21] ^ signature[j][1] ^ signature[j][0]}
                        ^ term[j];
    end
  end

  logic [31:0] signature_all;

  always_comb begin
    signature_all = '0;
    for (int j = 0; j < PORTS; j++)
      signature_all = signature_all ^ signature[j];
  end

  // Read port
  // The address is registered before the selection, so that neither the port's budget nor the
  // selection across every counter of the die limits the clock.
  logic [15:0] address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      address_q <= '0;
    else
      address_q <= address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data <= '0;
    else if (address_q < 16'(REGISTERS - 1))
      data <= counter[INDEX_BITS'(address_q)];
    else if (address_q == 16'(REGISTERS - 1))
      data <= signature_all;
    else
      data <= '0;
  end

endmodule
