module rs_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [259:0] in_data,
  output logic         out_valid,
  output logic [299:0] out_codeword
);

  // six slices keep either stage within five XOR2 levels for the present masks
  localparam int SLICES = 6;
  localparam int SLICE_WIDTH = 44;
  localparam int PADDED_WIDTH = SLICES * SLICE_WIDTH;

  logic [39:0][PADDED_WIDTH-1:0] masked_data;
  logic                          stage_valid;
  logic [259:0]                  stage_data;
  logic [39:0][SLICES-1:0]       partial;
  logic [39:0]                   parity;

  always_comb begin
    for (int j = 0; j < 40; j++) begin
      masked_data[j] = PADDED_WIDTH'(in_data & pcs_pkg::PARITY_MASK[j]);
    end
  end

  // partial parities per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data <= '0;
      partial <= '0;
    end else begin
      stage_valid <= in_valid;
      stage_data <= in_data;
      for (int j = 0; j < 40; j++) begin
        for (int s = 0; s < SLICES; s++) begin
          partial[j][s] <= ^masked_data[j][s * SLICE_WIDTH +: SLICE_WIDTH];
        end
      end
    end
  end

  // parity symbols and line packets
  always_comb begin
    for (int j = 0; j < 40; j++) begin
      parity[j] = ^partial[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_codeword <= '0;
    end else begin
      out_valid <= stage_valid;
      out_codeword <= {stage_data[259:130], parity[39:20], stage_data[129:0], parity[19:0]};
    end
  end

endmodule
