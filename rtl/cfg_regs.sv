module cfg_regs (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,

  // axi4-lite on cfg_clk
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  // only the lane enable register holds written data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      s_axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  // core side
  output logic [7:0]       lane_enable,
  input  logic [7:0]       packet_lock,
  input  logic [7:0]       codeword_lock,
  output logic [7:0][5:0]  stats_clear,
  input  logic [7:0][15:0] corrected_count,
  input  logic [7:0][15:0] uncorrectable_count,
  input  logic [7:0][15:0] header_error_count,
  input  logic [7:0][15:0] lock_loss_count,
  input  logic [7:0][15:0] prim_mismatch_count,
  input  logic [7:0][4:0]  delay_minimum,
  input  logic [7:0][4:0]  delay_maximum
);

  localparam logic [31:0] ID_VALUE = 32'h50435331;

  logic        write_strobe;
  logic [11:0] write_address;
  logic [7:0]  write_data;
  logic [3:0]  write_byte_enable;
  logic        write_error;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic        read_error;

  axi_lite_slave #(.DATA_BITS(8)) u_axi_lite_slave (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .core_rst_n(core_rst_n),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr(s_axi_awaddr),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata[7:0]),
    .wstrb(s_axi_wstrb),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr(s_axi_araddr),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .write_strobe(write_strobe),
    .write_address(write_address),
    .write_data(write_data),
    .write_byte_enable(write_byte_enable),
    .write_error(write_error),
    .read_address(read_address),
    .read_data(read_data),
    .read_error(read_error)
  );

  // address decode
  logic       write_global;
  logic       write_lane_region;
  logic [2:0] write_lane;
  logic [2:0] write_register;
  logic       read_global;
  logic       read_lane_region;
  logic [2:0] read_lane;
  logic [2:0] read_register;

  assign write_global = write_address[11:8] == 4'h0 && write_address[7:4] == 4'h0;
  assign write_lane_region = write_address[11:8] == 4'h1;
  assign write_lane = write_address[7:5];
  assign write_register = write_address[4:2];
  assign write_error = write_address[1:0] != 2'd0
                     || !((write_global && write_address[3:2] != 2'd3)
                       || (write_lane_region && write_register <= 3'd5));

  assign read_global = read_address[11:8] == 4'h0 && read_address[7:4] == 4'h0;
  assign read_lane_region = read_address[11:8] == 4'h1;
  assign read_lane = read_address[7:5];
  assign read_register = read_address[4:2];
  assign read_error = read_address[1:0] != 2'd0
                    || !((read_global && read_address[3:2] != 2'd3)
                      || (read_lane_region && read_register <= 3'd5));

  // cfg writes reach the core side as a one-cycle pulse
  logic strobe_seen;
  logic write_pulse;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= write_strobe;
    end
  end

  assign write_pulse = write_strobe & !strobe_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_enable <= 8'd0;
    end else if (write_pulse && write_global && write_address[3:2] == 2'd1 && write_byte_enable[0]) begin
      lane_enable <= write_data;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_clear
    for (genvar index = 0; index < 6; index++) begin : g_register
      assign stats_clear[lane][index] = write_pulse && write_lane_region && |write_byte_enable
                                      && write_lane == 3'(lane) && write_register == 3'(index);
    end
  end

  // read data, captured on a cfg edge straight from the core-side registers
  logic [31:0] global_data;
  logic [31:0] lane_data;

  always_comb begin
    case (read_address[3:2])
      2'd0: global_data = ID_VALUE;
      2'd1: global_data = {24'd0, lane_enable};
      default: global_data = {16'd0, codeword_lock & lane_enable, packet_lock & lane_enable};
    endcase
  end

  always_comb begin
    case (read_register)
      3'd0: lane_data = {16'd0, corrected_count[read_lane]};
      3'd1: lane_data = {16'd0, uncorrectable_count[read_lane]};
      3'd2: lane_data = {16'd0, header_error_count[read_lane]};
      3'd3: lane_data = {16'd0, lock_loss_count[read_lane]};
      3'd4: lane_data = {16'd0, prim_mismatch_count[read_lane]};
      default: lane_data = {19'd0, delay_maximum[read_lane], 3'd0, delay_minimum[read_lane]};
    endcase
  end

  assign read_data = read_global ? global_data : lane_data;

endmodule
