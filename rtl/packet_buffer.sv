module packet_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        lane_enable,

  // packets from lanes 2k and 2k+1, index 0 for lane 2k
  input  logic [1:0]        packet_valid,
  input  logic [1:0][129:0] packet_data,
  input  logic [1:0]        packet_second,

  // codeword reads for the release stages
  input  logic [1:0]        read_request,
  output logic [129:0]      read_data,
  output logic [1:0]        read_direct,
  output logic [1:0][129:0] read_hold
);

  // slot schedule: lane 2k owns the cycles with phase 0
  logic [1:0] enabled;
  logic       phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 2'b00;
      phase <= 1'b0;
    end else begin
      enabled <= lane_enable;
      phase <= !phase;
    end
  end

  // per-lane slot use
  logic [1:0]        incoming;
  logic [1:0]        own_slot;
  logic [1:0]        read_busy;
  logic [1:0]        first_read;
  logic [1:0]        second_read;
  logic [1:0]        buffer_write;
  logic [1:0]        direct_write;
  logic [1:0]        to_buffer;
  logic [1:0][3:0]   lane_address;
  logic [1:0][129:0] lane_write_data;

  logic [1:0][2:0]   write_index;
  logic [1:0][2:0]   read_index;
  logic [1:0]        first_pending;
  logic [1:0]        second_pending;
  logic [1:0]        a_first;
  logic [1:0]        buffer_valid;
  logic [1:0][3:0]   buffer_address;
  logic [1:0][129:0] buffer_data;

  // the reset comes through registers that power up in any state, so the checks below start
  // once an edge has seen it. simulation only: nothing else reads this flag.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assign own_slot = phase ? 2'b10 : 2'b01;
  assign incoming = packet_valid & enabled;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign read_busy[lane] = first_pending[lane] | second_pending[lane];
    assign first_read[lane] = own_slot[lane] & first_pending[lane];
    assign second_read[lane] = own_slot[lane] & second_pending[lane];
    assign buffer_write[lane] = own_slot[lane] & !read_busy[lane] & buffer_valid[lane];
    assign direct_write[lane] = own_slot[lane] & !read_busy[lane] & !buffer_valid[lane] & incoming[lane];
    assign to_buffer[lane] = incoming[lane] & !direct_write[lane];

    always_comb begin
      if (first_pending[lane]) begin
        lane_address[lane] = {read_index[lane], !a_first[lane]};
      end else if (second_pending[lane]) begin
        lane_address[lane] = {read_index[lane], a_first[lane]};
      end else if (buffer_valid[lane]) begin
        lane_address[lane] = buffer_address[lane];
      end else begin
        lane_address[lane] = {write_index[lane], packet_second[lane]};
      end
    end

    assign lane_write_data[lane] = buffer_valid[lane] ? buffer_data[lane] : packet_data[lane];

    // the packet read second is released straight from the read register and the one read
    // first waits in the hold register. a request in the lane's own slot reads a first (16, 18),
    // otherwise b first (15, 17), so that a is ready for cycle 19 and b for cycle 20.
    always_ff @(posedge clk) begin
      if (!rst_n || !enabled[lane]) begin
        write_index[lane] <= 3'd0;
        read_index[lane] <= 3'd0;
        first_pending[lane] <= 1'b0;
        second_pending[lane] <= 1'b0;
        a_first[lane] <= 1'b0;
        buffer_valid[lane] <= 1'b0;
      end else begin
        if (incoming[lane] && packet_second[lane]) begin
          write_index[lane] <= write_index[lane] + 3'd1;
        end
        if (second_read[lane]) begin
          read_index[lane] <= read_index[lane] + 3'd1;
        end
        if (read_request[lane]) begin
          a_first[lane] <= own_slot[lane];
        end
        first_pending[lane] <= read_request[lane] | (first_pending[lane] & !first_read[lane]);
        second_pending[lane] <= first_read[lane] | (second_pending[lane] & !second_read[lane]);
        buffer_valid[lane] <= to_buffer[lane] | (buffer_valid[lane] & !buffer_write[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_address[lane] <= 4'd0;
        buffer_data[lane] <= '0;
      end else if (to_buffer[lane]) begin
        buffer_address[lane] <= {write_index[lane], packet_second[lane]};
        buffer_data[lane] <= packet_data[lane];
      end
    end

    // a write meets at most the two reads of one codeword, so the buffer is free again
    // before the lane's next packet, at least five cycles later
    always_ff @(posedge clk) begin
      if (checks_on && rst_n && to_buffer[lane]) begin
        assert (!buffer_valid[lane] || buffer_write[lane]);
      end
      if (checks_on && rst_n && read_request[lane]) begin
        assert (!read_busy[lane]);
      end
    end
  end

  // macro pins
  logic         sram_enable;
  logic         sram_write;
  logic [4:0]   sram_address;
  logic [137:0] sram_write_data;

  // bits 137:130 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [137:0] sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_enable = |(first_read | second_read | buffer_write | direct_write);
  assign sram_write = |(buffer_write | direct_write);
  assign sram_address = {phase, lane_address[phase]};
  assign sram_write_data = {8'd0, lane_write_data[phase]};

  sram_32x46 u_sram0 (
    .clk(clk),
    .chip_enable(sram_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(sram_write_data[45:0]),
    .read_data(sram_read_data[45:0])
  );

  sram_32x46 u_sram1 (
    .clk(clk),
    .chip_enable(sram_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(sram_write_data[91:46]),
    .read_data(sram_read_data[91:46])
  );

  sram_32x46 u_sram2 (
    .clk(clk),
    .chip_enable(sram_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(sram_write_data[137:92]),
    .read_data(sram_read_data[137:92])
  );

  // read register, loaded in every cycle
  logic [1:0] return_first;
  logic [1:0] return_second;
  logic [1:0] hold_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_first <= 2'b00;
      return_second <= 2'b00;
      hold_load <= 2'b00;
      read_direct <= 2'b00;
      read_data <= '0;
    end else begin
      return_first <= first_read;
      return_second <= second_read;
      hold_load <= return_first;
      read_direct <= return_second;
      read_data <= sram_read_data[129:0];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_hold[lane] <= '0;
      end else if (hold_load[lane]) begin
        read_hold[lane] <= read_data;
      end
    end
  end

endmodule
