package pcs_pkg;

  // elastic buffer sizing: receive entries are packets, transmit entries codewords
  localparam int DEPTH = 8;
  localparam int RX_BUFFER_ENTRIES = DEPTH;
  localparam int TX_BUFFER_ENTRIES = DEPTH / 2;

  localparam int LANES = 8;
  localparam int SERDES_WIDTH = 30;
  localparam int PACKET_WIDTH = 130;
  localparam int LINE_PACKET_WIDTH = 150;
  localparam int CODEWORD_WIDTH = 300;
  localparam int SYNDROME_WIDTH = 40;
  localparam int TIME_WIDTH = 5;

  localparam logic [1:0] HEADER_PRIMITIVE = 2'b01;
  localparam logic [1:0] HEADER_DATA = 2'b10;
  localparam logic [1:0] HEADER_UNCORRECTABLE = 2'b11;

  localparam logic [31:0] IDLE_DWORD = 32'h7E7E7E7E;

  // fixed receive latency, buffer read of packet B to packet A at the port
  localparam int RX_LATENCY = 22;

  `include "pcs_constants.svh"

endpackage
