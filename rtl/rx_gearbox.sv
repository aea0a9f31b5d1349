module rx_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [29:0]  sd_rx_data,
  input  logic         swap_toggle,
  input  logic         slip_toggle,
  output logic         packet_lock,
  output logic         write_valid,
  output logic [150:0] write_data
);

  localparam int LOCK_HEADERS = 64;

  // requests from codeword lock
  logic swap_sync;
  logic slip_sync;
  logic swap_seen;
  logic slip_seen;

  sync_bits #(.WIDTH(1)) u_swap_sync (
    .clk(clk),
    .async_in(swap_toggle),
    .sync_out(swap_sync)
  );

  sync_bits #(.WIDTH(1)) u_slip_sync (
    .clk(clk),
    .async_in(slip_toggle),
    .sync_out(slip_sync)
  );

  logic swap_request;
  logic slip_request;

  assign swap_request = swap_sync ^ swap_seen;
  assign slip_request = slip_sync ^ slip_seen;

  // word alignment
  logic [29:0] word;
  logic [28:0] previous_word;
  logic [4:0]  align;
  logic [58:0] window;
  logic [29:0] aligned;

  assign window = {previous_word, word};
  assign aligned = 30'(window >> align);

  // packet assembly
  logic [2:0]   word_count;
  logic [119:0] packet_head;
  logic         boundary;
  logic         header_valid;
  logic         slip_pending;
  logic         drop;
  logic         slip;
  logic [$clog2(LOCK_HEADERS)-1:0] header_count;
  logic         lock_taken;
  logic         tag_first;

  assign boundary = word_count == 3'd4;
  assign header_valid = packet_head[119] ^ packet_head[118];
  assign drop = slip_pending | slip_request;
  assign slip = boundary & (drop | (!packet_lock & !header_valid));
  assign lock_taken = boundary & !drop & !packet_lock & header_valid
                    & header_count == ($bits(header_count))'(LOCK_HEADERS - 1);

  assign write_valid = boundary & packet_lock & !drop;
  assign write_data = {tag_first, packet_head, aligned};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_seen <= 1'b0;
      slip_seen <= 1'b0;
      word <= '0;
      previous_word <= '0;
      align <= '0;
      word_count <= '0;
      packet_head <= '0;
      slip_pending <= 1'b0;
      header_count <= '0;
      packet_lock <= 1'b0;
      tag_first <= 1'b0;
    end else begin
      swap_seen <= swap_sync;
      slip_seen <= slip_sync;
      word <= sd_rx_data;
      previous_word <= word[28:0];
      packet_head <= {packet_head[89:0], aligned};
      slip_pending <= drop & !boundary;

      // a slip starts the next packet one bit later
      if (slip) begin
        align <= align == 5'd0 ? 5'd29 : align - 5'd1;
      end

      // when align wraps the count restarts from seven, so one word is skipped
      if (boundary) begin
        word_count <= slip && align == 5'd0 ? 3'd7 : 3'd0;
      end else begin
        word_count <= word_count + 3'd1;
      end

      if (boundary) begin
        if (drop || !header_valid || lock_taken) begin
          header_count <= '0;
        end else if (!packet_lock) begin
          header_count <= header_count + 1'b1;
        end
      end

      if (boundary && drop) begin
        packet_lock <= 1'b0;
      end else if (lock_taken) begin
        packet_lock <= 1'b1;
      end

      if (lock_taken) begin
        tag_first <= 1'b1;
      end else begin
        tag_first <= tag_first ^ write_valid ^ swap_request;
      end
    end
  end

endmodule
