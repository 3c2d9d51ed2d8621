// Link controller definitions

package linkctl_pkg;

  // Frame kinds
  localparam logic [1:0] KIND_RESERVED = 2'b00;
  localparam logic [1:0] KIND_DATA     = 2'b01;
  localparam logic [1:0] KIND_ACK      = 2'b10;
  localparam logic [1:0] KIND_NAK      = 2'b11;

  localparam int CRC_BITS = 32;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

endpackage
