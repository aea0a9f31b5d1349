module tx_relay #(
  parameter int STATIONS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_enable,

  // tile transmit port
  input  logic        port_valid,
  input  logic [31:0] port_data,
  input  logic        port_prim,
  output logic        port_ready,

  // lane transmit port
  output logic        lane_valid,
  output logic [31:0] lane_data,
  output logic        lane_prim,
  input  logic        lane_ready,
  input  logic        lane_flush
);

  // enable copy and flush status. the lane holds its flush for at least four cycles, longer than
  // these two stages, so the stations are empty before its ready returns.
  logic       enabled;
  logic [1:0] flush_stage;
  logic       flushing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      flush_stage <= 2'b00;
    end else begin
      enabled <= lane_enable;
      flush_stage <= {flush_stage[0], lane_flush};
    end
  end

  assign flushing = !enabled | flush_stage[1];

  // group count at the tile port
  logic       port_accept;
  logic [1:0] group_count;
  logic [1:0] group_count_next;
  logic       discard;

  assign port_accept = port_valid & port_ready;
  assign group_count_next = group_count + {1'b0, port_accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= 2'd0;
      discard <= 1'b0;
    end else begin
      group_count <= group_count_next;
      if (flushing) begin
        discard <= group_count_next != 2'd0;
      end else if (group_count_next == 2'd0) begin
        discard <= 1'b0;
      end
    end
  end

  // relay stations
  logic [STATIONS-1:0]       in_valid;
  logic [STATIONS-1:0][32:0] in_payload;
  logic [STATIONS-1:0]       out_ready;
  logic [STATIONS-1:0]       main_valid;
  logic [STATIONS-1:0][32:0] main_payload;
  logic [STATIONS-1:0]       skid_valid;
  logic [STATIONS-1:0][32:0] skid_payload;
  logic [STATIONS-1:0]       skid_next;

  assign in_valid[0] = port_accept & !discard & !flushing;
  assign in_payload[0] = {port_prim, port_data};

  for (genvar station = 0; station < STATIONS; station++) begin : g_station
    logic take_input;
    logic main_free;

    if (station == STATIONS - 1) begin : g_last
      assign out_ready[station] = lane_ready & enabled;
    end else begin : g_link
      assign out_ready[station] = !skid_valid[station + 1];
      assign in_valid[station + 1] = main_valid[station];
      assign in_payload[station + 1] = main_payload[station];
    end

    assign take_input = in_valid[station] & !skid_valid[station];
    assign main_free = !main_valid[station] | out_ready[station];
    assign skid_next[station] = !flushing & !main_free & (skid_valid[station] | take_input);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid[station] <= 1'b0;
        skid_valid[station] <= 1'b0;
        main_payload[station] <= '0;
        skid_payload[station] <= '0;
      end else begin
        main_valid[station] <= !flushing & (!main_free | skid_valid[station] | take_input);
        skid_valid[station] <= skid_next[station];
        if (main_free) begin
          main_payload[station] <= skid_valid[station] ? skid_payload[station] : in_payload[station];
        end
        if (take_input) begin
          skid_payload[station] <= in_payload[station];
        end
      end
    end
  end

  assign lane_valid = main_valid[STATIONS - 1];
  assign {lane_prim, lane_data} = main_payload[STATIONS - 1];

  // registered ready at the tile port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= !flushing & !skid_next[0];
    end
  end

endmodule
