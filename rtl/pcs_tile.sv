module pcs_tile (
  // core and configuration clocks
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // serdes clocks and resets, one per lane
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_clk4,
  input  logic         rx_clk5,
  input  logic         rx_clk6,
  input  logic         rx_clk7,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         rx_rst_n4,
  input  logic         rx_rst_n5,
  input  logic         rx_rst_n6,
  input  logic         rx_rst_n7,
  input  logic         tx_clk0,
  input  logic         tx_clk1,
  input  logic         tx_clk2,
  input  logic         tx_clk3,
  input  logic         tx_clk4,
  input  logic         tx_clk5,
  input  logic         tx_clk6,
  input  logic         tx_clk7,
  input  logic         tx_rst_n0,
  input  logic         tx_rst_n1,
  input  logic         tx_rst_n2,
  input  logic         tx_rst_n3,
  input  logic         tx_rst_n4,
  input  logic         tx_rst_n5,
  input  logic         tx_rst_n6,
  input  logic         tx_rst_n7,

  // scan: chain 4*i+k is lane i chain k, 32 and 33 the top core chains, 34 the top cfg chain
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out,

  // serdes data
  input  logic [29:0]  sd_rx_data0,
  input  logic [29:0]  sd_rx_data1,
  input  logic [29:0]  sd_rx_data2,
  input  logic [29:0]  sd_rx_data3,
  input  logic [29:0]  sd_rx_data4,
  input  logic [29:0]  sd_rx_data5,
  input  logic [29:0]  sd_rx_data6,
  input  logic [29:0]  sd_rx_data7,
  output logic [29:0]  sd_tx_data0,
  output logic [29:0]  sd_tx_data1,
  output logic [29:0]  sd_tx_data2,
  output logic [29:0]  sd_tx_data3,
  output logic [29:0]  sd_tx_data4,
  output logic [29:0]  sd_tx_data5,
  output logic [29:0]  sd_tx_data6,
  output logic [29:0]  sd_tx_data7,

  // link receive ports
  output logic         lrx_valid0,
  output logic [129:0] lrx_data0,
  output logic         lrx_valid1,
  output logic [129:0] lrx_data1,
  output logic         lrx_valid2,
  output logic [129:0] lrx_data2,
  output logic         lrx_valid3,
  output logic [129:0] lrx_data3,
  output logic         lrx_valid4,
  output logic [129:0] lrx_data4,
  output logic         lrx_valid5,
  output logic [129:0] lrx_data5,
  output logic         lrx_valid6,
  output logic [129:0] lrx_data6,
  output logic         lrx_valid7,
  output logic [129:0] lrx_data7,

  // link transmit ports
  input  logic         ltx_valid0,
  input  logic [31:0]  ltx_data0,
  input  logic         ltx_prim0,
  output logic         ltx_ready0,
  input  logic         ltx_valid1,
  input  logic [31:0]  ltx_data1,
  input  logic         ltx_prim1,
  output logic         ltx_ready1,
  input  logic         ltx_valid2,
  input  logic [31:0]  ltx_data2,
  input  logic         ltx_prim2,
  output logic         ltx_ready2,
  input  logic         ltx_valid3,
  input  logic [31:0]  ltx_data3,
  input  logic         ltx_prim3,
  output logic         ltx_ready3,
  input  logic         ltx_valid4,
  input  logic [31:0]  ltx_data4,
  input  logic         ltx_prim4,
  output logic         ltx_ready4,
  input  logic         ltx_valid5,
  input  logic [31:0]  ltx_data5,
  input  logic         ltx_prim5,
  output logic         ltx_ready5,
  input  logic         ltx_valid6,
  input  logic [31:0]  ltx_data6,
  input  logic         ltx_prim6,
  output logic         ltx_ready6,
  input  logic         ltx_valid7,
  input  logic [31:0]  ltx_data7,
  input  logic         ltx_prim7,
  output logic         ltx_ready7,

  // axi4-lite configuration port on cfg_clk
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // clock roots
  logic core_root_clk;
  logic cfg_root_clk;

  clock_mux u_core_clock_mux (
    .func_clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_root_clk)
  );

  clock_mux u_cfg_clock_mux (
    .func_clk(cfg_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(cfg_root_clk)
  );

  // resets
  logic core_sync_rst_n;
  logic cfg_sync_rst_n;

  reset_sync u_core_reset_sync (
    .clk(core_root_clk),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(core_sync_rst_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk(cfg_root_clk),
    .async_rst_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(cfg_sync_rst_n)
  );

  // core reset: one register beside the sync, then one per block
  logic       core_reset_n;
  logic [7:0] lane_reset_n;
  logic [7:0] relay_reset_n;
  logic [7:0] release_reset_n;
  logic [7:0] stats_reset_n;
  logic [3:0] bank_reset_n;
  logic       decoder_reset_n;
  logic       regs_reset_n;

  always_ff @(posedge core_root_clk) begin
    core_reset_n <= core_sync_rst_n;
    lane_reset_n <= {8{core_reset_n}};
    relay_reset_n <= {8{core_reset_n}};
    release_reset_n <= {8{core_reset_n}};
    stats_reset_n <= {8{core_reset_n}};
    bank_reset_n <= {4{core_reset_n}};
    decoder_reset_n <= core_reset_n;
    regs_reset_n <= core_reset_n;
  end

  // cycle count
  logic [4:0]      time_count;
  logic [7:0][4:0] ctl_time;
  logic [4:0]      stats_time_count;

  always_ff @(posedge core_root_clk) begin
    if (!core_reset_n) begin
      time_count <= 5'd0;
      ctl_time <= '0;
      stats_time_count <= 5'd0;
    end else begin
      time_count <= time_count + 5'd1;
      ctl_time <= {8{time_count}};
      stats_time_count <= time_count;
    end
  end

  // lane enable from the east end, two stages and then a copy in every block
  logic [7:0] lane_enable;
  logic [7:0] enable_stage1;
  logic [7:0] enable_stage2;
  logic [7:0] ctl_lane_enable;

  always_ff @(posedge core_root_clk) begin
    if (!core_reset_n) begin
      enable_stage1 <= 8'd0;
      enable_stage2 <= 8'd0;
      ctl_lane_enable <= 8'd0;
    end else begin
      enable_stage1 <= lane_enable;
      enable_stage2 <= enable_stage1;
      ctl_lane_enable <= enable_stage2;
    end
  end

  // lock status toward the east end
  logic [7:0] sts_packet_lock;
  logic [7:0] sts_codeword_lock;
  logic [7:0] packet_lock_stage1;
  logic [7:0] packet_lock_stage2;
  logic [7:0] codeword_lock_stage1;
  logic [7:0] codeword_lock_stage2;

  always_ff @(posedge core_root_clk) begin
    if (!core_reset_n) begin
      packet_lock_stage1 <= 8'd0;
      packet_lock_stage2 <= 8'd0;
      codeword_lock_stage1 <= 8'd0;
      codeword_lock_stage2 <= 8'd0;
    end else begin
      packet_lock_stage1 <= sts_packet_lock;
      packet_lock_stage2 <= packet_lock_stage1;
      codeword_lock_stage1 <= sts_codeword_lock;
      codeword_lock_stage2 <= codeword_lock_stage1;
    end
  end

  // lane outputs and relay side of the lane transmit ports
  logic [7:0]        lane_ltx_valid;
  logic [7:0][31:0]  lane_ltx_data;
  logic [7:0]        lane_ltx_prim;
  logic [7:0]        lane_ltx_ready;
  logic [7:0]        rxp_valid;
  logic [7:0][129:0] rxp_data;
  logic [7:0]        rxp_second;
  logic [7:0]        rxs_valid;
  logic [7:0][39:0]  rxs_syndrome;
  logic [7:0][4:0]   rxs_time;
  logic [7:0]        sts_lock_loss;
  logic [7:0]        sts_prim_mismatch;
  logic [7:0]        sts_tx_flush;

  // lanes
  pcs_lane u_lane0 (
    .core_clk(core_clk),
    .rx_clk(rx_clk0),
    .tx_clk(tx_clk0),
    .scan_clk(scan_clk),
    .core_rst_n(lane_reset_n[0]),
    .rx_rst_n(rx_rst_n0),
    .tx_rst_n(tx_rst_n0),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .sd_rx_data(sd_rx_data0),
    .sd_tx_data(sd_tx_data0),
    .ltx_valid(lane_ltx_valid[0]),
    .ltx_data(lane_ltx_data[0]),
    .ltx_prim(lane_ltx_prim[0]),
    .ltx_ready(lane_ltx_ready[0]),
    .rxp_valid(rxp_valid[0]),
    .rxp_data(rxp_data[0]),
    .rxp_second(rxp_second[0]),
    .rxs_valid(rxs_valid[0]),
    .rxs_syndrome(rxs_syndrome[0]),
    .rxs_time(rxs_time[0]),
    .ctl_lane_enable(ctl_lane_enable[0]),
    .ctl_time(ctl_time[0]),
    .sts_packet_lock(sts_packet_lock[0]),
    .sts_codeword_lock(sts_codeword_lock[0]),
    .sts_lock_loss(sts_lock_loss[0]),
    .sts_prim_mismatch(sts_prim_mismatch[0]),
    .sts_tx_flush(sts_tx_flush[0])
  );

  pcs_lane u_lane1 (
    .core_clk(core_clk),
    .rx_clk(rx_clk1),
    .tx_clk(tx_clk1),
    .scan_clk(scan_clk),
    .core_rst_n(lane_reset_n[1]),
    .rx_rst_n(rx_rst_n1),
    .tx_rst_n(tx_rst_n1),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .sd_rx_data(sd_rx_data1),
    .sd_tx_data(sd_tx_data1),
    .ltx_valid(lane_ltx_valid[1]),
    .ltx_data(lane_ltx_data[1]),
    .ltx_prim(lane_ltx_prim[1]),
    .ltx_ready(lane_ltx_ready[1]),
    .rxp_valid(rxp_valid[1]),
    .rxp_data(rxp_data[1]),
    .rxp_second(rxp_second[1]),
    .rxs_valid(rxs_valid[1]),
    .rxs_syndrome(rxs_syndrome[1]),
    .rxs_time(rxs_time[1]),
    .ctl_lane_enable(ctl_lane_enable[1]),
    .ctl_time(ctl_time[1]),
    .sts_packet_lock(sts_packet_lock[1]),
    .sts_codeword_lock(sts_codeword_lock[1]),
    .sts_lock_loss(sts_lock_loss[1]),
    .sts_prim_mismatch(sts_prim_mismatch[1]),
    .sts_tx_flush(sts_tx_flush[1])
  );

  pcs_lane u_lane2 (
    .core_clk(core_clk),
    .rx_clk(rx_clk2),
    .tx_clk(tx_clk2),
    .scan_clk(scan_clk),
    .core_rst_n(lane_reset_n[2]),
    .rx_rst_n(rx_rst_n2),
    .tx_rst_n(tx_rst_n2),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .sd_rx_data(sd_rx_data2),
    .sd_tx_data(sd_tx_data2),
    .ltx_valid(lane_ltx_valid[2]),
    .ltx_data(lane_ltx_data[2]),
    .ltx_prim(lane_ltx_prim[2]),
    .ltx_ready(lane_ltx_ready[2]),
    .rxp_valid(rxp_valid[2]),
    .rxp_data(rxp_data[2]),
    .rxp_second(rxp_second[2]),
    .rxs_valid(rxs_valid[2]),
    .rxs_syndrome(rxs_syndrome[2]),
    .rxs_time(rxs_time[2]),
    .ctl_lane_enable(ctl_lane_enable[2]),
    .ctl_time(ctl_time[2]),
    .sts_packet_lock(sts_packet_lock[2]),
    .sts_codeword_lock(sts_codeword_lock[2]),
    .sts_lock_loss(sts_lock_loss[2]),
    .sts_prim_mismatch(sts_prim_mismatch[2]),
    .sts_tx_flush(sts_tx_flush[2])
  );

  pcs_lane u_lane3 (
    .core_clk(core_clk),
    .rx_clk(rx_clk3),
    .tx_clk(tx_clk3),
    .scan_clk(scan_clk),
    .core_rst_n(lane_reset_n[3]),
    .rx_rst_n(rx_rst_n3),
    .tx_rst_n(tx_rst_n3),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .sd_rx_data(sd_rx_data3),
    .sd_tx_data(sd_tx_data3),
    .ltx_valid(lane_ltx_valid[3]),
    .ltx_data(lane_ltx_data[3]),
    .ltx_prim(lane_ltx_prim[3]),
    .ltx_ready(lane_ltx_ready[3]),
    .rxp_valid(rxp_valid[3]),
    .rxp_data(rxp_data[3]),
    .rxp_second(rxp_second[3]),
    .rxs_valid(rxs_valid[3]),
    .rxs_syndrome(rxs_syndrome[3]),
    .rxs_time(rxs_time[3]),
    .ctl_lane_enable(ctl_lane_enable[3]),
    .ctl_time(ctl_time[3]),
    .sts_packet_lock(sts_packet_lock[3]),
    .sts_codeword_lock(sts_codeword_lock[3]),
    .sts_lock_loss(sts_lock_loss[3]),
    .sts_prim_mismatch(sts_prim_mismatch[3]),
    .sts_tx_flush(sts_tx_flush[3])
  );

  pcs_lane u_lane4 (
    .core_clk(core_clk),
    .rx_clk(rx_clk4),
    .tx_clk(tx_clk4),
    .scan_clk(scan_clk),
    .core_rst_n(lane_reset_n[4]),
    .rx_rst_n(rx_rst_n4),
    .tx_rst_n(tx_rst_n4),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .sd_rx_data(sd_rx_data4),
    .sd_tx_data(sd_tx_data4),
    .ltx_valid(lane_ltx_valid[4]),
    .ltx_data(lane_ltx_data[4]),
    .ltx_prim(lane_ltx_prim[4]),
    .ltx_ready(lane_ltx_ready[4]),
    .rxp_valid(rxp_valid[4]),
    .rxp_data(rxp_data[4]),
    .rxp_second(rxp_second[4]),
    .rxs_valid(rxs_valid[4]),
    .rxs_syndrome(rxs_syndrome[4]),
    .rxs_time(rxs_time[4]),
    .ctl_lane_enable(ctl_lane_enable[4]),
    .ctl_time(ctl_time[4]),
    .sts_packet_lock(sts_packet_lock[4]),
    .sts_codeword_lock(sts_codeword_lock[4]),
    .sts_lock_loss(sts_lock_loss[4]),
    .sts_prim_mismatch(sts_prim_mismatch[4]),
    .sts_tx_flush(sts_tx_flush[4])
  );

  pcs_lane u_lane5 (
    .core_clk(core_clk),
    .rx_clk(rx_clk5),
    .tx_clk(tx_clk5),
    .scan_clk(scan_clk),
    .core_rst_n(lane_reset_n[5]),
    .rx_rst_n(rx_rst_n5),
    .tx_rst_n(tx_rst_n5),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .sd_rx_data(sd_rx_data5),
    .sd_tx_data(sd_tx_data5),
    .ltx_valid(lane_ltx_valid[5]),
    .ltx_data(lane_ltx_data[5]),
    .ltx_prim(lane_ltx_prim[5]),
    .ltx_ready(lane_ltx_ready[5]),
    .rxp_valid(rxp_valid[5]),
    .rxp_data(rxp_data[5]),
    .rxp_second(rxp_second[5]),
    .rxs_valid(rxs_valid[5]),
    .rxs_syndrome(rxs_syndrome[5]),
    .rxs_time(rxs_time[5]),
    .ctl_lane_enable(ctl_lane_enable[5]),
    .ctl_time(ctl_time[5]),
    .sts_packet_lock(sts_packet_lock[5]),
    .sts_codeword_lock(sts_codeword_lock[5]),
    .sts_lock_loss(sts_lock_loss[5]),
    .sts_prim_mismatch(sts_prim_mismatch[5]),
    .sts_tx_flush(sts_tx_flush[5])
  );

  pcs_lane u_lane6 (
    .core_clk(core_clk),
    .rx_clk(rx_clk6),
    .tx_clk(tx_clk6),
    .scan_clk(scan_clk),
    .core_rst_n(lane_reset_n[6]),
    .rx_rst_n(rx_rst_n6),
    .tx_rst_n(tx_rst_n6),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .sd_rx_data(sd_rx_data6),
    .sd_tx_data(sd_tx_data6),
    .ltx_valid(lane_ltx_valid[6]),
    .ltx_data(lane_ltx_data[6]),
    .ltx_prim(lane_ltx_prim[6]),
    .ltx_ready(lane_ltx_ready[6]),
    .rxp_valid(rxp_valid[6]),
    .rxp_data(rxp_data[6]),
    .rxp_second(rxp_second[6]),
    .rxs_valid(rxs_valid[6]),
    .rxs_syndrome(rxs_syndrome[6]),
    .rxs_time(rxs_time[6]),
    .ctl_lane_enable(ctl_lane_enable[6]),
    .ctl_time(ctl_time[6]),
    .sts_packet_lock(sts_packet_lock[6]),
    .sts_codeword_lock(sts_codeword_lock[6]),
    .sts_lock_loss(sts_lock_loss[6]),
    .sts_prim_mismatch(sts_prim_mismatch[6]),
    .sts_tx_flush(sts_tx_flush[6])
  );

  pcs_lane u_lane7 (
    .core_clk(core_clk),
    .rx_clk(rx_clk7),
    .tx_clk(tx_clk7),
    .scan_clk(scan_clk),
    .core_rst_n(lane_reset_n[7]),
    .rx_rst_n(rx_rst_n7),
    .tx_rst_n(tx_rst_n7),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .sd_rx_data(sd_rx_data7),
    .sd_tx_data(sd_tx_data7),
    .ltx_valid(lane_ltx_valid[7]),
    .ltx_data(lane_ltx_data[7]),
    .ltx_prim(lane_ltx_prim[7]),
    .ltx_ready(lane_ltx_ready[7]),
    .rxp_valid(rxp_valid[7]),
    .rxp_data(rxp_data[7]),
    .rxp_second(rxp_second[7]),
    .rxs_valid(rxs_valid[7]),
    .rxs_syndrome(rxs_syndrome[7]),
    .rxs_time(rxs_time[7]),
    .ctl_lane_enable(ctl_lane_enable[7]),
    .ctl_time(ctl_time[7]),
    .sts_packet_lock(sts_packet_lock[7]),
    .sts_codeword_lock(sts_codeword_lock[7]),
    .sts_lock_loss(sts_lock_loss[7]),
    .sts_prim_mismatch(sts_prim_mismatch[7]),
    .sts_tx_flush(sts_tx_flush[7])
  );

  // the flow stitches the top's own chains
  assign scan_out[34:32] = 3'b000;

  // transmit relays, two stations for the lanes under the west half
  tx_relay #(.STATIONS(2)) u_tx_relay0 (
    .clk(core_root_clk),
    .rst_n(relay_reset_n[0]),
    .lane_enable(enable_stage2[0]),
    .port_valid(ltx_valid0),
    .port_data(ltx_data0),
    .port_prim(ltx_prim0),
    .port_ready(ltx_ready0),
    .lane_valid(lane_ltx_valid[0]),
    .lane_data(lane_ltx_data[0]),
    .lane_prim(lane_ltx_prim[0]),
    .lane_ready(lane_ltx_ready[0]),
    .lane_flush(sts_tx_flush[0])
  );

  tx_relay #(.STATIONS(2)) u_tx_relay1 (
    .clk(core_root_clk),
    .rst_n(relay_reset_n[1]),
    .lane_enable(enable_stage2[1]),
    .port_valid(ltx_valid1),
    .port_data(ltx_data1),
    .port_prim(ltx_prim1),
    .port_ready(ltx_ready1),
    .lane_valid(lane_ltx_valid[1]),
    .lane_data(lane_ltx_data[1]),
    .lane_prim(lane_ltx_prim[1]),
    .lane_ready(lane_ltx_ready[1]),
    .lane_flush(sts_tx_flush[1])
  );

  tx_relay #(.STATIONS(2)) u_tx_relay2 (
    .clk(core_root_clk),
    .rst_n(relay_reset_n[2]),
    .lane_enable(enable_stage2[2]),
    .port_valid(ltx_valid2),
    .port_data(ltx_data2),
    .port_prim(ltx_prim2),
    .port_ready(ltx_ready2),
    .lane_valid(lane_ltx_valid[2]),
    .lane_data(lane_ltx_data[2]),
    .lane_prim(lane_ltx_prim[2]),
    .lane_ready(lane_ltx_ready[2]),
    .lane_flush(sts_tx_flush[2])
  );

  tx_relay #(.STATIONS(2)) u_tx_relay3 (
    .clk(core_root_clk),
    .rst_n(relay_reset_n[3]),
    .lane_enable(enable_stage2[3]),
    .port_valid(ltx_valid3),
    .port_data(ltx_data3),
    .port_prim(ltx_prim3),
    .port_ready(ltx_ready3),
    .lane_valid(lane_ltx_valid[3]),
    .lane_data(lane_ltx_data[3]),
    .lane_prim(lane_ltx_prim[3]),
    .lane_ready(lane_ltx_ready[3]),
    .lane_flush(sts_tx_flush[3])
  );

  tx_relay #(.STATIONS(1)) u_tx_relay4 (
    .clk(core_root_clk),
    .rst_n(relay_reset_n[4]),
    .lane_enable(enable_stage2[4]),
    .port_valid(ltx_valid4),
    .port_data(ltx_data4),
    .port_prim(ltx_prim4),
    .port_ready(ltx_ready4),
    .lane_valid(lane_ltx_valid[4]),
    .lane_data(lane_ltx_data[4]),
    .lane_prim(lane_ltx_prim[4]),
    .lane_ready(lane_ltx_ready[4]),
    .lane_flush(sts_tx_flush[4])
  );

  tx_relay #(.STATIONS(1)) u_tx_relay5 (
    .clk(core_root_clk),
    .rst_n(relay_reset_n[5]),
    .lane_enable(enable_stage2[5]),
    .port_valid(ltx_valid5),
    .port_data(ltx_data5),
    .port_prim(ltx_prim5),
    .port_ready(ltx_ready5),
    .lane_valid(lane_ltx_valid[5]),
    .lane_data(lane_ltx_data[5]),
    .lane_prim(lane_ltx_prim[5]),
    .lane_ready(lane_ltx_ready[5]),
    .lane_flush(sts_tx_flush[5])
  );

  tx_relay #(.STATIONS(1)) u_tx_relay6 (
    .clk(core_root_clk),
    .rst_n(relay_reset_n[6]),
    .lane_enable(enable_stage2[6]),
    .port_valid(ltx_valid6),
    .port_data(ltx_data6),
    .port_prim(ltx_prim6),
    .port_ready(ltx_ready6),
    .lane_valid(lane_ltx_valid[6]),
    .lane_data(lane_ltx_data[6]),
    .lane_prim(lane_ltx_prim[6]),
    .lane_ready(lane_ltx_ready[6]),
    .lane_flush(sts_tx_flush[6])
  );

  tx_relay #(.STATIONS(1)) u_tx_relay7 (
    .clk(core_root_clk),
    .rst_n(relay_reset_n[7]),
    .lane_enable(enable_stage2[7]),
    .port_valid(ltx_valid7),
    .port_data(ltx_data7),
    .port_prim(ltx_prim7),
    .port_ready(ltx_ready7),
    .lane_valid(lane_ltx_valid[7]),
    .lane_data(lane_ltx_data[7]),
    .lane_prim(lane_ltx_prim[7]),
    .lane_ready(lane_ltx_ready[7]),
    .lane_flush(sts_tx_flush[7])
  );

  // packet buffers
  logic [7:0]        read_request;
  logic [3:0][129:0] read_data;
  logic [7:0]        read_direct;
  logic [7:0][129:0] read_hold;

  packet_buffer u_bank0 (
    .clk(core_root_clk),
    .rst_n(bank_reset_n[0]),
    .lane_enable(enable_stage2[1:0]),
    .packet_valid(rxp_valid[1:0]),
    .packet_data(rxp_data[1:0]),
    .packet_second(rxp_second[1:0]),
    .read_request(read_request[1:0]),
    .read_data(read_data[0]),
    .read_direct(read_direct[1:0]),
    .read_hold(read_hold[1:0])
  );

  packet_buffer u_bank1 (
    .clk(core_root_clk),
    .rst_n(bank_reset_n[1]),
    .lane_enable(enable_stage2[3:2]),
    .packet_valid(rxp_valid[3:2]),
    .packet_data(rxp_data[3:2]),
    .packet_second(rxp_second[3:2]),
    .read_request(read_request[3:2]),
    .read_data(read_data[1]),
    .read_direct(read_direct[3:2]),
    .read_hold(read_hold[3:2])
  );

  packet_buffer u_bank2 (
    .clk(core_root_clk),
    .rst_n(bank_reset_n[2]),
    .lane_enable(enable_stage2[5:4]),
    .packet_valid(rxp_valid[5:4]),
    .packet_data(rxp_data[5:4]),
    .packet_second(rxp_second[5:4]),
    .read_request(read_request[5:4]),
    .read_data(read_data[2]),
    .read_direct(read_direct[5:4]),
    .read_hold(read_hold[5:4])
  );

  packet_buffer u_bank3 (
    .clk(core_root_clk),
    .rst_n(bank_reset_n[3]),
    .lane_enable(enable_stage2[7:6]),
    .packet_valid(rxp_valid[7:6]),
    .packet_data(rxp_data[7:6]),
    .packet_second(rxp_second[7:6]),
    .read_request(read_request[7:6]),
    .read_data(read_data[3]),
    .read_direct(read_direct[7:6]),
    .read_hold(read_hold[7:6])
  );

  // decoder
  logic [7:0]       decode_valid;
  logic [7:0][39:0] decode_syndrome;
  logic             result_valid;
  logic [2:0]       result_lane;
  logic             result_uncorrectable;
  logic [1:0]       result_error_count;
  logic [4:0]       result_position0;
  logic [9:0]       result_value0;
  logic [4:0]       result_position1;
  logic [9:0]       result_value1;

  rs_decoder u_rs_decoder (
    .clk(core_root_clk),
    .rst_n(decoder_reset_n),
    .scan_en(scan_en),
    .in_valid(decode_valid),
    .in_syndrome(decode_syndrome),
    .out_valid(result_valid),
    .out_lane(result_lane),
    .out_uncorrectable(result_uncorrectable),
    .out_error_count(result_error_count),
    .out_position0(result_position0),
    .out_value0(result_value0),
    .out_position1(result_position1),
    .out_value1(result_value1)
  );

  // release stages
  logic [7:0]      stats_codeword;
  logic [7:0]      stats_corrected;
  logic [7:0]      stats_uncorrectable;
  logic [7:0][4:0] stats_time;
  logic [7:0]      stats_header_error;

  rx_release #(.LANE(3'd0)) u_rx_release0 (
    .clk(core_root_clk),
    .rst_n(release_reset_n[0]),
    .lane_enable(enable_stage2[0]),
    .syndrome_valid(rxs_valid[0]),
    .syndrome(rxs_syndrome[0]),
    .syndrome_time(rxs_time[0]),
    .decode_valid(decode_valid[0]),
    .decode_syndrome(decode_syndrome[0]),
    .result_valid(result_valid),
    .result_lane(result_lane),
    .result_uncorrectable(result_uncorrectable),
    .result_error_count(result_error_count),
    .result_position0(result_position0),
    .result_value0(result_value0),
    .result_position1(result_position1),
    .result_value1(result_value1),
    .read_request(read_request[0]),
    .read_data(read_data[0]),
    .read_direct(read_direct[0]),
    .read_hold(read_hold[0]),
    .port_valid(lrx_valid0),
    .port_data(lrx_data0),
    .stats_codeword(stats_codeword[0]),
    .stats_corrected(stats_corrected[0]),
    .stats_uncorrectable(stats_uncorrectable[0]),
    .stats_time(stats_time[0]),
    .stats_header_error(stats_header_error[0])
  );

  rx_release #(.LANE(3'd1)) u_rx_release1 (
    .clk(core_root_clk),
    .rst_n(release_reset_n[1]),
    .lane_enable(enable_stage2[1]),
    .syndrome_valid(rxs_valid[1]),
    .syndrome(rxs_syndrome[1]),
    .syndrome_time(rxs_time[1]),
    .decode_valid(decode_valid[1]),
    .decode_syndrome(decode_syndrome[1]),
    .result_valid(result_valid),
    .result_lane(result_lane),
    .result_uncorrectable(result_uncorrectable),
    .result_error_count(result_error_count),
    .result_position0(result_position0),
    .result_value0(result_value0),
    .result_position1(result_position1),
    .result_value1(result_value1),
    .read_request(read_request[1]),
    .read_data(read_data[0]),
    .read_direct(read_direct[1]),
    .read_hold(read_hold[1]),
    .port_valid(lrx_valid1),
    .port_data(lrx_data1),
    .stats_codeword(stats_codeword[1]),
    .stats_corrected(stats_corrected[1]),
    .stats_uncorrectable(stats_uncorrectable[1]),
    .stats_time(stats_time[1]),
    .stats_header_error(stats_header_error[1])
  );

  rx_release #(.LANE(3'd2)) u_rx_release2 (
    .clk(core_root_clk),
    .rst_n(release_reset_n[2]),
    .lane_enable(enable_stage2[2]),
    .syndrome_valid(rxs_valid[2]),
    .syndrome(rxs_syndrome[2]),
    .syndrome_time(rxs_time[2]),
    .decode_valid(decode_valid[2]),
    .decode_syndrome(decode_syndrome[2]),
    .result_valid(result_valid),
    .result_lane(result_lane),
    .result_uncorrectable(result_uncorrectable),
    .result_error_count(result_error_count),
    .result_position0(result_position0),
    .result_value0(result_value0),
    .result_position1(result_position1),
    .result_value1(result_value1),
    .read_request(read_request[2]),
    .read_data(read_data[1]),
    .read_direct(read_direct[2]),
    .read_hold(read_hold[2]),
    .port_valid(lrx_valid2),
    .port_data(lrx_data2),
    .stats_codeword(stats_codeword[2]),
    .stats_corrected(stats_corrected[2]),
    .stats_uncorrectable(stats_uncorrectable[2]),
    .stats_time(stats_time[2]),
    .stats_header_error(stats_header_error[2])
  );

  rx_release #(.LANE(3'd3)) u_rx_release3 (
    .clk(core_root_clk),
    .rst_n(release_reset_n[3]),
    .lane_enable(enable_stage2[3]),
    .syndrome_valid(rxs_valid[3]),
    .syndrome(rxs_syndrome[3]),
    .syndrome_time(rxs_time[3]),
    .decode_valid(decode_valid[3]),
    .decode_syndrome(decode_syndrome[3]),
    .result_valid(result_valid),
    .result_lane(result_lane),
    .result_uncorrectable(result_uncorrectable),
    .result_error_count(result_error_count),
    .result_position0(result_position0),
    .result_value0(result_value0),
    .result_position1(result_position1),
    .result_value1(result_value1),
    .read_request(read_request[3]),
    .read_data(read_data[1]),
    .read_direct(read_direct[3]),
    .read_hold(read_hold[3]),
    .port_valid(lrx_valid3),
    .port_data(lrx_data3),
    .stats_codeword(stats_codeword[3]),
    .stats_corrected(stats_corrected[3]),
    .stats_uncorrectable(stats_uncorrectable[3]),
    .stats_time(stats_time[3]),
    .stats_header_error(stats_header_error[3])
  );

  rx_release #(.LANE(3'd4)) u_rx_release4 (
    .clk(core_root_clk),
    .rst_n(release_reset_n[4]),
    .lane_enable(enable_stage2[4]),
    .syndrome_valid(rxs_valid[4]),
    .syndrome(rxs_syndrome[4]),
    .syndrome_time(rxs_time[4]),
    .decode_valid(decode_valid[4]),
    .decode_syndrome(decode_syndrome[4]),
    .result_valid(result_valid),
    .result_lane(result_lane),
    .result_uncorrectable(result_uncorrectable),
    .result_error_count(result_error_count),
    .result_position0(result_position0),
    .result_value0(result_value0),
    .result_position1(result_position1),
    .result_value1(result_value1),
    .read_request(read_request[4]),
    .read_data(read_data[2]),
    .read_direct(read_direct[4]),
    .read_hold(read_hold[4]),
    .port_valid(lrx_valid4),
    .port_data(lrx_data4),
    .stats_codeword(stats_codeword[4]),
    .stats_corrected(stats_corrected[4]),
    .stats_uncorrectable(stats_uncorrectable[4]),
    .stats_time(stats_time[4]),
    .stats_header_error(stats_header_error[4])
  );

  rx_release #(.LANE(3'd5)) u_rx_release5 (
    .clk(core_root_clk),
    .rst_n(release_reset_n[5]),
    .lane_enable(enable_stage2[5]),
    .syndrome_valid(rxs_valid[5]),
    .syndrome(rxs_syndrome[5]),
    .syndrome_time(rxs_time[5]),
    .decode_valid(decode_valid[5]),
    .decode_syndrome(decode_syndrome[5]),
    .result_valid(result_valid),
    .result_lane(result_lane),
    .result_uncorrectable(result_uncorrectable),
    .result_error_count(result_error_count),
    .result_position0(result_position0),
    .result_value0(result_value0),
    .result_position1(result_position1),
    .result_value1(result_value1),
    .read_request(read_request[5]),
    .read_data(read_data[2]),
    .read_direct(read_direct[5]),
    .read_hold(read_hold[5]),
    .port_valid(lrx_valid5),
    .port_data(lrx_data5),
    .stats_codeword(stats_codeword[5]),
    .stats_corrected(stats_corrected[5]),
    .stats_uncorrectable(stats_uncorrectable[5]),
    .stats_time(stats_time[5]),
    .stats_header_error(stats_header_error[5])
  );

  rx_release #(.LANE(3'd6)) u_rx_release6 (
    .clk(core_root_clk),
    .rst_n(release_reset_n[6]),
    .lane_enable(enable_stage2[6]),
    .syndrome_valid(rxs_valid[6]),
    .syndrome(rxs_syndrome[6]),
    .syndrome_time(rxs_time[6]),
    .decode_valid(decode_valid[6]),
    .decode_syndrome(decode_syndrome[6]),
    .result_valid(result_valid),
    .result_lane(result_lane),
    .result_uncorrectable(result_uncorrectable),
    .result_error_count(result_error_count),
    .result_position0(result_position0),
    .result_value0(result_value0),
    .result_position1(result_position1),
    .result_value1(result_value1),
    .read_request(read_request[6]),
    .read_data(read_data[3]),
    .read_direct(read_direct[6]),
    .read_hold(read_hold[6]),
    .port_valid(lrx_valid6),
    .port_data(lrx_data6),
    .stats_codeword(stats_codeword[6]),
    .stats_corrected(stats_corrected[6]),
    .stats_uncorrectable(stats_uncorrectable[6]),
    .stats_time(stats_time[6]),
    .stats_header_error(stats_header_error[6])
  );

  rx_release #(.LANE(3'd7)) u_rx_release7 (
    .clk(core_root_clk),
    .rst_n(release_reset_n[7]),
    .lane_enable(enable_stage2[7]),
    .syndrome_valid(rxs_valid[7]),
    .syndrome(rxs_syndrome[7]),
    .syndrome_time(rxs_time[7]),
    .decode_valid(decode_valid[7]),
    .decode_syndrome(decode_syndrome[7]),
    .result_valid(result_valid),
    .result_lane(result_lane),
    .result_uncorrectable(result_uncorrectable),
    .result_error_count(result_error_count),
    .result_position0(result_position0),
    .result_value0(result_value0),
    .result_position1(result_position1),
    .result_value1(result_value1),
    .read_request(read_request[7]),
    .read_data(read_data[3]),
    .read_direct(read_direct[7]),
    .read_hold(read_hold[7]),
    .port_valid(lrx_valid7),
    .port_data(lrx_data7),
    .stats_codeword(stats_codeword[7]),
    .stats_corrected(stats_corrected[7]),
    .stats_uncorrectable(stats_uncorrectable[7]),
    .stats_time(stats_time[7]),
    .stats_header_error(stats_header_error[7])
  );

  // statistics
  logic [7:0][5:0]  stats_clear;
  logic [7:0][15:0] corrected_count;
  logic [7:0][15:0] uncorrectable_count;
  logic [7:0][15:0] header_error_count;
  logic [7:0][15:0] lock_loss_count;
  logic [7:0][15:0] prim_mismatch_count;
  logic [7:0][4:0]  delay_minimum;
  logic [7:0][4:0]  delay_maximum;

  // rxs_time is the count of two cycles before the buffer read (ctl_time register and the
  // lane's own copy), and stats_time_count trails the count by one cycle
  localparam int CAPTURE_OFFSET = 1;

  lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats0 (
    .clk(core_root_clk),
    .rst_n(stats_reset_n[0]),
    .lane_enable(enable_stage2[0]),
    .time_count(stats_time_count),
    .codeword(stats_codeword[0]),
    .corrected(stats_corrected[0]),
    .uncorrectable(stats_uncorrectable[0]),
    .codeword_time(stats_time[0]),
    .header_error(stats_header_error[0]),
    .lock_loss(sts_lock_loss[0]),
    .prim_mismatch(sts_prim_mismatch[0]),
    .clear(stats_clear[0]),
    .corrected_count(corrected_count[0]),
    .uncorrectable_count(uncorrectable_count[0]),
    .header_error_count(header_error_count[0]),
    .lock_loss_count(lock_loss_count[0]),
    .prim_mismatch_count(prim_mismatch_count[0]),
    .delay_minimum(delay_minimum[0]),
    .delay_maximum(delay_maximum[0])
  );

  lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats1 (
    .clk(core_root_clk),
    .rst_n(stats_reset_n[1]),
    .lane_enable(enable_stage2[1]),
    .time_count(stats_time_count),
    .codeword(stats_codeword[1]),
    .corrected(stats_corrected[1]),
    .uncorrectable(stats_uncorrectable[1]),
    .codeword_time(stats_time[1]),
    .header_error(stats_header_error[1]),
    .lock_loss(sts_lock_loss[1]),
    .prim_mismatch(sts_prim_mismatch[1]),
    .clear(stats_clear[1]),
    .corrected_count(corrected_count[1]),
    .uncorrectable_count(uncorrectable_count[1]),
    .header_error_count(header_error_count[1]),
    .lock_loss_count(lock_loss_count[1]),
    .prim_mismatch_count(prim_mismatch_count[1]),
    .delay_minimum(delay_minimum[1]),
    .delay_maximum(delay_maximum[1])
  );

  lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats2 (
    .clk(core_root_clk),
    .rst_n(stats_reset_n[2]),
    .lane_enable(enable_stage2[2]),
    .time_count(stats_time_count),
    .codeword(stats_codeword[2]),
    .corrected(stats_corrected[2]),
    .uncorrectable(stats_uncorrectable[2]),
    .codeword_time(stats_time[2]),
    .header_error(stats_header_error[2]),
    .lock_loss(sts_lock_loss[2]),
    .prim_mismatch(sts_prim_mismatch[2]),
    .clear(stats_clear[2]),
    .corrected_count(corrected_count[2]),
    .uncorrectable_count(uncorrectable_count[2]),
    .header_error_count(header_error_count[2]),
    .lock_loss_count(lock_loss_count[2]),
    .prim_mismatch_count(prim_mismatch_count[2]),
    .delay_minimum(delay_minimum[2]),
    .delay_maximum(delay_maximum[2])
  );

  lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats3 (
    .clk(core_root_clk),
    .rst_n(stats_reset_n[3]),
    .lane_enable(enable_stage2[3]),
    .time_count(stats_time_count),
    .codeword(stats_codeword[3]),
    .corrected(stats_corrected[3]),
    .uncorrectable(stats_uncorrectable[3]),
    .codeword_time(stats_time[3]),
    .header_error(stats_header_error[3]),
    .lock_loss(sts_lock_loss[3]),
    .prim_mismatch(sts_prim_mismatch[3]),
    .clear(stats_clear[3]),
    .corrected_count(corrected_count[3]),
    .uncorrectable_count(uncorrectable_count[3]),
    .header_error_count(header_error_count[3]),
    .lock_loss_count(lock_loss_count[3]),
    .prim_mismatch_count(prim_mismatch_count[3]),
    .delay_minimum(delay_minimum[3]),
    .delay_maximum(delay_maximum[3])
  );

  lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats4 (
    .clk(core_root_clk),
    .rst_n(stats_reset_n[4]),
    .lane_enable(enable_stage2[4]),
    .time_count(stats_time_count),
    .codeword(stats_codeword[4]),
    .corrected(stats_corrected[4]),
    .uncorrectable(stats_uncorrectable[4]),
    .codeword_time(stats_time[4]),
    .header_error(stats_header_error[4]),
    .lock_loss(sts_lock_loss[4]),
    .prim_mismatch(sts_prim_mismatch[4]),
    .clear(stats_clear[4]),
    .corrected_count(corrected_count[4]),
    .uncorrectable_count(uncorrectable_count[4]),
    .header_error_count(header_error_count[4]),
    .lock_loss_count(lock_loss_count[4]),
    .prim_mismatch_count(prim_mismatch_count[4]),
    .delay_minimum(delay_minimum[4]),
    .delay_maximum(delay_maximum[4])
  );

  lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats5 (
    .clk(core_root_clk),
    .rst_n(stats_reset_n[5]),
    .lane_enable(enable_stage2[5]),
    .time_count(stats_time_count),
    .codeword(stats_codeword[5]),
    .corrected(stats_corrected[5]),
    .uncorrectable(stats_uncorrectable[5]),
    .codeword_time(stats_time[5]),
    .header_error(stats_header_error[5]),
    .lock_loss(sts_lock_loss[5]),
    .prim_mismatch(sts_prim_mismatch[5]),
    .clear(stats_clear[5]),
    .corrected_count(corrected_count[5]),
    .uncorrectable_count(uncorrectable_count[5]),
    .header_error_count(header_error_count[5]),
    .lock_loss_count(lock_loss_count[5]),
    .prim_mismatch_count(prim_mismatch_count[5]),
    .delay_minimum(delay_minimum[5]),
    .delay_maximum(delay_maximum[5])
  );

  lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats6 (
    .clk(core_root_clk),
    .rst_n(stats_reset_n[6]),
    .lane_enable(enable_stage2[6]),
    .time_count(stats_time_count),
    .codeword(stats_codeword[6]),
    .corrected(stats_corrected[6]),
    .uncorrectable(stats_uncorrectable[6]),
    .codeword_time(stats_time[6]),
    .header_error(stats_header_error[6]),
    .lock_loss(sts_lock_loss[6]),
    .prim_mismatch(sts_prim_mismatch[6]),
    .clear(stats_clear[6]),
    .corrected_count(corrected_count[6]),
    .uncorrectable_count(uncorrectable_count[6]),
    .header_error_count(header_error_count[6]),
    .lock_loss_count(lock_loss_count[6]),
    .prim_mismatch_count(prim_mismatch_count[6]),
    .delay_minimum(delay_minimum[6]),
    .delay_maximum(delay_maximum[6])
  );

  lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats7 (
    .clk(core_root_clk),
    .rst_n(stats_reset_n[7]),
    .lane_enable(enable_stage2[7]),
    .time_count(stats_time_count),
    .codeword(stats_codeword[7]),
    .corrected(stats_corrected[7]),
    .uncorrectable(stats_uncorrectable[7]),
    .codeword_time(stats_time[7]),
    .header_error(stats_header_error[7]),
    .lock_loss(sts_lock_loss[7]),
    .prim_mismatch(sts_prim_mismatch[7]),
    .clear(stats_clear[7]),
    .corrected_count(corrected_count[7]),
    .uncorrectable_count(uncorrectable_count[7]),
    .header_error_count(header_error_count[7]),
    .lock_loss_count(lock_loss_count[7]),
    .prim_mismatch_count(prim_mismatch_count[7]),
    .delay_minimum(delay_minimum[7]),
    .delay_maximum(delay_maximum[7])
  );

  // registers
  cfg_regs u_cfg_regs (
    .cfg_clk(cfg_root_clk),
    .cfg_rst_n(cfg_sync_rst_n),
    .core_clk(core_root_clk),
    .core_rst_n(regs_reset_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .lane_enable(lane_enable),
    .packet_lock(packet_lock_stage2),
    .codeword_lock(codeword_lock_stage2),
    .stats_clear(stats_clear),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .header_error_count(header_error_count),
    .lock_loss_count(lock_loss_count),
    .prim_mismatch_count(prim_mismatch_count),
    .delay_minimum(delay_minimum),
    .delay_maximum(delay_maximum)
  );

endmodule
