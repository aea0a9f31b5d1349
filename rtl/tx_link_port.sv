module tx_link_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ltx_valid,
  input  logic [31:0] ltx_data,
  input  logic        ltx_prim,
  output logic        ltx_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_prim,
  input  logic        out_ready
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_prim;
  logic        accept;
  logic        out_load;

  assign accept = ltx_valid && ltx_ready;
  assign out_load = !out_valid || out_ready;

  // output register and skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_prim <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_prim <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid || accept;
        out_data <= skid_valid ? skid_data : ltx_data;
        out_prim <= skid_valid ? skid_prim : ltx_prim;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end

      if (!skid_valid) begin
        skid_data <= ltx_data;
        skid_prim <= ltx_prim;
      end
    end
  end

  // ready from the next state of the skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ltx_ready <= 1'b0;
    end else begin
      ltx_ready <= out_load || !(skid_valid || accept);
    end
  end

endmodule
