module rx_descrambler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [129:0] in_packet,
  output logic         out_valid,
  output logic         out_second,
  output logic [129:0] out_packet
);

  logic [127:0] keystream;

  assign keystream = in_first ? pcs_pkg::KEYSTREAM[255:128] : pcs_pkg::KEYSTREAM[127:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_second <= 1'b0;
      out_packet <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_second <= !in_first;
        out_packet <= {in_packet[129:128], in_packet[127:0] ^ keystream};
      end
    end
  end

endmodule
