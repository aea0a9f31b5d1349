module link_layer #(
  parameter real DELAY_MIN_NS = 0.0,
  parameter real DELAY_MAX_NS = 0.0
) (
  input  int           lane,
  input  logic         core_clk,
  output logic         ltx_valid,
  output logic [31:0]  ltx_data,
  output logic         ltx_prim,
  input  logic         ltx_ready,
  input  logic         lrx_valid,
  input  logic [129:0] lrx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import pcs_tb_pkg::*;

  // transmit groups of four dwords

  logic [31:0] group_dword [4];
  logic group_prim [4];
  int group_index;
  logic group_before;
  logic group_after;
  longint group_count;
  int last_disruption;

  function automatic void new_group();
    logic is_primitive;
    logic same;
    group_count++;
    is_primitive = $urandom_range(5) == 0;
    for (int i = 0; i < 4; i++) begin
      group_prim[i] = is_primitive;
      group_dword[i] = $urandom;
    end
    if (link_mismatch_every != 0 && group_count % link_mismatch_every == 0 && link_disruption[lane] == 0) begin
      do begin
        same = 1'b1;
        for (int i = 1; i < 4; i++) begin
          group_prim[i] = 1'($urandom);
          same = same && group_prim[i] == group_prim[0];
        end
      end while (same);
    end
    group_index = 0;
    group_before = 1'b0;
    group_after = 1'b0;
  endfunction

  function automatic void complete_group();
    tx_packet_t entry;
    logic mismatch;
    entry.packet = {group_prim[0] ? 2'b01 : 2'b10, group_dword[0], group_dword[1], group_dword[2], group_dword[3]};
    entry.may_drop = group_before;
    entry.must_drop = group_before && group_after;
    entry.epoch = 16'(tx_epoch[lane]);
    mismatch = 1'b0;
    for (int i = 1; i < 4; i++) begin
      mismatch = mismatch || group_prim[i] != group_prim[0];
    end
    if (mismatch && !entry.may_drop) begin
      expected_prim_mismatch[lane]++;
    end
    tx_expected[lane].push_back(entry);
    new_group();
  endfunction

  // receive port

  logic waiting_b;
  logic [129:0] held_a;
  real held_edge_ns;
  logic gap_open;
  logic [15:0] gap_epoch;
  logic [15:0] closed_epoch;

  function automatic void check_delay(real edge_ns, logic [63:0] sample_ps);
    real delay_ns;
    delay_ns = edge_ns - real'(sample_ps) / 1000.0;
    delay_count++;
    if (delay_ns < delay_min_ns) begin
      delay_min_ns = delay_ns;
    end
    if (delay_ns > delay_max_ns) begin
      delay_max_ns = delay_ns;
    end
    if (delay_ns < DELAY_MIN_NS || delay_ns > DELAY_MAX_NS) begin
      bench_error($sformatf("lane %0d port: SerDes-to-port delay %0.3f ns outside %0.1f to %0.1f ns",
                            lane, delay_ns, DELAY_MIN_NS, DELAY_MAX_NS));
    end
  endfunction

  function automatic void take_pair(logic [129:0] packet_a, logic [129:0] packet_b, real edge_ns);
    rx_codeword_t front;
    logic idle_pair;
    delivered_codewords[lane]++;
    idle_pair = packet_a == IDLE_PACKET && packet_b == IDLE_PACKET;
    if (idle_pair && (rx_expected[lane].size() == 0
        || rx_expected[lane][0].packet_a != IDLE_PACKET || rx_expected[lane][0].packet_b != IDLE_PACKET)) begin
      return;
    end
    while (rx_expected[lane].size() != 0) begin
      front = rx_expected[lane].pop_front();
      if (front.packet_a == packet_a && front.packet_b == packet_b) begin
        if (gap_open) begin
          closed_epoch = gap_epoch;
          gap_open = 1'b0;
        end
        check_delay(edge_ns, front.sample_ps);
        return;
      end
      if (!front.may_drop) begin
        bench_error($sformatf("lane %0d port: codeword %h %h, expected %h %h",
                              lane, packet_a, packet_b, front.packet_a, front.packet_b));
        return;
      end
      if (!gap_open && front.epoch == closed_epoch) begin
        bench_error($sformatf("lane %0d port: second gap in the codewords of one lock window", lane));
      end
      gap_open = 1'b1;
      gap_epoch = front.epoch;
    end
    bench_error($sformatf("lane %0d port: codeword %h %h was never sent", lane, packet_a, packet_b));
  endfunction

  // ports are driven and sampled on the falling edge
  real edge_ns;
  logic ready;
  logic offer;

  initial begin
    ltx_valid = 1'b0;
    ltx_data = '0;
    ltx_prim = 1'b0;
    group_count = 0;
    last_disruption = 0;
    waiting_b = 1'b0;
    held_a = '0;
    held_edge_ns = 0.0;
    gap_open = 1'b0;
    gap_epoch = '0;
    closed_epoch = '1;
    #0.01;
    new_group();
    forever begin
      @(posedge core_clk);
      edge_ns = $realtime;
      @(negedge core_clk);

      // outputs are judged once the resets have acted
      if (ports_checked) begin
        if ((core_held || lane_off[lane]) && (lrx_valid || lrx_data != '0)) begin
          bench_error($sformatf("lane %0d port: output while the lane is off or in reset", lane));
        end
        if ((core_held || lane_off[lane] || ready_low[lane]) && ltx_ready) begin
          bench_error($sformatf("lane %0d: ltx_ready high while the lane is off or in reset", lane));
        end

        if (lrx_valid) begin
          port_packets[lane]++;
          if (rx_silent[lane]) begin
            bench_error($sformatf("lane %0d port: packet %h from a lane without a partner", lane, lrx_data));
          end
        end
        if (core_held || lane_off[lane]) begin
          waiting_b = 1'b0;
        end else if (waiting_b) begin
          waiting_b = 1'b0;
          if (lrx_valid) begin
            take_pair(held_a, lrx_data, held_edge_ns);
          end else begin
            bench_error($sformatf("lane %0d port: packet B missing after packet A %h", lane, held_a));
          end
        end else if (lrx_valid) begin
          waiting_b = 1'b1;
          held_a = lrx_data;
          held_edge_ns = edge_ns;
        end
      end

      // a transfer at the next edge is decided by what is seen now. ready counts once the resets
      // have acted: before that it is a power-up value, and a core reset starts a new group.
      ready = ltx_ready && ports_checked;
      if (last_disruption == 0 && link_disruption[lane] != 0 && group_index != 0) begin
        group_before = 1'b1;
      end
      if (link_disruption[lane] == 2 && link_core_reset[lane] && group_index != 0) begin
        new_group();
      end
      if (link_disruption[lane] == 2 && ready) begin
        link_disruption[lane] = 0;
      end
      last_disruption = link_disruption[lane];

      link_holding[lane] = link_hold[lane] == group_index;
      offer = !link_holding[lane]
           && (link_limit[lane] < 0 || link_dwords[lane] < link_limit[lane])
           && !(link_stop[lane] && group_index == 0)
           && $urandom_range(99) < link_offer_percent[lane];
      ltx_valid = offer;
      ltx_data = offer ? group_dword[group_index] : '0;
      ltx_prim = offer ? group_prim[group_index] : 1'b0;
      if (offer && ready) begin
        link_dwords[lane]++;
        if (link_disruption[lane] != 0) begin
          group_before = 1'b1;
        end else if (group_before) begin
          group_after = 1'b1;
        end
        group_index++;
        if (group_index == 4) begin
          complete_group();
        end
      end
    end
  end

endmodule
