module rx_release #(
  parameter logic [2:0] LANE = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_enable,

  // syndromes from the lane, cycle 1
  input  logic         syndrome_valid,
  input  logic [39:0]  syndrome,
  input  logic [4:0]   syndrome_time,

  // decoder request, cycle 2
  output logic         decode_valid,
  output logic [39:0]  decode_syndrome,

  // decoder result
  input  logic         result_valid,
  input  logic [2:0]   result_lane,
  input  logic         result_uncorrectable,
  input  logic [1:0]   result_error_count,
  input  logic [4:0]   result_position0,
  input  logic [9:0]   result_value0,
  input  logic [4:0]   result_position1,
  input  logic [9:0]   result_value1,

  // packet buffer
  output logic         read_request,
  input  logic [129:0] read_data,
  input  logic         read_direct,
  input  logic [129:0] read_hold,

  // receive port
  output logic         port_valid,
  output logic [129:0] port_data,

  // statistics, in the cycle packet a is in the port register
  output logic         stats_codeword,
  output logic         stats_corrected,
  output logic         stats_uncorrectable,
  output logic [4:0]   stats_time,
  output logic         stats_header_error
);

  // packet a is corrected in cycle 19 and passes the corrected (20), transport (21) and port (22)
  // registers. the bank reads both packets in the four cycles after the request in cycle 14.
  localparam int CORRECT_CYCLE = pcs_pkg::RX_LATENCY - 3;
  localparam int READ_CYCLE = CORRECT_CYCLE - 5;
  localparam int TIME_COPY_CYCLE = READ_CYCLE - 1;

  logic enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= lane_enable;
    end
  end

  // decoder request, cycle 2
  logic       request_valid;
  logic [4:0] request_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      decode_syndrome <= '0;
      request_time <= 5'd0;
    end else begin
      request_valid <= syndrome_valid & enabled;
      decode_syndrome <= syndrome;
      if (syndrome_valid) begin
        request_time <= syndrome_time;
      end
    end
  end

  assign decode_valid = request_valid;

  // fixed timeline from the request, cycles 3 to 19
  logic [CORRECT_CYCLE:3] timeline;

  always_ff @(posedge clk) begin
    if (!rst_n || !enabled) begin
      timeline <= '0;
    end else begin
      timeline <= {timeline[CORRECT_CYCLE-1:3], request_valid};
    end
  end

  assign read_request = timeline[READ_CYCLE];

  // the next codeword reaches cycle 2 at the earliest in this one's cycle 14
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_time <= 5'd0;
    end else if (timeline[TIME_COPY_CYCLE]) begin
      stats_time <= request_time;
    end
  end

  // result register, cycles 10 to 17
  logic       decision_uncorrectable;
  logic [1:0] decision_error_count;
  logic [4:0] decision_position0;
  logic [9:0] decision_value0;
  logic [4:0] decision_position1;
  logic [9:0] decision_value1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_uncorrectable <= 1'b0;
      decision_error_count <= 2'd0;
      decision_position0 <= 5'd0;
      decision_value0 <= 10'd0;
      decision_position1 <= 5'd0;
      decision_value1 <= 10'd0;
    end else if (result_valid && result_lane == LANE) begin
      decision_uncorrectable <= result_uncorrectable;
      decision_error_count <= result_error_count;
      decision_position0 <= result_position0;
      decision_value0 <= result_value0;
      decision_position1 <= result_position1;
      decision_value1 <= result_value1;
    end
  end

  // correction, a in cycle 19 and b in cycle 20
  logic         corrected_valid;
  logic         corrected_first;
  logic         correct_a;
  logic         correct_b;
  logic         correct_any;
  logic         mark;
  logic [129:0] packet;
  logic [12:0]  hit0;
  logic [12:0]  hit1;
  logic [129:0] error_mask;
  logic [129:0] packet_fixed;

  assign correct_a = timeline[CORRECT_CYCLE];
  assign correct_b = corrected_valid & corrected_first;
  assign correct_any = correct_a | correct_b;
  assign mark = correct_any & decision_uncorrectable;
  assign packet = ({130{correct_any & read_direct}} & read_data) | ({130{correct_any & !read_direct}} & read_hold);

  // data symbol c_i is packet a symbol i-17 or packet b symbol i-4
  for (genvar symbol = 0; symbol < 13; symbol++) begin : g_symbol
    assign hit0[symbol] = !decision_uncorrectable
                        & ((correct_a & decision_position0 == 5'(symbol + 17))
                         | (correct_b & decision_position0 == 5'(symbol + 4)));
    assign hit1[symbol] = !decision_uncorrectable
                        & ((correct_a & decision_position1 == 5'(symbol + 17))
                         | (correct_b & decision_position1 == 5'(symbol + 4)));
    assign error_mask[10*symbol +: 10] = ({10{hit0[symbol]}} & decision_value0)
                                       | ({10{hit1[symbol]}} & decision_value1);
  end

  assign packet_fixed = packet ^ error_mask;

  // corrected register, cycle 20
  logic [129:0] corrected_data;
  logic         corrected_header_error;
  logic         corrected_repaired;
  logic         corrected_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n || !enabled) begin
      corrected_valid <= 1'b0;
      corrected_first <= 1'b0;
    end else begin
      corrected_valid <= correct_any;
      corrected_first <= correct_a;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_data <= '0;
      corrected_header_error <= 1'b0;
      corrected_repaired <= 1'b0;
      corrected_uncorrectable <= 1'b0;
    end else begin
      corrected_data <= {mark ? pcs_pkg::HEADER_UNCORRECTABLE : packet_fixed[129:128], packet_fixed[127:0]};
      corrected_header_error <= correct_any & !decision_uncorrectable & (packet_fixed[129] == packet_fixed[128]);
      corrected_repaired <= correct_a & !decision_uncorrectable & (decision_error_count != 2'd0);
      corrected_uncorrectable <= correct_a & decision_uncorrectable;
    end
  end

  // transport register, cycle 21
  logic         transport_valid;
  logic         transport_first;
  logic [129:0] transport_data;
  logic         transport_header_error;
  logic         transport_repaired;
  logic         transport_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n || !enabled) begin
      transport_valid <= 1'b0;
      transport_first <= 1'b0;
    end else begin
      transport_valid <= corrected_valid;
      transport_first <= corrected_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_data <= '0;
      transport_header_error <= 1'b0;
      transport_repaired <= 1'b0;
      transport_uncorrectable <= 1'b0;
    end else begin
      transport_data <= corrected_data;
      transport_header_error <= corrected_header_error;
      transport_repaired <= corrected_repaired;
      transport_uncorrectable <= corrected_uncorrectable;
    end
  end

  // port register, cycle 22
  logic port_first;
  logic pair_open;
  logic port_load;

  // once packet A is at the port, packet B follows through a reset or a disable,
  // so the link layer never sees half a codeword
  assign pair_open = port_valid & port_first;
  assign port_load = transport_valid & (enabled | pair_open);

  always_ff @(posedge clk) begin
    if (!rst_n && !pair_open) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_data <= '0;
      stats_codeword <= 1'b0;
      stats_corrected <= 1'b0;
      stats_uncorrectable <= 1'b0;
      stats_header_error <= 1'b0;
    end else begin
      port_valid <= port_load;
      port_first <= port_load & transport_first;
      port_data <= port_load ? transport_data : '0;
      stats_codeword <= port_load & transport_first;
      stats_corrected <= port_load & transport_repaired;
      stats_uncorrectable <= port_load & transport_uncorrectable;
      stats_header_error <= port_load & transport_header_error;
    end
  end

endmodule
