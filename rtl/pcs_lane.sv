module pcs_lane (
  // clocks and resets
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         tx_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         tx_rst_n,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // serdes
  input  logic [29:0]  sd_rx_data,
  output logic [29:0]  sd_tx_data,

  // transmit link port from the top relay
  input  logic         ltx_valid,
  input  logic [31:0]  ltx_data,
  input  logic         ltx_prim,
  output logic         ltx_ready,

  // received packets and syndromes to the top
  output logic         rxp_valid,
  output logic [129:0] rxp_data,
  output logic         rxp_second,
  output logic         rxs_valid,
  output logic [39:0]  rxs_syndrome,
  output logic [4:0]   rxs_time,

  // control and status
  input  logic         ctl_lane_enable,
  input  logic [4:0]   ctl_time,
  output logic         sts_packet_lock,
  output logic         sts_codeword_lock,
  output logic         sts_lock_loss,
  output logic         sts_prim_mismatch,
  output logic         sts_tx_flush
);

  // clock roots and lane enable
  logic core_root_clk;
  logic rx_root_clk;
  logic tx_root_clk;
  logic core_clk_gated;
  logic rx_clk_gated;
  logic tx_clk_gated;
  logic core_gate_enable;
  logic rx_gate_enable;
  logic tx_gate_enable;

  clock_mux u_core_clock_mux (
    .func_clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_root_clk)
  );

  clock_mux u_rx_clock_mux (
    .func_clk(rx_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(rx_root_clk)
  );

  clock_mux u_tx_clock_mux (
    .func_clk(tx_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(tx_root_clk)
  );

  clock_gate u_core_clock_gate (
    .clk(core_root_clk),
    .enable(core_gate_enable),
    .scan_en(scan_en),
    .gated_clk(core_clk_gated)
  );

  clock_gate u_rx_clock_gate (
    .clk(rx_root_clk),
    .enable(rx_gate_enable),
    .scan_en(scan_en),
    .gated_clk(rx_clk_gated)
  );

  clock_gate u_tx_clock_gate (
    .clk(tx_root_clk),
    .enable(tx_gate_enable),
    .scan_en(scan_en),
    .gated_clk(tx_clk_gated)
  );

  logic lane_enable;
  logic rx_lane_enable;
  logic tx_lane_enable;

  always_ff @(posedge core_root_clk) begin
    if (!core_rst_n) begin
      lane_enable <= 1'b0;
    end else begin
      lane_enable <= ctl_lane_enable;
    end
  end

  sync_bits #(.WIDTH(1)) u_rx_lane_enable_sync (
    .clk(rx_root_clk),
    .async_in(lane_enable),
    .sync_out(rx_lane_enable)
  );

  sync_bits #(.WIDTH(1)) u_tx_lane_enable_sync (
    .clk(tx_root_clk),
    .async_in(lane_enable),
    .sync_out(tx_lane_enable)
  );

  // resets
  logic rx_sync_rst_n;
  logic tx_sync_rst_n;
  logic rx_core_sync_rst_n;
  logic tx_core_sync_rst_n;

  reset_sync u_rx_reset_sync (
    .clk(rx_root_clk),
    .async_rst_n(rx_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(rx_sync_rst_n)
  );

  reset_sync u_tx_reset_sync (
    .clk(tx_root_clk),
    .async_rst_n(tx_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(tx_sync_rst_n)
  );

  reset_sync u_rx_core_reset_sync (
    .clk(core_root_clk),
    .async_rst_n(rx_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(rx_core_sync_rst_n)
  );

  reset_sync u_tx_core_reset_sync (
    .clk(core_root_clk),
    .async_rst_n(tx_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(tx_core_sync_rst_n)
  );

  logic core_func_rst_n;
  logic rx_func_rst_n;
  logic tx_func_rst_n;

  lane_enable_control u_core_control (
    .clk(core_root_clk),
    .rst_n(core_rst_n),
    .lane_enable(lane_enable),
    .func_rst_n(core_func_rst_n),
    .gate_enable(core_gate_enable)
  );

  lane_enable_control u_rx_control (
    .clk(rx_root_clk),
    .rst_n(rx_sync_rst_n),
    .lane_enable(rx_lane_enable),
    .func_rst_n(rx_func_rst_n),
    .gate_enable(rx_gate_enable)
  );

  lane_enable_control u_tx_control (
    .clk(tx_root_clk),
    .rst_n(tx_sync_rst_n),
    .lane_enable(tx_lane_enable),
    .func_rst_n(tx_func_rst_n),
    .gate_enable(tx_gate_enable)
  );

  // the receive and transmit core sides are registered so that the buffers see glitch-free resets
  logic rx_core_rst_n;
  logic tx_core_rst_n;

  always_ff @(posedge core_root_clk) begin
    if (!core_func_rst_n) begin
      rx_core_rst_n <= 1'b0;
      tx_core_rst_n <= 1'b0;
    end else begin
      rx_core_rst_n <= rx_core_sync_rst_n;
      tx_core_rst_n <= tx_core_sync_rst_n;
    end
  end

  // transmit path
  logic         port_valid;
  logic [31:0]  port_data;
  logic         port_prim;
  logic         port_ready;
  logic         pair_valid;
  logic [259:0] pair_data;
  logic         prim_mismatch;
  logic         codeword_valid;
  logic [299:0] codeword;
  logic         tx_buffer_room;
  logic         tx_buffer_empty;
  logic         codeword_take;
  logic [299:0] tx_codeword;

  tx_link_port u_tx_link_port (
    .clk(core_clk_gated),
    .rst_n(tx_core_rst_n),
    .ltx_valid(ltx_valid),
    .ltx_data(ltx_data),
    .ltx_prim(ltx_prim),
    .ltx_ready(ltx_ready),
    .out_valid(port_valid),
    .out_data(port_data),
    .out_prim(port_prim),
    .out_ready(port_ready)
  );

  tx_packer u_tx_packer (
    .clk(core_clk_gated),
    .rst_n(tx_core_rst_n),
    .in_valid(port_valid),
    .in_data(port_data),
    .in_prim(port_prim),
    .in_ready(port_ready),
    .buffer_empty(tx_buffer_empty),
    .buffer_room(tx_buffer_room),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .prim_mismatch(prim_mismatch)
  );

  rs_encoder u_rs_encoder (
    .clk(core_clk_gated),
    .rst_n(tx_core_rst_n),
    .in_valid(pair_valid),
    .in_data(pair_data),
    .out_valid(codeword_valid),
    .out_codeword(codeword)
  );

  tx_elastic_buffer u_tx_buffer (
    .write_clk(core_clk_gated),
    .write_rst_n(tx_core_rst_n),
    .write_valid(codeword_valid),
    .write_codeword(codeword),
    .write_room(tx_buffer_room),
    .write_empty(tx_buffer_empty),
    .read_clk(tx_clk_gated),
    .read_rst_n(tx_func_rst_n),
    .read_take(codeword_take),
    .read_codeword(tx_codeword),
    .scan_mode(scan_mode)
  );

  tx_gearbox u_tx_gearbox (
    .clk(tx_clk_gated),
    .rst_n(tx_func_rst_n),
    .codeword_take(codeword_take),
    .codeword(tx_codeword),
    .sd_tx_data(sd_tx_data)
  );

  // receive path
  logic         swap_toggle;
  logic         slip_toggle;
  logic         packet_lock;
  logic         rx_write_valid;
  logic [150:0] rx_write_data;
  logic         read_valid;
  logic [150:0] read_data;
  logic         send;

  rx_gearbox u_rx_gearbox (
    .clk(rx_clk_gated),
    .rst_n(rx_func_rst_n),
    .sd_rx_data(sd_rx_data),
    .swap_toggle(swap_toggle),
    .slip_toggle(slip_toggle),
    .packet_lock(packet_lock),
    .write_valid(rx_write_valid),
    .write_data(rx_write_data)
  );

  rx_elastic_buffer u_rx_buffer (
    .scan_mode(scan_mode),
    .write_clk(rx_clk_gated),
    .write_rst_n(rx_func_rst_n),
    .write_valid(rx_write_valid),
    .write_data(rx_write_data),
    .read_clk(core_clk_gated),
    .read_rst_n(rx_core_rst_n),
    .read_valid(read_valid),
    .read_data(read_data)
  );

  rx_syndrome u_rx_syndrome (
    .clk(core_clk_gated),
    .rst_n(rx_core_rst_n),
    .in_valid(read_valid),
    .in_data(read_data),
    .send(send),
    .syndrome_valid(rxs_valid),
    .syndrome(rxs_syndrome),
    .codeword_lock(sts_codeword_lock),
    .lock_loss(sts_lock_loss),
    .swap_toggle(swap_toggle),
    .slip_toggle(slip_toggle)
  );

  rx_descrambler u_rx_descrambler (
    .clk(core_clk_gated),
    .rst_n(rx_core_rst_n),
    .in_valid(send),
    .in_first(read_data[150]),
    .in_packet(read_data[149:20]),
    .out_valid(rxp_valid),
    .out_second(rxp_second),
    .out_packet(rxp_data)
  );

  // time stamp of the buffer read of packet B
  logic [4:0] time_sample;

  always_ff @(posedge core_clk_gated) begin
    if (!rx_core_rst_n) begin
      time_sample <= '0;
      rxs_time <= '0;
    end else begin
      time_sample <= ctl_time;
      if (read_valid && !read_data[150]) begin
        rxs_time <= time_sample;
      end
    end
  end

  // status
  logic packet_lock_core;

  sync_bits #(.WIDTH(1)) u_packet_lock_sync (
    .clk(core_clk_gated),
    .async_in(packet_lock),
    .sync_out(packet_lock_core)
  );

  always_ff @(posedge core_clk_gated) begin
    if (!rx_core_rst_n) begin
      sts_packet_lock <= 1'b0;
    end else begin
      sts_packet_lock <= packet_lock_core;
    end
  end

  always_ff @(posedge core_clk_gated) begin
    if (!tx_core_rst_n) begin
      sts_prim_mismatch <= 1'b0;
      sts_tx_flush <= 1'b1;
    end else begin
      sts_prim_mismatch <= prim_mismatch;
      sts_tx_flush <= 1'b0;
    end
  end

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
