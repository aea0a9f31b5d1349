module lane_stats #(
  // time_count minus codeword_time, less the receive delay, when an event is at the inputs
  parameter int CAPTURE_OFFSET = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_enable,
  input  logic [4:0]  time_count,

  // release events, in the cycle packet a is in the port register
  input  logic        codeword,
  input  logic        corrected,
  input  logic        uncorrectable,
  input  logic [4:0]  codeword_time,
  input  logic        header_error,

  // lane status pulses
  input  logic        lock_loss,
  input  logic        prim_mismatch,

  // register clears in address order, corrected in bit 0 to rx delay in bit 5
  input  logic [5:0]  clear,

  output logic [15:0] corrected_count,
  output logic [15:0] uncorrectable_count,
  output logic [15:0] header_error_count,
  output logic [15:0] lock_loss_count,
  output logic [15:0] prim_mismatch_count,
  output logic [4:0]  delay_minimum,
  output logic [4:0]  delay_maximum
);

  // two stages from the ports and the lane to the east end
  localparam int EVENT_STAGES = 2;

  logic enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= lane_enable;
    end
  end

  logic [EVENT_STAGES-1:0][5:0] event_stage;
  logic [EVENT_STAGES-1:0][4:0] time_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_stage <= '0;
      time_stage <= '0;
    end else begin
      event_stage[0] <= {codeword, prim_mismatch & enabled, lock_loss & enabled, header_error, uncorrectable, corrected};
      time_stage[0] <= codeword_time;
      for (int stage = 1; stage < EVENT_STAGES; stage++) begin
        event_stage[stage] <= event_stage[stage - 1];
        time_stage[stage] <= time_stage[stage - 1];
      end
    end
  end

  // saturating counters
  logic [4:0]       increment;
  logic [4:0][15:0] count;

  assign increment = event_stage[EVENT_STAGES - 1][4:0];

  for (genvar counter = 0; counter < 5; counter++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[counter] <= 16'd0;
      end else if (clear[counter]) begin
        count[counter] <= {15'd0, increment[counter]};
      end else if (increment[counter] && count[counter] != 16'hFFFF) begin
        count[counter] <= count[counter] + 16'd1;
      end
    end
  end

  assign corrected_count = count[0];
  assign uncorrectable_count = count[1];
  assign header_error_count = count[2];
  assign lock_loss_count = count[3];
  assign prim_mismatch_count = count[4];

  // receive delay
  logic       sample;
  logic [4:0] delay;

  assign sample = event_stage[EVENT_STAGES - 1][5];
  assign delay = time_count - time_stage[EVENT_STAGES - 1] - 5'(CAPTURE_OFFSET + EVENT_STAGES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_minimum <= 5'd31;
      delay_maximum <= 5'd0;
    end else if (clear[5]) begin
      delay_minimum <= sample ? delay : 5'd31;
      delay_maximum <= sample ? delay : 5'd0;
    end else if (sample) begin
      if (delay < delay_minimum) begin
        delay_minimum <= delay;
      end
      if (delay > delay_maximum) begin
        delay_maximum <= delay;
      end
    end
  end

endmodule
