module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  // asynchronous assertion into the first two stages only
  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // two plain stages so that assertion also reaches functional flops on a clock edge
  logic [1:0] assert_stage;

  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], release_stage[1]};
  end

  // held inactive in scan shift
  assign sync_rst_n = assert_stage[1] | scan_mode;

endmodule
