module lane_enable_control (
  input  logic clk,
  input  logic rst_n,
  input  logic lane_enable,
  output logic func_rst_n,
  output logic gate_enable
);

  localparam int HOLD_CYCLES = 8;
  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES);

  logic                   gate_open;
  logic                   holding;
  logic [COUNT_WIDTH-1:0] hold_count;

  // every change of state holds the domain reset for HOLD_CYCLES edges of the gated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open <= 1'b1;
      holding <= 1'b1;
      hold_count <= '0;
      func_rst_n <= 1'b0;
    end else if (holding) begin
      if (hold_count == COUNT_WIDTH'(HOLD_CYCLES - 1)) begin
        gate_open <= lane_enable;
        holding <= 1'b0;
        hold_count <= '0;
        func_rst_n <= lane_enable;
      end else begin
        hold_count <= hold_count + 1'b1;
      end
    end else if (gate_open != lane_enable) begin
      gate_open <= 1'b1;
      holding <= 1'b1;
      func_rst_n <= 1'b0;
    end
  end

  // the incoming reset opens the gate before the flops above have left an unknown state
  assign gate_enable = gate_open | !rst_n;

endmodule
