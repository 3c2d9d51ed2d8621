// Frame CRC-32

module linkctl_crc #(
  parameter int WIDTH = 142
) (
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc
);

  // Shift the word in from its most significant bit, starting from all ones
  always_comb begin
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int i = WIDTH - 1; i >= 0; i--)
      state = {state[30:0], 1'b0} ^ ((state[31] ^ data[i]) ? linkctl_pkg::CRC_POLY : 32'h0);
    crc = ~state;
  end

endmodule
