module tx_elastic_buffer #(
  parameter int ENTRIES = pcs_pkg::TX_BUFFER_ENTRIES
) (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_valid,
  input  logic [299:0] write_codeword,
  output logic         write_room,
  output logic         write_empty,
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         read_take,
  output logic [299:0] read_codeword,
  input  logic         scan_mode
);

  localparam int POINTER_WIDTH = $clog2(2 * ENTRIES);
  localparam int ADDRESS_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;

  // the pointers use the middle 2*ENTRIES codes of the reflected Gray code, whose ends differ in the top bit only
  localparam logic [POINTER_WIDTH-1:0] FIRST_INDEX = POINTER_WIDTH'(2 ** (POINTER_WIDTH - 1) - ENTRIES);
  localparam logic [POINTER_WIDTH-1:0] LAST_INDEX = POINTER_WIDTH'(2 ** (POINTER_WIDTH - 1) + ENTRIES - 1);
  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = ADDRESS_WIDTH'(ENTRIES - 1);

  function automatic logic [POINTER_WIDTH-1:0] gray_code(input logic [POINTER_WIDTH-1:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] gray_index(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] index;
    index[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      index[i] = index[i + 1] ^ gray[i];
    end
    return index;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] next_gray(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] index;
    index = gray_index(gray);
    return gray_code(index == LAST_INDEX ? FIRST_INDEX : index + 1'b1);
  endfunction

  // pointer resets
  //
  // a reset of either side resets both pointers. each side also holds its own
  // pointer until its reset has reached the other domain and come back
  // released, so that after a short reset neither side moves on a stale view
  // of the other.
  logic write_reset_seen_n;
  logic read_reset_seen_n;
  logic write_reset_returned_n;
  logic read_reset_returned_n;
  logic write_hold;
  logic read_hold;
  logic write_return_seen;
  logic read_return_seen;
  logic write_pointer_rst_n;
  logic read_pointer_rst_n;

  reset_sync u_write_reset_sync (
    .clk(read_clk),
    .async_rst_n(write_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(write_reset_seen_n)
  );

  reset_sync u_read_reset_sync (
    .clk(write_clk),
    .async_rst_n(read_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(read_reset_seen_n)
  );

  reset_sync u_write_reset_return (
    .clk(write_clk),
    .async_rst_n(write_reset_seen_n),
    .scan_mode(scan_mode),
    .sync_rst_n(write_reset_returned_n)
  );

  reset_sync u_read_reset_return (
    .clk(read_clk),
    .async_rst_n(read_reset_seen_n),
    .scan_mode(scan_mode),
    .sync_rst_n(read_reset_returned_n)
  );

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_hold <= 1'b1;
      write_return_seen <= 1'b0;
    end else if (!write_reset_returned_n) begin
      write_return_seen <= 1'b1;
    end else if (write_return_seen) begin
      write_hold <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_hold <= 1'b1;
      read_return_seen <= 1'b0;
    end else if (!read_reset_returned_n) begin
      read_return_seen <= 1'b1;
    end else if (read_return_seen) begin
      read_hold <= 1'b0;
    end
  end

  assign write_pointer_rst_n = write_rst_n && !write_hold && read_reset_seen_n;
  assign read_pointer_rst_n = read_rst_n && !read_hold && write_reset_seen_n;

  // entries
  logic [ENTRIES-1:0][299:0] entries;
  logic [ADDRESS_WIDTH-1:0]  write_address;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      entries <= {ENTRIES{pcs_pkg::IDLE_CODEWORD}};
    end else if (write_valid) begin
      entries[write_address] <= write_codeword;
    end
  end

  // write pointer and room
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [COUNT_WIDTH-1:0]   distance;
  logic [COUNT_WIDTH-1:0]   occupied;

  sync_bits #(
    .WIDTH(POINTER_WIDTH)
  ) u_read_gray_sync (
    .clk(write_clk),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  assign write_gray_next = write_valid ? next_gray(write_gray) : write_gray;
  assign distance = COUNT_WIDTH'(gray_index(write_gray_next)) - COUNT_WIDTH'(gray_index(read_gray_synced));
  assign occupied = distance[COUNT_WIDTH-1] ? distance + COUNT_WIDTH'(2 * ENTRIES) : distance;

  // no entry is reserved for pairs in the encoder. a pair is counted here
  // three cycles after its pair_valid, and the packer needs at least four
  // cycles to collect the next one.
  always_ff @(posedge write_clk) begin
    if (!write_pointer_rst_n) begin
      write_gray <= gray_code(FIRST_INDEX);
      write_address <= '0;
      write_room <= 1'b0;
      write_empty <= 1'b1;
    end else begin
      write_gray <= write_gray_next;
      if (write_valid) begin
        write_address <= write_address == LAST_ADDRESS ? '0 : write_address + 1'b1;
      end
      write_room <= occupied < COUNT_WIDTH'(ENTRIES);
      write_empty <= occupied == '0;
    end
  end

  // read pointer
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     read_advance;

  sync_bits #(
    .WIDTH(POINTER_WIDTH)
  ) u_write_gray_sync (
    .clk(read_clk),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  assign read_advance = read_take && read_pointer_rst_n && write_gray_synced != read_gray;

  always_ff @(posedge read_clk) begin
    if (!read_pointer_rst_n) begin
      read_gray <= gray_code(FIRST_INDEX);
      read_address <= '0;
    end else if (read_advance) begin
      read_gray <= next_gray(read_gray);
      read_address <= read_address == LAST_ADDRESS ? '0 : read_address + 1'b1;
    end
  end

  // codeword to send, idle when empty
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_codeword <= pcs_pkg::IDLE_CODEWORD;
    end else if (read_take) begin
      read_codeword <= read_advance ? entries[read_address] : pcs_pkg::IDLE_CODEWORD;
    end
  end

endmodule
