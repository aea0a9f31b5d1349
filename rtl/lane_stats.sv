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
  logic             sample;
  logic [4:0]       delay;

  assign increment = event_stage[EVENT_STAGES - 1][4:0];

  // a clear lands one core cycle after the cfg edge that captures read data, so the event
  // applied at that edge is carried into the cleared value instead of being lost
  logic [4:0] increment_last;
  logic       sample_last;
  logic [4:0] delay_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_last <= '0;
      sample_last <= 1'b0;
      delay_last <= '0;
    end else begin
      increment_last <= increment;
      sample_last <= sample;
      delay_last <= delay;
    end
  end

  for (genvar counter = 0; counter < 5; counter++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[counter] <= 16'd0;
      end else if (clear[counter]) begin
        count[counter] <= 16'(increment_last[counter]) + 16'(increment[counter]);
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
  assign sample = event_stage[EVENT_STAGES - 1][5];
  assign delay = time_count - time_stage[EVENT_STAGES - 1] - 5'(CAPTURE_OFFSET + EVENT_STAGES);

  // reset values updated with the samples of this cycle and the last
  logic [4:0] lowest;
  logic [4:0] highest;

  always_comb begin
    lowest = 5'd31;
    highest = 5'd0;
    if (sample_last) begin
      lowest = delay_last;
      highest = delay_last;
    end
    if (sample && delay < lowest) begin
      lowest = delay;
    end
    if (sample && delay > highest) begin
      highest = delay;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_minimum <= 5'd31;
      delay_maximum <= 5'd0;
    end else if (clear[5]) begin
      delay_minimum <= lowest;
      delay_maximum <= highest;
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
