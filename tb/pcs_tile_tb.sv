module pcs_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcs_tb_pkg::*;

  // from the rx_clk edge that samples the last word of packet B to the core_clk edge that loads packet A
  // into the port register
  localparam real SERDES_TO_PORT_MIN_NS = 25.3;
  localparam real SERDES_TO_PORT_MAX_NS = 26.4;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] LANE_ENABLE = 12'h004;
  localparam logic [11:0] LOCK_STATUS = 12'h008;
  localparam logic [11:0] CORRECTED = 12'h100;
  localparam logic [11:0] UNCORRECTABLE = 12'h104;
  localparam logic [11:0] HEADER_ERRORS = 12'h108;
  localparam logic [11:0] LOCK_LOSSES = 12'h10C;
  localparam logic [11:0] PRIM_MISMATCH = 12'h110;
  localparam logic [11:0] RX_DELAY = 12'h114;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  function automatic logic [11:0] lane_register(logic [11:0] register, int lane);
    return register + 12'(32 * lane);
  endfunction

  // clocks, cfg_clk rising with every other core_clk edge

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  real core_edge_ns = 0.0;

  initial begin
    forever begin
      core_edge_ns = core_edge_ns + 0.5 * core_period_ns;
      #(core_edge_ns - $realtime);
      core_clk = ~core_clk;
      if (core_clk) begin
        cfg_clk = ~cfg_clk;
      end
    end
  end

  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic         rx_clk [LANES];
  logic         tx_clk [LANES];
  logic         rx_rst_n [LANES];
  logic         tx_rst_n [LANES];
  logic [29:0]  sd_rx_data [LANES];
  logic [29:0]  sd_tx_data [LANES];
  logic         lrx_valid [LANES];
  logic [129:0] lrx_data [LANES];
  logic         ltx_valid [LANES];
  logic [31:0]  ltx_data [LANES];
  logic         ltx_prim [LANES];
  logic         ltx_ready [LANES];
  logic [34:0]  scan_out;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  pcs_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .rx_clk4(rx_clk[4]),
    .rx_clk5(rx_clk[5]),
    .rx_clk6(rx_clk[6]),
    .rx_clk7(rx_clk[7]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_rst_n4(rx_rst_n[4]),
    .rx_rst_n5(rx_rst_n[5]),
    .rx_rst_n6(rx_rst_n[6]),
    .rx_rst_n7(rx_rst_n[7]),
    .tx_clk0(tx_clk[0]),
    .tx_clk1(tx_clk[1]),
    .tx_clk2(tx_clk[2]),
    .tx_clk3(tx_clk[3]),
    .tx_clk4(tx_clk[4]),
    .tx_clk5(tx_clk[5]),
    .tx_clk6(tx_clk[6]),
    .tx_clk7(tx_clk[7]),
    .tx_rst_n0(tx_rst_n[0]),
    .tx_rst_n1(tx_rst_n[1]),
    .tx_rst_n2(tx_rst_n[2]),
    .tx_rst_n3(tx_rst_n[3]),
    .tx_rst_n4(tx_rst_n[4]),
    .tx_rst_n5(tx_rst_n[5]),
    .tx_rst_n6(tx_rst_n[6]),
    .tx_rst_n7(tx_rst_n[7]),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(35'd0),
    .scan_out(scan_out),
    .sd_rx_data0(sd_rx_data[0]),
    .sd_rx_data1(sd_rx_data[1]),
    .sd_rx_data2(sd_rx_data[2]),
    .sd_rx_data3(sd_rx_data[3]),
    .sd_rx_data4(sd_rx_data[4]),
    .sd_rx_data5(sd_rx_data[5]),
    .sd_rx_data6(sd_rx_data[6]),
    .sd_rx_data7(sd_rx_data[7]),
    .sd_tx_data0(sd_tx_data[0]),
    .sd_tx_data1(sd_tx_data[1]),
    .sd_tx_data2(sd_tx_data[2]),
    .sd_tx_data3(sd_tx_data[3]),
    .sd_tx_data4(sd_tx_data[4]),
    .sd_tx_data5(sd_tx_data[5]),
    .sd_tx_data6(sd_tx_data[6]),
    .sd_tx_data7(sd_tx_data[7]),
    .lrx_valid0(lrx_valid[0]),
    .lrx_data0(lrx_data[0]),
    .lrx_valid1(lrx_valid[1]),
    .lrx_data1(lrx_data[1]),
    .lrx_valid2(lrx_valid[2]),
    .lrx_data2(lrx_data[2]),
    .lrx_valid3(lrx_valid[3]),
    .lrx_data3(lrx_data[3]),
    .lrx_valid4(lrx_valid[4]),
    .lrx_data4(lrx_data[4]),
    .lrx_valid5(lrx_valid[5]),
    .lrx_data5(lrx_data[5]),
    .lrx_valid6(lrx_valid[6]),
    .lrx_data6(lrx_data[6]),
    .lrx_valid7(lrx_valid[7]),
    .lrx_data7(lrx_data[7]),
    .ltx_valid0(ltx_valid[0]),
    .ltx_data0(ltx_data[0]),
    .ltx_prim0(ltx_prim[0]),
    .ltx_ready0(ltx_ready[0]),
    .ltx_valid1(ltx_valid[1]),
    .ltx_data1(ltx_data[1]),
    .ltx_prim1(ltx_prim[1]),
    .ltx_ready1(ltx_ready[1]),
    .ltx_valid2(ltx_valid[2]),
    .ltx_data2(ltx_data[2]),
    .ltx_prim2(ltx_prim[2]),
    .ltx_ready2(ltx_ready[2]),
    .ltx_valid3(ltx_valid[3]),
    .ltx_data3(ltx_data[3]),
    .ltx_prim3(ltx_prim[3]),
    .ltx_ready3(ltx_ready[3]),
    .ltx_valid4(ltx_valid[4]),
    .ltx_data4(ltx_data[4]),
    .ltx_prim4(ltx_prim[4]),
    .ltx_ready4(ltx_ready[4]),
    .ltx_valid5(ltx_valid[5]),
    .ltx_data5(ltx_data[5]),
    .ltx_prim5(ltx_prim[5]),
    .ltx_ready5(ltx_ready[5]),
    .ltx_valid6(ltx_valid[6]),
    .ltx_data6(ltx_data[6]),
    .ltx_prim6(ltx_prim[6]),
    .ltx_ready6(ltx_ready[6]),
    .ltx_valid7(ltx_valid[7]),
    .ltx_data7(ltx_data[7]),
    .ltx_prim7(ltx_prim[7]),
    .ltx_ready7(ltx_ready[7]),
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
    .s_axi_rresp(s_axi_rresp)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    far_end u_far_end (
      .lane(lane),
      .rx_clk(rx_clk[lane]),
      .tx_clk(tx_clk[lane]),
      .rx_rst_n(rx_rst_n[lane]),
      .sd_rx_data(sd_rx_data[lane]),
      .sd_tx_data(sd_tx_data[lane])
    );

    link_layer #(
      .DELAY_MIN_NS(SERDES_TO_PORT_MIN_NS),
      .DELAY_MAX_NS(SERDES_TO_PORT_MAX_NS)
    ) u_link_layer (
      .lane(lane),
      .core_clk(core_clk),
      .ltx_valid(ltx_valid[lane]),
      .ltx_data(ltx_data[lane]),
      .ltx_prim(ltx_prim[lane]),
      .ltx_ready(ltx_ready[lane]),
      .lrx_valid(lrx_valid[lane]),
      .lrx_data(lrx_data[lane])
    );
  end

  // steps fall on the falling edge of core_clk, clear of every core_clk and cfg_clk rising edge

  task automatic core_wait(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
    core_wait(1);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    @(negedge core_clk);
  endtask

  // AXI4-Lite master: the test sequence posts a transaction and this process carries it out

  logic axi_busy = 1'b0;
  logic axi_ar;
  logic axi_r;
  logic axi_aw;
  logic axi_w;
  logic axi_b;
  int axi_data_delay;
  logic [11:0] axi_read_address;
  logic [11:0] axi_write_address;
  logic [31:0] axi_write_data;
  logic [3:0] axi_strobe;
  logic [31:0] axi_read_data;
  logic [1:0] axi_read_response;
  logic [1:0] axi_write_response;
  int axi_read_step;
  int axi_write_step;

  initial begin
    logic read_now;
    logic address_now;
    logic data_now;
    logic response_now;
    logic write_response_now;
    logic [31:0] data_seen;
    logic [1:0] response_seen;
    logic [1:0] write_response_seen;
    int steps;
    forever begin
      wait (axi_busy);
      s_axi_araddr = axi_read_address;
      s_axi_arvalid = axi_ar;
      s_axi_rready = axi_r;
      s_axi_awaddr = axi_write_address;
      s_axi_awvalid = axi_aw && axi_data_delay >= 0;
      s_axi_wdata = axi_write_data;
      s_axi_wstrb = axi_strobe;
      s_axi_wvalid = axi_w && axi_data_delay <= 0;
      s_axi_bready = axi_b;
      axi_read_data = '0;
      axi_read_response = SLVERR;
      axi_write_response = SLVERR;
      axi_read_step = -1;
      axi_write_step = -1;
      steps = 0;
      while (axi_ar || axi_r || axi_aw || axi_w || axi_b) begin
        read_now = s_axi_arvalid && s_axi_arready;
        address_now = s_axi_awvalid && s_axi_awready;
        data_now = s_axi_wvalid && s_axi_wready;
        response_now = s_axi_rvalid && s_axi_rready;
        write_response_now = s_axi_bvalid && s_axi_bready;
        data_seen = s_axi_rdata;
        response_seen = s_axi_rresp;
        write_response_seen = s_axi_bresp;
        if (write_response_now && (axi_aw || axi_w)) begin
          bench_error($sformatf("axi: write response to %h before address and data were accepted",
                                axi_write_address));
        end
        if (response_now && axi_ar) begin
          bench_error($sformatf("axi: read response before the address %h was accepted", axi_read_address));
        end
        cfg_step();
        steps++;
        if (read_now) begin
          s_axi_arvalid = 1'b0;
          axi_ar = 1'b0;
          axi_read_step = steps;
        end
        if ((address_now || data_now) && (address_now || !axi_aw) && (data_now || !axi_w)) begin
          axi_write_step = steps;
        end
        if (address_now) begin
          s_axi_awvalid = 1'b0;
          axi_aw = 1'b0;
        end
        if (data_now) begin
          s_axi_wvalid = 1'b0;
          axi_w = 1'b0;
        end
        if (response_now) begin
          s_axi_rready = 1'b0;
          axi_r = 1'b0;
          axi_read_data = data_seen;
          axi_read_response = response_seen;
        end
        if (write_response_now) begin
          s_axi_bready = 1'b0;
          axi_b = 1'b0;
          axi_write_response = write_response_seen;
        end
        if (axi_data_delay > 0 && steps == axi_data_delay && axi_w) begin
          s_axi_wvalid = 1'b1;
        end
        if (axi_data_delay < 0 && steps == -axi_data_delay && axi_aw) begin
          s_axi_awvalid = 1'b1;
        end
        if (steps > 200) begin
          bench_error($sformatf("axi: transaction on %h and %h not finished", axi_read_address, axi_write_address));
          break;
        end
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      axi_busy = 1'b0;
    end
  end

  // parts of a transaction: read address, read data, write address, write data, write response
  task automatic axi_run(input logic [4:0] parts, input logic [11:0] read_address, input logic [11:0] write_address,
                         input logic [31:0] data, input logic [3:0] strobe, input int data_delay);
    {axi_ar, axi_r, axi_aw, axi_w, axi_b} = parts;
    axi_read_address = read_address;
    axi_write_address = write_address;
    axi_write_data = data;
    axi_strobe = strobe;
    axi_data_delay = data_delay;
    axi_busy = 1'b1;
    wait (!axi_busy);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_run(5'b11000, address, '0, '0, '0, 0);
    data = axi_read_data;
    response = axi_read_response;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int data_delay, output logic [1:0] response);
    axi_run(5'b00111, '0, address, data, strobe, data_delay);
    response = axi_write_response;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY) begin
      bench_error($sformatf("axi: read of %h answered %b", address, response));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, 0, response);
    if (response != OKAY) begin
      bench_error($sformatf("axi: write of %h answered %b", address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) begin
      bench_error($sformatf("%s reads %h, expected %h", name, data, expected));
    end
  endtask

  // tile control

  logic [7:0] enabled_lanes = '0;

  task automatic release_resets();
    core_wait(20);
    ports_checked = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_rst_n[lane] = 1'b1;
      rx_reset_request[lane] = 1'b0;
      tx_break[lane] = 2;
      lane_off[lane] = 1'b1;
    end
    core_wait(10);
  endtask

  task automatic set_lanes(logic [7:0] lanes_on);
    logic [7:0] turning_on;
    logic [7:0] turning_off;
    logic [7:0] rising;
    turning_on = lanes_on & ~enabled_lanes;
    turning_off = enabled_lanes & ~lanes_on;
    for (int lane = 0; lane < LANES; lane++) begin
      if (turning_off[lane]) begin
        tx_disrupt(lane, 1'b0);
        rx_window_open(lane, SERDES_TO_PORT_MAX_NS + 5.0);
      end
    end
    write_register(LANE_ENABLE, 32'(lanes_on));
    enabled_lanes = lanes_on;
    for (int lane = 0; lane < LANES; lane++) begin
      if (turning_on[lane]) begin
        lane_off[lane] = 1'b0;
        tx_held[lane] = 1'b0;
        tx_break[lane] = 2;
      end
    end
    rising = '0;
    for (int cycle = 0; cycle <= 40; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (turning_on[lane] && ltx_ready[lane]) begin
          rising[lane] = 1'b1;
        end
      end
      if (cycle == 1) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (turning_off[lane]) begin
            lane_off[lane] = 1'b1;
            link_disruption[lane] = 2;
          end
        end
      end
      core_wait(1);
    end
    if (rising != turning_on) begin
      bench_error($sformatf("ltx_ready of lanes %b not up 40 cycles after the enable", turning_on & ~rising));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (turning_off[lane]) begin
        tx_held[lane] = 1'b1;
      end
    end
  endtask

  task automatic start_tile(logic [7:0] lanes_on);
    release_resets();
    expect_register(ID, 32'h50435331, "ID");
    expect_register(LANE_ENABLE, 32'h0, "LANE_ENABLE after reset");
    expect_register(LOCK_STATUS, 32'h0, "LOCK_STATUS after reset");
    expect_register(lane_register(RX_DELAY, 0), 32'h0000_001F, "RX_DELAY0 after reset");
    set_lanes(lanes_on);
  endtask

  // poll until the lanes hold codeword lock, then check every later codeword
  task automatic wait_lock(logic [7:0] lanes, real timeout_ns);
    logic [31:0] status;
    real start_ns;
    start_ns = $realtime;
    forever begin
      read_register(LOCK_STATUS, status);
      if ((status[15:8] & lanes) == lanes) begin
        break;
      end
      if ($realtime - start_ns > timeout_ns) begin
        bench_error($sformatf("lanes %b not locked after %0.0f ns, LOCK_STATUS %h", lanes, timeout_ns, status));
        break;
      end
    end
    if ((status[7:0] & lanes) != lanes) begin
      bench_error($sformatf("codeword lock without packet lock, LOCK_STATUS %h", status));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        rx_window[lane] = 1'b0;
      end
    end
    $display("%0.1f ns: lanes %b locked", $realtime, lanes);
  endtask

  task automatic core_reset(int hold_cycles, logic read_pending, logic [31:0] pending_data,
                            logic [1:0] pending_response);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_disrupt(lane, 1'b1);
      rx_window_open(lane, SERDES_TO_PORT_MAX_NS + 5.0);
    end
    #(0.37 * core_period_ns);
    core_rst_n = 1'b0;
    core_wait(6);
    core_held = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      link_disruption[lane] = 2;
      lane_off[lane] = 1'b1;
    end
    for (int cycle = 0; cycle < hold_cycles; cycle += 2) begin
      cfg_step();
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        bench_error("axi: ready high in core reset");
      end
      if (read_pending && !(s_axi_rvalid && s_axi_rdata == pending_data && s_axi_rresp == pending_response)) begin
        bench_error($sformatf("axi: pending read response lost in core reset, %b %h %b",
                              s_axi_rvalid, s_axi_rdata, s_axi_rresp));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expected_corrected[lane] = 0;
      expected_uncorrectable[lane] = 0;
      expected_header_errors[lane] = 0;
      expected_prim_mismatch[lane] = 0;
      expected_lock_losses[lane] = 0;
      delivered_codewords[lane] = 0;
    end
    enabled_lanes = '0;
    core_rst_n = 1'b1;
    core_held = 1'b0;
  endtask

  task automatic tx_reset_lanes(logic [7:0] lanes, real offset_ns, real hold_ns);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        tx_disrupt(lane, 1'b0);
      end
    end
    #(offset_ns);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        tx_rst_n[lane] = 1'b0;
      end
    end
    core_wait(12);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        ready_low[lane] = 1'b1;
        link_disruption[lane] = 2;
      end
    end
    wait_ns(8.0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        tx_held[lane] = 1'b1;
      end
    end
    wait_ns(hold_ns);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        tx_held[lane] = 1'b0;
        ready_low[lane] = 1'b0;
      end
    end
    #(0.29);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        tx_rst_n[lane] = 1'b1;
        tx_break[lane] = 2;
      end
    end
    core_wait(1);
  endtask

  task automatic tx_reset(int lane, real offset_ns, real hold_ns);
    tx_reset_lanes(8'(1 << lane), offset_ns, hold_ns);
  endtask

  task automatic rx_reset(int lane, int hold_cycles);
    logic [31:0] status;
    rx_window_open(lane, 10.0);
    rx_reset_request[lane] = 1'b1;
    wait_ns(hold_cycles * LINE_PERIOD_NS);
    read_register(LOCK_STATUS, status);
    if (status[lane] || status[8 + lane]) begin
      bench_error($sformatf("lane %0d: LOCK_STATUS %h in receive reset", lane, status));
    end
    rx_reset_request[lane] = 1'b0;
    wait_ns(2.0 * LINE_PERIOD_NS);
  endtask

  function automatic void inject(int lane, inject_t kind, int symbols, int region, int gap, int repeats);
    injection_t item;
    item.kind = kind;
    item.symbols = symbols;
    item.region = region;
    item.gap = gap;
    item.repeats = repeats;
    injections[lane].push_back(item);
  endfunction

  // end of run

  task automatic check_registers(logic [7:0] locked_lanes, output int latency_max);
    logic [31:0] value;
    latency_max = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(lane_register(CORRECTED, lane), 32'(expected_corrected[lane]), $sformatf("CORRECTED%0d", lane));
      expect_register(lane_register(UNCORRECTABLE, lane), 32'(expected_uncorrectable[lane]),
                      $sformatf("UNCORRECTABLE%0d", lane));
      expect_register(lane_register(HEADER_ERRORS, lane), 32'(expected_header_errors[lane]),
                      $sformatf("HEADER_ERRORS%0d", lane));
      expect_register(lane_register(LOCK_LOSSES, lane), 32'(expected_lock_losses[lane]),
                      $sformatf("LOCK_LOSSES%0d", lane));
      expect_register(lane_register(PRIM_MISMATCH, lane), 32'(expected_prim_mismatch[lane]),
                      $sformatf("PRIM_MISMATCH%0d", lane));
      read_register(lane_register(RX_DELAY, lane), value);
      if (int'(value[12:8]) > latency_max) begin
        latency_max = int'(value[12:8]);
      end
      if (delivered_codewords[lane] != 0 && value != 32'h0000_1616) begin
        bench_error($sformatf("RX_DELAY%0d reads %h after %0d codewords, expected 22 and 22",
                              lane, value, delivered_codewords[lane]));
      end
      if (delivered_codewords[lane] == 0 && value != 32'h0000_001F) begin
        bench_error($sformatf("RX_DELAY%0d reads %h with no codeword delivered", lane, value));
      end
    end
    expect_register(LOCK_STATUS, {16'd0, locked_lanes, locked_lanes}, "LOCK_STATUS");
    expect_register(LANE_ENABLE, 32'(enabled_lanes), "LANE_ENABLE");
  endtask

  task automatic finish_run(logic [7:0] locked_lanes);
    int latency_max;
    int undelivered;
    real cutoff_ns;
    for (int lane = 0; lane < LANES; lane++) begin
      link_stop[lane] = 1'b1;
    end
    core_wait(600);
    for (int lane = 0; lane < LANES; lane++) begin
      undelivered = 0;
      foreach (tx_expected[lane][i]) begin
        if (!tx_expected[lane][i].may_drop) begin
          undelivered++;
        end
      end
      if (undelivered != 0) begin
        bench_error($sformatf("lane %0d line: %0d packets accepted at the port never sent, first %h",
                              lane, undelivered, tx_expected[lane][0].packet));
      end
      undelivered = 0;
      cutoff_ns = $realtime - SERDES_TO_PORT_MAX_NS - 40.0;
      foreach (rx_expected[lane][i]) begin
        if (!rx_expected[lane][i].may_drop && real'(rx_expected[lane][i].sample_ps) / 1000.0 < cutoff_ns) begin
          undelivered++;
        end
      end
      if (undelivered != 0) begin
        bench_error($sformatf("lane %0d port: %0d codewords never delivered, first %h",
                              lane, undelivered, rx_expected[lane][0].packet_a));
      end
      if (locked_lanes[lane] && (port_packets[lane] == 0 || tx_packets_seen[lane] == 0)) begin
        bench_error($sformatf("lane %0d carried no traffic", lane));
      end
    end
    check_registers(locked_lanes, latency_max);
    $display("FIGURE rx_latency_cycles %0d", latency_max);
    if (latency_max > 22) begin
      bench_error($sformatf("receive delay %0d cycles, above 22", latency_max));
    end
    if (delay_count != 0) begin
      $display("FIGURE serdes_to_port_min_ns %0.3f", delay_min_ns);
      $display("FIGURE serdes_to_port_max_ns %0.3f", delay_max_ns);
    end
    $display("%0.1f ns: %0d codewords timed, %0d errors", $realtime, delay_count, error_count);
    run_complete = 1'b1;
    $finish;
  endtask

  // runs

  task automatic run_workload();
    longint port_start;
    longint port_end;
    longint link_start;
    longint link_end;
    real received;
    real accepted;
    real offsets [LANES] = '{100.0, 50.0, 0.0, -500.0, -1000.0, -1500.0, -2000.0, -2400.0};
    for (int lane = 0; lane < LANES; lane++) begin
      rx_ppm[lane] = offsets[lane];
    end
    link_mismatch_every = 23;
    start_tile(8'hFF);
    wait_lock(8'hFF, 4000.0);

    // the lanes drift apart, so these codewords reach the decoder alone or in small groups
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 6; i++) begin
        inject(lane, INJECT_SYMBOLS, 1 + i % 2, 0, 5, 1);
      end
    end
    core_wait(400);
    port_start = 0;
    link_start = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      port_start += port_packets[lane];
      link_start += link_dwords[lane];
    end
    core_wait(3000);
    port_end = 0;
    link_end = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      port_end += port_packets[lane];
      link_end += link_dwords[lane];
    end
    received = real'(port_end - port_start) / 3.0;
    accepted = real'(link_end - link_start) / 3.0;
    $display("FIGURE rx_packets_per_kcycle %0.1f", received);
    $display("FIGURE tx_dwords_per_kcycle %0.1f", accepted);
    if (received < 1190.0) begin
      bench_error($sformatf("%0.1f packets per 1,000 cycles at the receive ports, below 1,190", received));
    end
    if (accepted < 4750.0) begin
      bench_error($sformatf("%0.1f dwords per 1,000 cycles at the transmit ports, below 4,750", accepted));
    end
    finish_run(8'hFF);
  endtask

  task automatic run_ppm_fast();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_ppm[lane] = 100.0;
      link_offer_percent[lane] = 55 + 6 * lane;
    end
    idle_pair_every = 5;
    link_mismatch_every = 17;
    start_tile(8'hFF);
    wait_lock(8'hFF, 4000.0);
    core_wait(4000);
    finish_run(8'hFF);
  endtask

  // triangular spread between 0 and -2,400 ppm with a 4 us period, on every lane alike
  task automatic run_ppm_slow_ssc();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_spread[lane] = 1'b1;
    end
    spread_period_ns = 4000.0;
    link_mismatch_every = 31;
    start_tile(8'hFF);
    wait_lock(8'hFF, 4000.0);
    core_wait(6000);
    finish_run(8'hFF);
  endtask

  task automatic run_line_errors();
    start_tile(8'hFF);
    wait_lock(8'hFF, 4000.0);
    for (int lane = 0; lane < LANES; lane++) begin
      vector_next[lane] = lane;
      rx_source[lane] = SOURCE_VECTORS;
    end
    vector_stride = LANES;
    while (vector_next[0] < vector_count) begin
      core_wait(100);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rx_source[lane] = SOURCE_DATA;
      inject(lane, INJECT_SYMBOLS, 1, 0, 1, 1);
      inject(lane, INJECT_SYMBOLS, 1, 1, 1, 1);
      inject(lane, INJECT_SYMBOLS, 1, 2, 1, 1);
      inject(lane, INJECT_SYMBOLS, 1, 3, 1, 1);
      inject(lane, INJECT_SYMBOLS, 2, 0, 1, 1);
      inject(lane, INJECT_SYMBOLS, 2, 1, 1, 1);
      inject(lane, INJECT_SYMBOLS, 2, 3, 1, 1);
      inject(lane, INJECT_HEADER_BITS, 0, 4'b0011, 1, 1);
      inject(lane, INJECT_HEADER_BITS, 0, 4'b1100, 1, 1);
      inject(lane, INJECT_HEADER_BITS, 0, 4'b0110, 1, 1);
      inject(lane, INJECT_BAD_HEADER, 0, 4'b1000, 1, 1);
      inject(lane, INJECT_BAD_HEADER, 0, 4'b1101, 1, 1);
      inject(lane, INJECT_BAD_HEADER, 0, 4'b0011, 1, 1);
      inject(lane, INJECT_BAD_HEADER_CORRECTED, 0, 4'b1100, 1, 1);
      inject(lane, INJECT_CONSTANT_LOCATOR, 0, 0, 1, 2);
      inject(lane, INJECT_FAR_ROOT, 0, 0, 1, 2);
      inject(lane, INJECT_ONE_FAR_ROOT, 0, 0, 1, 2);
      inject(lane, INJECT_NONZERO_SYNDROMES, 0, 4'b1000, 1, 1);
      inject(lane, INJECT_NONZERO_SYNDROMES, 0, 4'b0100, 1, 1);
      inject(lane, INJECT_NONZERO_SYNDROMES, 0, 4'b1100, 1, 1);
      inject(lane, INJECT_LATE_DISCREPANCY, 0, 0, 1, 2);
      inject(lane, INJECT_CONSTANT_LOCATOR, 0, 0, 3, 15);
      if (lane >= 6) begin
        inject(lane, INJECT_LOCK_LOSS, 0, 0, 20, 24);
      end
    end
    while (injections[0].size() != 0 || injections[6].size() != 0 || injections[7].size() != 0) begin
      core_wait(100);
    end
    for (int lane = 6; lane < LANES; lane++) begin
      if (!rx_window[lane]) begin
        bench_error($sformatf("lane %0d: lock loss burst not sent", lane));
      end
    end
    wait_lock(8'hFF, 5000.0);
    core_wait(300);
    finish_run(8'hFF);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    int cut_reads;
    start_tile(8'hFF);
    wait_lock(8'hFF, 4000.0);
    core_wait(500);

    // a read response held by the master across the reset
    axi_run(5'b10000, lane_register(RX_DELAY, 3), '0, '0, '0, 0);
    while (!s_axi_rvalid) begin
      cfg_step();
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (response != OKAY || data != 32'h0000_1616) begin
      bench_error($sformatf("RX_DELAY3 reads %h %b before the reset", data, response));
    end
    core_reset(40, 1'b1, data, response);

    // the held response and a write in the first cycle after the reset
    axi_run(5'b01111, '0, LANE_ENABLE, 32'hFF, 4'hF, 0);
    enabled_lanes = 8'hFF;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_off[lane] = 1'b0;
      tx_break[lane] = 2;
    end
    if (axi_write_response != OKAY) begin
      bench_error($sformatf("LANE_ENABLE write after the core reset answered %b", axi_write_response));
    end
    if (axi_read_response != response || axi_read_data != data) begin
      bench_error($sformatf("held read answered %h %b after the core reset", axi_read_data, axi_read_response));
    end
    expect_register(ID, 32'h50435331, "ID after the core reset");
    expect_register(lane_register(RX_DELAY, 3), 32'h0000_001F, "RX_DELAY3 after the core reset");
    expect_register(lane_register(CORRECTED, 3), 32'h0, "CORRECTED3 after the core reset");
    expect_register(LANE_ENABLE, 32'hFF, "LANE_ENABLE written after the core reset");
    wait_lock(8'hFF, 4000.0);
    core_wait(500);

    // a read and a write cut by the reset
    axi_run(5'b10110, ID, LANE_ENABLE, 32'hFF, 4'hF, 0);
    core_reset(30, 1'b0, '0, OKAY);
    axi_run(5'b01001, '0, '0, '0, '0, 0);
    if (axi_write_response != OKAY && axi_write_response != SLVERR) begin
      bench_error($sformatf("cut write answered %b", axi_write_response));
    end
    if (!((axi_read_response == OKAY && axi_read_data == 32'h50435331)
        || (axi_read_response == SLVERR && axi_read_data == 32'h0))) begin
      bench_error($sformatf("cut read answered %h %b", axi_read_data, axi_read_response));
    end
    $display("cut read answered %b, cut write %b", axi_read_response, axi_write_response);
    expect_register(LANE_ENABLE, 32'h0, "LANE_ENABLE after a write cut by the core reset");

    // reads issued on both sides of a core reset: answered before it, cut by it, or taken after it
    cut_reads = 0;
    for (int trial = 0; trial < 12; trial++) begin
      core_wait(20);
      fork
        begin
          #(1.0 * trial);
          axi_read(ID, data, response);
        end
        begin
          #(4.0);
          core_reset(20, 1'b0, '0, OKAY);
        end
      join
      if (response == SLVERR && data == 32'h0) begin
        cut_reads++;
      end else if (response != OKAY || data != 32'h50435331) begin
        bench_error($sformatf("read of ID issued %0d ns before a core reset answered %h %b", 4 - trial, data, response));
      end
    end
    $display("%0d of 12 reads cut by the core reset", cut_reads);
    if (cut_reads == 0) begin
      bench_error("no read cut by the core reset");
    end
    set_lanes(8'hFF);
    wait_lock(8'hFF, 4000.0);
    core_wait(300);
    finish_run(8'hFF);
  endtask

  task automatic run_reset_cfg();
    link_mismatch_every = 19;
    start_tile(8'hFF);
    wait_lock(8'hFF, 4000.0);
    core_wait(300);

    // a held read and a write with its address only
    axi_run(5'b10100, LANE_ENABLE, LANE_ENABLE, '0, '0, 0);
    while (!s_axi_rvalid) begin
      cfg_step();
    end
    #(0.71);
    cfg_rst_n = 1'b0;
    for (int cycle = 0; cycle < 12; cycle++) begin
      cfg_step();
      if (cycle >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_rvalid || s_axi_bvalid)) begin
        bench_error("axi: ready or response in cfg reset");
      end
    end
    cfg_rst_n = 1'b1;
    #(0.1);
    expect_register(LANE_ENABLE, 32'hFF, "LANE_ENABLE after the cfg reset");

    // write data alone must wait for a new address, which is unmapped
    axi_run(5'b00010, '0, '0, 32'h0, 4'hF, 0);
    for (int cycle = 0; cycle < 10; cycle++) begin
      if (s_axi_bvalid) begin
        bench_error("axi: write data alone completed a write dropped by the cfg reset");
      end
      cfg_step();
    end
    axi_run(5'b00101, '0, 12'h3F0, '0, '0, 0);
    if (axi_write_response != DECERR) begin
      bench_error($sformatf("write to 3f0 answered %b", axi_write_response));
    end
    core_wait(1000);
    finish_run(8'hFF);
  endtask

  task automatic run_reset_rx();
    link_mismatch_every = 13;
    start_tile(8'hFF);
    wait_lock(8'hFF, 4000.0);
    core_wait(300);
    rx_reset(3, 40);
    core_wait(100);
    rx_reset(6, 6);
    wait_lock(8'h48, 4000.0);
    core_wait(400);
    finish_run(8'hFF);
  endtask

  task automatic run_reset_tx();
    start_tile(8'hFF);
    wait_lock(8'hFF, 4000.0);
    core_wait(200);
    for (int phase = 0; phase < 4; phase++) begin
      link_hold[2] = phase;
      while (!link_holding[2]) begin
        core_wait(1);
      end
      fork
        tx_reset(2, 0.13, 20.0 + 7.0 * phase);
        tx_reset(5, 0.61 * phase, 15.0);
      join
      link_hold[2] = -1;
      core_wait(300);
    end

    // every lane at once, so that all lines restart on one tx_clk edge
    for (int lane = 0; lane < LANES; lane++) begin
      tx_resumed_ns[lane] = 0.0;
    end
    tx_reset_lanes(8'hFF, 0.37, 12.0);
    core_wait(50);
    for (int lane = 0; lane < LANES; lane++) begin
      if (tx_resumed_ns[lane] == 0.0 || tx_resumed_ns[lane] != tx_resumed_ns[0]) begin
        bench_error($sformatf("lane %0d line: restart at %0.3f ns after a transmit reset, lane 0 at %0.3f ns",
                              lane, tx_resumed_ns[lane], tx_resumed_ns[0]));
      end
    end
    core_wait(200);
    finish_run(8'hFF);
  endtask

  task automatic run_lane_enable();
    logic [1:0] response;
    start_tile(8'hFF);
    wait_lock(8'hFF, 4000.0);
    core_wait(300);
    set_lanes(8'h6F);
    core_wait(300);
    expect_register(LOCK_STATUS, 32'h6F6F, "LOCK_STATUS with lanes 4 and 7 off");

    // receive delay clears on lanes that deliver nothing
    axi_write(lane_register(RX_DELAY, 4), 32'h0, 4'h0, 0, response);
    if (response != OKAY) begin
      bench_error($sformatf("RX_DELAY4 write without strobes answered %b", response));
    end
    expect_register(lane_register(RX_DELAY, 4), 32'h0000_1616, "RX_DELAY4 after a write without strobes");
    axi_write(lane_register(RX_DELAY, 4), 32'h0, 4'h2, 0, response);
    if (response != OKAY) begin
      bench_error($sformatf("RX_DELAY4 clear answered %b", response));
    end
    expect_register(lane_register(RX_DELAY, 4), 32'h0000_001F, "RX_DELAY4 after a clear");
    write_register(lane_register(RX_DELAY, 7), 32'h0);
    expect_register(lane_register(RX_DELAY, 7), 32'h0000_001F, "RX_DELAY7 after a clear");
    expect_register(lane_register(RX_DELAY, 5), 32'h0000_1616, "RX_DELAY5 beside the clears");
    set_lanes(8'hFF);
    wait_lock(8'h90, 4000.0);
    core_wait(300);

    // a tile reset with lanes off, then all lanes on
    set_lanes(8'h0F);
    core_wait(100);
    core_reset(20, 1'b0, '0, OKAY);
    core_wait(100);
    expect_register(LANE_ENABLE, 32'h0, "LANE_ENABLE after the core reset");
    set_lanes(8'hFF);
    wait_lock(8'hFF, 4000.0);
    core_wait(300);
    finish_run(8'hFF);
  endtask

  task automatic run_odd_stop();
    link_mismatch_every = 11;
    idle_pair_every = 3;
    for (int lane = 0; lane < LANES; lane++) begin
      link_limit[lane] = 0;
    end
    start_tile(8'hFF);
    wait_lock(8'hFF, 4000.0);
    for (int round = 0; round < 7; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        link_limit[lane] = (link_dwords[lane] + 3) / 4 * 4 + 4 * (2 * ((round + lane) % 4) + 1);
        if (round == 2) begin
          link_limit[lane] = link_dwords[lane] + 4 * (lane + 1) + 2;
        end
        // one packet on an empty buffer
        if (round == 6) begin
          link_limit[lane] = link_dwords[lane] + 4;
        end
      end
      core_wait(400);
      for (int lane = 0; lane < LANES; lane++) begin
        if (link_dwords[lane] != link_limit[lane]) begin
          bench_error($sformatf("lane %0d: link layer stopped at %0d dwords, limit %0d",
                                lane, link_dwords[lane], link_limit[lane]));
        end
        // packet A waits for packet B while dwords of B are in the packer
        if (tx_expected[lane].size() != (round == 2 && lane % 2 == 0 ? 1 : 0)) begin
          bench_error($sformatf("lane %0d line: %0d of the packets before a stop not sent, round %0d",
                                lane, tx_expected[lane].size(), round));
        end
      end
    end
    finish_run(8'hFF);
  endtask

  // Bring-up on an idle line from chosen offsets. A marker line first shows where the gearbox starts
  // after a receive reset, to a few bits. The offsets stay clear of the wrap to offset 1, which
  // would cost a full turn of 150 slips.
  task automatic run_bringup_idle();
    logic [31:0] status;
    real start_ns;
    real lock_ns [LANES];
    int start_offset;
    int packets;
    int expected;
    int false_locks;
    logic [7:0] packet_only;
    int first_packets;
    int fitted_shift;
    logic fits;
    int cost [151];
    int target [7] = '{144, 143, 142, 141, 140, 139, 138};
    for (int lane = 0; lane < LANES; lane++) begin
      rx_source[lane] = SOURCE_MARKER;
    end
    start_tile(8'hFF);
    check_enable_lock();
    rx_source[7] = SOURCE_NOISE;
    rx_silent[7] = 1'b1;

    for (int lane = 0; lane < 7; lane++) begin
      rx_restart[lane] = 1'b1;
      rx_reset_request[lane] = 1'b1;
    end
    wait_ns(20.0);
    for (int lane = 0; lane < 7; lane++) begin
      rx_reset_request[lane] = 1'b0;
      lock_ns[lane] = 0.0;
    end
    start_ns = $realtime;
    while ($realtime - start_ns < 2000.0) begin
      read_register(LOCK_STATUS, status);
      for (int lane = 0; lane < 7; lane++) begin
        if (status[lane] && lock_ns[lane] == 0.0) begin
          lock_ns[lane] = $realtime;
        end
      end
      if (status[6:0] == 7'h7F) begin
        break;
      end
    end
    // the marker slips one bit a packet to the packet boundary, with a few packets of reset and status delay
    start_offset = -1;
    for (int lane = 0; lane < 7; lane++) begin
      packets = $rtoi((lock_ns[lane] - rx_release_ns[lane]) / PACKET_NS) - 64;
      $display("lane %0d: marker line locked after %0d packets beyond 64", lane, packets);
      if (lock_ns[lane] == 0.0) begin
        bench_error($sformatf("lane %0d: no packet lock on the marker line", lane));
      end else if (start_offset < 0) begin
        start_offset = (300 - (packets - 3) % 150) % 150;
        first_packets = packets;
      end else if (packets > first_packets + 2 || packets < first_packets - 2) begin
        bench_error($sformatf("lane %0d: gearbox start differs from lane 0", lane));
      end
    end
    $display("gearbox starts %0d bits into the line stream", start_offset);

    for (int lane = 0; lane < 7; lane++) begin
      rx_source[lane] = SOURCE_IDLE;
      rx_shift[lane] = (start_offset - target[lane] + 300) % 150;
      rx_restart[lane] = 1'b1;
      rx_reset_request[lane] = 1'b1;
    end
    wait_ns(20.0);
    for (int lane = 0; lane < 7; lane++) begin
      rx_reset_request[lane] = 1'b0;
      lock_ns[lane] = 0.0;
    end
    false_locks = 0;
    packet_only = '0;
    start_ns = $realtime;
    while ($realtime - start_ns < 4000.0) begin
      read_register(LOCK_STATUS, status);
      if (status[15]) begin
        bench_error("lane 7 locked on noise");
      end
      for (int lane = 0; lane < 7; lane++) begin
        if (status[lane] && !status[8 + lane]) begin
          packet_only[lane] = 1'b1;
        end
        if (!status[lane] && packet_only[lane]) begin
          packet_only[lane] = 1'b0;
          false_locks++;
        end
        if (status[8 + lane] && lock_ns[lane] == 0.0) begin
          lock_ns[lane] = $realtime;
        end
      end
      if (status[14:8] == 7'h7F) begin
        break;
      end
    end
    // the lanes share the calibration error, so one offset shift must fit every lane to the lock rules
    for (int offset = 130; offset <= 150; offset++) begin
      cost[offset] = idle_lock_packets(offset % 150);
    end
    fitted_shift = 99;
    for (int shift = 6; shift >= -6; shift--) begin
      fits = 1'b1;
      for (int lane = 0; lane < 7; lane++) begin
        expected = cost[target[lane] + shift];
        packets = $rtoi((lock_ns[lane] - rx_release_ns[lane]) / PACKET_NS);
        if (lock_ns[lane] == 0.0 || packets < expected || packets > expected + 8 + expected / 32) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        fitted_shift = shift;
      end
    end
    for (int lane = 0; lane < 7; lane++) begin
      packets = $rtoi((lock_ns[lane] - rx_release_ns[lane]) / PACKET_NS);
      $display("lane %0d: idle line from offset %0d locked after %0d packets, %0d by the lock rules",
               lane, target[lane] + (fitted_shift == 99 ? 0 : fitted_shift), packets,
               cost[target[lane] + (fitted_shift == 99 ? 0 : fitted_shift)]);
    end
    if (fitted_shift == 99) begin
      bench_error("idle line lock times do not follow the lock rules from any start offset near the aimed ones");
    end
    $display("%0d false packet locks seen", false_locks);
    if (false_locks == 0) begin
      bench_error("no false packet lock seen on the idle line");
    end

    rx_silent[7] = 1'b0;
    check_header_runs();
    check_first_lock();
    check_zero_runs((start_offset - 140 + 300) % 150);
    core_wait(500);
    finish_run(8'hFF);
  endtask

  // lanes enabled on one edge see one marker line alike, so they lock together
  task automatic check_enable_lock();
    logic [31:0] status;
    real start_ns;
    real lock_ns [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      lock_ns[lane] = 0.0;
    end
    status = '0;
    start_ns = $realtime;
    while ($realtime - start_ns < 2500.0 && status[7:0] != 8'hFF) begin
      read_register(LOCK_STATUS, status);
      for (int lane = 0; lane < LANES; lane++) begin
        if (status[lane] && lock_ns[lane] == 0.0) begin
          lock_ns[lane] = $realtime;
        end
      end
    end
    $display("marker line locked %0.1f ns after the enable", lock_ns[0] - start_ns);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lock_ns[lane] == 0.0 || lock_ns[lane] > lock_ns[0] + PACKET_NS
          || lock_ns[lane] < lock_ns[0] - PACKET_NS) begin
        bench_error($sformatf("lane %0d: packet lock on the marker line at %0.1f ns, lane 0 at %0.1f ns",
                              lane, lock_ns[lane], lock_ns[0]));
      end
    end
  endtask

  // restart every lane's line with a receive reset
  task automatic restart_lines();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_restart[lane] = 1'b1;
      rx_reset_request[lane] = 1'b1;
    end
    wait_ns(20.0);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_reset_request[lane] = 1'b0;
    end
  endtask

  task automatic set_segments(segment_t line [$]);
    for (int lane = 0; lane < LANES; lane++) begin
      segments[lane] = line;
      for (int i = 0; i < 8; i++) begin
        segment_sent_ns[lane][i] = 0.0;
      end
      rx_source[lane] = SOURCE_SEGMENTS;
      rx_shift[lane] = 0;
    end
  endtask

  // Lines of alternating bits give a valid header at every offset. A run one bit longer than n packets
  // holds exactly n headers whatever the gearbox offset, and the first run can hold no more than that.
  task automatic check_header_runs();
    logic [31:0] status;
    real start_ns;
    real late_ns;
    real lock_ns [LANES];
    logic [7:0] early;
    set_segments('{'{SEGMENT_ALTERNATING, 63 * 150 + 1}, '{SEGMENT_ZERO, 300},
                   '{SEGMENT_ALTERNATING, 63 * 150 + 1}, '{SEGMENT_ZERO, 300},
                   '{SEGMENT_ALTERNATING, 64 * 150 + 1}});
    for (int lane = 0; lane < LANES; lane++) begin
      lock_ns[lane] = 0.0;
    end
    early = '0;
    restart_lines();
    start_ns = $realtime;
    while ($realtime - start_ns < 2000.0 && (lock_ns[0] == 0.0 || $realtime < lock_ns[0] + 50.0)) begin
      read_register(LOCK_STATUS, status);
      for (int lane = 0; lane < LANES; lane++) begin
        late_ns = segment_sent_ns[lane][4] + 63.0 * PACKET_NS;
        if (status[lane] && (segment_sent_ns[lane][4] == 0.0 || $realtime < late_ns)) begin
          early[lane] = 1'b1;
        end else if (status[lane] && lock_ns[lane] == 0.0) begin
          lock_ns[lane] = $realtime;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (early[lane]) begin
        bench_error($sformatf("lane %0d: packet lock on 63 valid headers", lane));
      end
      if (lock_ns[lane] == 0.0 || lock_ns[lane] > segment_sent_ns[lane][4] + 64.0 * PACKET_NS + 40.0) begin
        bench_error($sformatf("lane %0d: no packet lock after 64 valid headers", lane));
      end
    end
    $display("packet lock %0.1f ns after the start of 64 valid headers", lock_ns[0] - segment_sent_ns[0][4]);
  endtask

  // Identical lanes reach packet lock together on a line of valid headers after a receive reset, and
  // never before 64 headers have arrived.
  task automatic check_first_lock();
    logic [31:0] status;
    real start_ns;
    real earliest_ns;
    real lock_ns [LANES];
    set_segments('{'{SEGMENT_ALTERNATING, 80 * 150}});
    for (int lane = 0; lane < LANES; lane++) begin
      lock_ns[lane] = 0.0;
    end
    status = '0;
    restart_lines();
    start_ns = $realtime;
    while ($realtime - start_ns < 1000.0 && status[7:0] != 8'hFF) begin
      read_register(LOCK_STATUS, status);
      for (int lane = 0; lane < LANES; lane++) begin
        if (status[lane] && lock_ns[lane] == 0.0) begin
          lock_ns[lane] = $realtime;
        end
      end
    end
    // the 64th header ends 63 packets and two bits into the line
    for (int lane = 0; lane < LANES; lane++) begin
      earliest_ns = rx_release_ns[lane] + (63.0 * 150.0 + 2.0) / 30.0 * LINE_PERIOD_NS;
      if (lock_ns[lane] < earliest_ns || lock_ns[lane] > lock_ns[0] + PACKET_NS
          || lock_ns[lane] < lock_ns[0] - PACKET_NS) begin
        bench_error($sformatf("lane %0d: packet lock %0.1f ns after the receive reset, lane 0 after %0.1f ns",
                              lane, lock_ns[lane] - rx_release_ns[lane], lock_ns[0] - rx_release_ns[0]));
      end
    end
    $display("packet lock %0.1f ns after the receive reset", lock_ns[0] - rx_release_ns[0]);
  endtask

  // Every fourth codeword carries a symbol error, so packet lock holds and four zero syndromes never
  // come in a row. The line starts a few slips short of the packet boundary.
  task automatic check_zero_runs(int shift);
    logic [31:0] status;
    real start_ns;
    for (int lane = 0; lane < LANES; lane++) begin
      segments[lane].delete();
      injections[lane].delete();
      for (int i = 0; i < 100; i++) begin
        inject(lane, INJECT_SYMBOLS, 1, 3, 3, 1);
      end
      rx_source[lane] = SOURCE_DATA;
      rx_shift[lane] = shift;
    end
    restart_lines();
    start_ns = $realtime;
    while ($realtime - start_ns < 1500.0) begin
      read_register(LOCK_STATUS, status);
      if (status[15:8] != 8'h00) begin
        bench_error($sformatf("codeword lock without four zero syndromes in a row, LOCK_STATUS %h", status));
        break;
      end
    end
    if (status[7:0] != 8'hFF) begin
      bench_error($sformatf("packet lock lost on a line with valid headers, LOCK_STATUS %h", status));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      injections[lane].delete();
    end
    wait_lock(8'hFF, 1000.0);
  endtask

  task automatic run_axi_collide();
    logic [31:0] data;
    logic [31:0] read_value;
    logic [31:0] kept_value;
    logic [1:0] response;
    int lane;
    int event_first;
    int clear_first;
    int same_edges;
    int fresh;
    int refilled;
    int read_total;
    int waited;
    logic was_valid;
    logic [11:0] unmapped [10] = '{12'h00C, 12'h010, 12'h0FC, 12'h118, 12'h11C, 12'h200, 12'h2F8, 12'hFFC,
                                   12'h001, 12'h10A};
    start_tile(8'hFF);
    wait_lock(8'hFF, 4000.0);

    // decode errors, read-only and empty writes
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      if (response != DECERR || data != 32'h0) begin
        bench_error($sformatf("read of %h answered %h %b", unmapped[i], data, response));
      end
    end
    axi_write(12'h005, 32'h0, 4'hF, 0, response);
    if (response != DECERR) begin
      bench_error($sformatf("unaligned write answered %b", response));
    end
    axi_write(12'h024, 32'h0, 4'hF, 0, response);
    if (response != DECERR) begin
      bench_error($sformatf("unmapped write answered %b", response));
    end
    axi_write(LANE_ENABLE, 32'h0, 4'h0, 0, response);
    if (response != OKAY) begin
      bench_error($sformatf("write without strobes answered %b", response));
    end
    axi_write(LANE_ENABLE, 32'h0, 4'hE, 0, response);
    if (response != OKAY) begin
      bench_error($sformatf("write without strobe 0 answered %b", response));
    end
    expect_register(LANE_ENABLE, 32'hFF, "LANE_ENABLE after writes without effect");
    axi_write(ID, 32'h0, 4'hF, 0, response);
    if (response != OKAY) begin
      bench_error($sformatf("write to ID answered %b", response));
    end
    axi_write(LOCK_STATUS, 32'h0, 4'hF, 0, response);
    if (response != OKAY) begin
      bench_error($sformatf("write to LOCK_STATUS answered %b", response));
    end
    expect_register(ID, 32'h50435331, "ID after a write");
    expect_register(LOCK_STATUS, 32'hFFFF, "LOCK_STATUS after a write");
    axi_write(LANE_ENABLE, 32'hFFFF_FFFF, 4'h1, 3, response);
    if (response != OKAY) begin
      bench_error($sformatf("write with late data answered %b", response));
    end
    axi_write(LANE_ENABLE, 32'hFFFF_FFFF, 4'hF, -4, response);
    if (response != OKAY) begin
      bench_error($sformatf("write with late address answered %b", response));
    end
    expect_register(LANE_ENABLE, 32'hFF, "LANE_ENABLE unused bits");

    // a read and a clear that meet a counter increment
    event_first = 0;
    clear_first = 0;
    same_edges = 0;
    for (int trial = 0; trial < 24; trial++) begin
      lane = trial % 4;
      inject(lane, INJECT_SYMBOLS, 1, 0, 0, 1);
      inject_sample_ns[lane] = 0.0;
      while (inject_sample_ns[lane] == 0.0) begin
        core_wait(1);
      end
      #(inject_sample_ns[lane] + 4.0 + 1.5 * trial - $realtime);
      core_wait(1);
      axi_run(5'b11111, lane_register(CORRECTED, lane), lane_register(CORRECTED, lane), 32'h0, 4'h4, 0);
      read_value = axi_read_data;
      if (axi_read_step == axi_write_step) begin
        same_edges++;
      end else begin
        $display("read accepted on edge %0d, write on edge %0d", axi_read_step, axi_write_step);
      end
      wait_ns(60.0);
      read_register(lane_register(CORRECTED, lane), kept_value);
      if (read_value + kept_value != 32'(expected_corrected[lane])) begin
        bench_error($sformatf("lane %0d: read %0d and kept %0d of %0d corrected codewords across a clear",
                              lane, read_value, kept_value, expected_corrected[lane]));
      end
      if (kept_value == 0) begin
        event_first++;
      end else begin
        clear_first++;
      end
      expected_corrected[lane] = int'(kept_value);
    end
    $display("clear sweep: %0d increments before the clear, %0d at or after it, %0d on one edge",
             event_first, clear_first, same_edges);
    if (event_first == 0 || clear_first == 0) begin
      bench_error("clear sweep did not cross the counter increment");
    end
    if (same_edges != 24) begin
      bench_error("read and clear not accepted on one edge");
    end

    // Read and clear at 0 to 13 cycles after packet A, on both cfg_clk phases, through a run of
    // corrected codewords. Every sixteenth codeword is clean, because sixteen nonzero syndromes in a
    // row drop the lock.
    lane = 1;
    for (int i = 0; i < 6; i++) begin
      inject(lane, INJECT_SYMBOLS, 1, 0, 1, 15);
    end
    inject_sample_ns[lane] = 0.0;
    while (inject_sample_ns[lane] == 0.0) begin
      core_wait(1);
    end
    wait_ns(SERDES_TO_PORT_MAX_NS);
    read_total = 0;
    same_edges = 0;
    for (int trial = 0; trial < 28; trial++) begin
      // cfg_clk is high here when it rose with the edge that loaded packet A
      waited = 0;
      do begin
        was_valid = lrx_valid[lane];
        core_wait(1);
        waited++;
      end while (!(lrx_valid[lane] && !was_valid && cfg_clk == 1'(trial % 2)) && waited < 100);
      if (waited == 100) begin
        bench_error($sformatf("lane %0d: no codeword at the port for the clear at offset %0d", lane, trial / 2));
      end
      if (trial / 2 > 0) begin
        core_wait(trial / 2);
      end
      axi_run(5'b11111, lane_register(CORRECTED, lane), lane_register(CORRECTED, lane), 32'h0, 4'h1, 0);
      read_total += int'(axi_read_data);
      if (axi_read_step == axi_write_step) begin
        same_edges++;
      end
    end
    if (injections[lane].size() == 0) begin
      bench_error("corrected codewords ran out before the end of the port sweep");
    end
    injections[lane].delete();
    wait_ns(60.0);
    read_register(lane_register(CORRECTED, lane), kept_value);
    $display("port clear sweep: %0d and %0d of %0d corrected codewords read and kept, %0d on one edge",
             read_total, kept_value, expected_corrected[lane], same_edges);
    if (read_total + int'(kept_value) != expected_corrected[lane]) begin
      bench_error($sformatf("lane %0d: read %0d and kept %0d of %0d corrected codewords across 28 clears",
                            lane, read_total, kept_value, expected_corrected[lane]));
    end
    if (same_edges != 28) begin
      bench_error("read and clear at the port not accepted on one edge");
    end
    expected_corrected[lane] = int'(kept_value);

    // receive delay clears at every offset from a codeword at the port
    fresh = 0;
    refilled = 0;
    for (int trial = 0; trial < 28; trial++) begin
      lane = trial % 8;
      while (!lrx_valid[lane]) begin
        core_wait(1);
      end
      core_wait(trial % 14);
      axi_run(5'b11111, lane_register(RX_DELAY, lane), lane_register(RX_DELAY, lane), 32'h0, 4'h1, 0);
      if (axi_read_data != 32'h0000_1616) begin
        bench_error($sformatf("lane %0d: RX_DELAY read beside its clear %h, expected 22 and 22", lane, axi_read_data));
      end
      read_register(lane_register(RX_DELAY, lane), read_value);
      if (read_value == 32'h0000_001F) begin
        fresh++;
      end else if (read_value == 32'h0000_1616) begin
        refilled++;
      end else begin
        bench_error($sformatf("lane %0d: RX_DELAY reads %h after a clear, expected 31 and 0 or 22 and 22",
                              lane, read_value));
      end
    end
    $display("receive delay clears: %0d read before the next codeword, %0d after it", fresh, refilled);
    if (fresh == 0 || refilled == 0) begin
      bench_error("receive delay clear sweep did not cross a codeword");
    end

    // reads that meet an increment
    for (int trial = 0; trial < 12; trial++) begin
      lane = 4 + trial % 4;
      inject(lane, INJECT_SYMBOLS, 2, 0, 0, 1);
      inject_sample_ns[lane] = 0.0;
      while (inject_sample_ns[lane] == 0.0) begin
        core_wait(1);
      end
      #(inject_sample_ns[lane] + 16.0 + 1.3 * trial - $realtime);
      core_wait(1);
      read_register(lane_register(CORRECTED, lane), read_value);
      wait_ns(60.0);
      read_register(lane_register(CORRECTED, lane), kept_value);
      if (!(read_value == kept_value || read_value + 1 == kept_value) || kept_value != 32'(expected_corrected[lane])) begin
        bench_error($sformatf("lane %0d: CORRECTED read %0d then %0d, expected %0d",
                              lane, read_value, kept_value, expected_corrected[lane]));
      end
    end
    finish_run(8'hFF);
  endtask

  // own coding against the reference model's vectors

  logic [567:0] transmit_cases [0:63];

  task automatic check_own_coding();
    logic [129:0] packet_a;
    logic [129:0] packet_b;
    logic [3:0] flags_a;
    logic [3:0] flags_b;
    int checked;
    for (int i = 0; i < 64; i++) begin
      transmit_cases[i] = '0;
    end
    for (int i = 0; i < 512; i++) begin
      vectors[i] = '0;
    end
    $readmemh("tests/cases/transmit_cases.hex", transmit_cases);
    $readmemh("tests/cases/error_cases.hex", vectors);

    checked = 0;
    for (int i = 0; i < 64 && transmit_cases[i] != '0; i++) begin
      flags_a = transmit_cases[i][567:564];
      flags_b = transmit_cases[i][435:432];
      packet_a = {flags_a[3] ? 2'b01 : 2'b10, transmit_cases[i][563:436]};
      packet_b = {flags_b[3] ? 2'b01 : 2'b10, transmit_cases[i][431:304]};
      if (line_code::encode(packet_a, packet_b) != transmit_cases[i][299:0]) begin
        bench_error($sformatf("own encoder differs from transmit case %0d", i));
      end
      if (transmit_cases[i][301] != (flags_a != 4'h0 && flags_a != 4'hF)
          || transmit_cases[i][300] != (flags_b != 4'h0 && flags_b != 4'hF)) begin
        bench_error($sformatf("primitive mismatch of transmit case %0d", i));
      end
      checked++;
    end

    vector_count = 0;
    while (vector_count < 512 && vectors[vector_count] != '0) begin
      if (line_code::syndromes(vectors[vector_count][863:564]) != '0) begin
        bench_error($sformatf("error case %0d: transmitted codeword has nonzero syndromes", vector_count));
      end
      if ((line_code::syndromes(vectors[vector_count][863:564] ^ vectors[vector_count][563:264]) == '0)
          != (vectors[vector_count][263:260] == 4'd0)) begin
        bench_error($sformatf("error case %0d: syndromes disagree with the outcome", vector_count));
      end
      vector_count++;
    end
    if (checked == 0 || vector_count == 0) begin
      bench_error("no reference vectors read from tests/cases");
    end
    $display("own coding checked against %0d transmit cases and %0d error cases", checked, vector_count);
  endtask

  real watchdog_ns = 20000.0;
  typedef enum int {
    RUN_NONE,
    RUN_WORKLOAD,
    RUN_PPM_FAST,
    RUN_PPM_SLOW_SSC,
    RUN_LINE_ERRORS,
    RUN_RESET_CORE,
    RUN_RESET_CFG,
    RUN_RESET_RX,
    RUN_RESET_TX,
    RUN_LANE_ENABLE,
    RUN_BRINGUP_IDLE,
    RUN_ODD_STOP,
    RUN_AXI_COLLIDE
  } run_t;

  run_t run = RUN_NONE;

  initial begin
    string test_name;
    real period_ns;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_rst_n[lane] = 1'b0;
    end
    settings_default();
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ns = period_ns;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, core_clk period %0.3f ns", test_name, core_period_ns);
    check_own_coding();
    case (test_name)
      "workload": run = RUN_WORKLOAD;
      "ppm_fast": run = RUN_PPM_FAST;
      "ppm_slow_ssc": run = RUN_PPM_SLOW_SSC;
      "line_errors": run = RUN_LINE_ERRORS;
      "reset_core": run = RUN_RESET_CORE;
      "reset_cfg": run = RUN_RESET_CFG;
      "reset_rx": run = RUN_RESET_RX;
      "reset_tx": run = RUN_RESET_TX;
      "lane_enable": run = RUN_LANE_ENABLE;
      "bringup_idle": run = RUN_BRINGUP_IDLE;
      "odd_stop": run = RUN_ODD_STOP;
      "axi_collide": run = RUN_AXI_COLLIDE;
      default: begin
        $display("unknown test %s", test_name);
        $finish;
      end
    endcase
  end

  // one process a run keeps each of them small for the compiler
  initial begin
    wait (run == RUN_WORKLOAD);
    run_workload();
  end

  initial begin
    wait (run == RUN_PPM_FAST);
    run_ppm_fast();
  end

  initial begin
    wait (run == RUN_PPM_SLOW_SSC);
    run_ppm_slow_ssc();
  end

  initial begin
    wait (run == RUN_LINE_ERRORS);
    run_line_errors();
  end

  initial begin
    wait (run == RUN_RESET_CORE);
    run_reset_core();
  end

  initial begin
    wait (run == RUN_RESET_CFG);
    run_reset_cfg();
  end

  initial begin
    wait (run == RUN_RESET_RX);
    run_reset_rx();
  end

  initial begin
    wait (run == RUN_RESET_TX);
    run_reset_tx();
  end

  initial begin
    wait (run == RUN_LANE_ENABLE);
    run_lane_enable();
  end

  initial begin
    wait (run == RUN_BRINGUP_IDLE);
    run_bringup_idle();
  end

  initial begin
    wait (run == RUN_ODD_STOP);
    run_odd_stop();
  end

  initial begin
    wait (run == RUN_AXI_COLLIDE);
    run_axi_collide();
  end

  initial begin
    #(watchdog_ns);
    $display("%0.1f ns: watchdog expired", $realtime);
    $finish;
  end

  final begin
    if (run_complete && error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
