module tx_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic         in_prim,
  output logic         in_ready,
  input  logic         buffer_empty,
  input  logic         buffer_room,
  output logic         pair_valid,
  output logic [259:0] pair_data,
  output logic         prim_mismatch
);

  // idle packet in the B position, scrambled like any packet B
  localparam logic [129:0] IDLE_PACKET_B = {
    pcs_pkg::HEADER_PRIMITIVE,
    {4{pcs_pkg::IDLE_DWORD}} ^ pcs_pkg::KEYSTREAM[127:0]
  };

  logic [2:0]   slot;
  logic         pair_full;
  logic [129:0] packet_a;
  logic [129:0] packet_b;
  logic         first_prim;
  logic         prims_differ;
  logic         accept;
  logic         lone_issue;

  // pair issue
  assign lone_issue = !pair_full && slot == 3'd4 && !in_valid && buffer_empty;
  assign pair_valid = buffer_room && (pair_full || lone_issue);
  assign in_ready = !pair_full || buffer_room;
  assign accept = in_valid && in_ready;
  assign pair_data = {packet_a, packet_b};

  // dword slot within the pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      pair_full <= 1'b0;
    end else begin
      if (pair_valid && !pair_full) begin
        slot <= '0;
      end else if (accept) begin
        slot <= slot + 3'd1;
      end

      if (accept && slot == 3'd7) begin
        pair_full <= 1'b1;
      end else if (pair_valid) begin
        pair_full <= 1'b0;
      end
    end
  end

  // packet registers, payload scrambled on entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_a <= '0;
      packet_b <= '0;
    end else if (accept) begin
      // B is preloaded with the idle packet when A completes, so a lone A can leave at once
      if (slot == 3'd3) begin
        packet_b <= IDLE_PACKET_B;
      end

      if (slot == 3'd0) begin
        packet_a[129:128] <= in_prim ? pcs_pkg::HEADER_PRIMITIVE : pcs_pkg::HEADER_DATA;
      end
      if (slot == 3'd4) begin
        packet_b[129:128] <= in_prim ? pcs_pkg::HEADER_PRIMITIVE : pcs_pkg::HEADER_DATA;
      end

      for (int i = 0; i < 4; i++) begin
        if (slot == 3'(i)) begin
          packet_a[127 - 32 * i -: 32] <= in_data ^ pcs_pkg::KEYSTREAM[255 - 32 * i -: 32];
        end
        if (slot == 3'(i + 4)) begin
          packet_b[127 - 32 * i -: 32] <= in_data ^ pcs_pkg::KEYSTREAM[127 - 32 * i -: 32];
        end
      end
    end
  end

  // primitive flag check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_prim <= 1'b0;
      prims_differ <= 1'b0;
      prim_mismatch <= 1'b0;
    end else begin
      if (accept && slot[1:0] == 2'd0) begin
        first_prim <= in_prim;
        prims_differ <= 1'b0;
      end else if (accept) begin
        prims_differ <= prims_differ || in_prim != first_prim;
      end

      prim_mismatch <= accept && slot[1:0] == 2'd3 && (prims_differ || in_prim != first_prim);
    end
  end

endmodule
