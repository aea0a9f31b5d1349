module rx_elastic_buffer #(
  parameter int ENTRIES = pcs_pkg::RX_BUFFER_ENTRIES
) (
  input  logic         scan_mode,

  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_valid,
  input  logic [150:0] write_data,

  input  logic         read_clk,
  input  logic         read_rst_n,
  output logic         read_valid,
  output logic [150:0] read_data
);

  localparam int WIDTH = 151;
  localparam int POSITIONS = 2 * ENTRIES;
  localparam int POINTER_WIDTH = $clog2(POSITIONS);
  localparam int ADDRESS_WIDTH = $clog2(ENTRIES);

  // positions are taken from the middle of the reflected gray sequence, so the wrap changes one bit too
  localparam logic [POINTER_WIDTH-1:0] FIRST_POSITION = POINTER_WIDTH'((1 << (POINTER_WIDTH - 1)) - ENTRIES);
  localparam logic [POINTER_WIDTH-1:0] LAST_POSITION = POINTER_WIDTH'((1 << (POINTER_WIDTH - 1)) + ENTRIES - 1);

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] value;
    value[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index+1] ^ gray[bit_index];
    end
    return value;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] next_position(input logic [POINTER_WIDTH-1:0] position);
    return position == LAST_POSITION ? FIRST_POSITION : position + 1'b1;
  endfunction

  function automatic logic [ADDRESS_WIDTH-1:0] next_address(input logic [ADDRESS_WIDTH-1:0] address);
    return address == ADDRESS_WIDTH'(ENTRIES - 1) ? '0 : address + 1'b1;
  endfunction

  // a pointer stays in reset while the other side is in reset, and after its own
  // reset until that reset has been seen on the other side and the release has come back
  logic write_reset_seen_n;
  logic read_reset_seen_n;
  logic write_reset_returned_n;
  logic read_reset_returned_n;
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

  assign write_pointer_rst_n = write_rst_n & read_reset_seen_n & write_reset_returned_n;
  assign read_pointer_rst_n = read_rst_n & write_reset_seen_n & read_reset_returned_n;

  // pointer crossings
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_read;
  logic [POINTER_WIDTH-1:0] read_gray_write;

  sync_bits #(.WIDTH(POINTER_WIDTH)) u_write_gray_sync (
    .clk(read_clk),
    .async_in(write_gray),
    .sync_out(write_gray_read)
  );

  sync_bits #(.WIDTH(POINTER_WIDTH)) u_read_gray_sync (
    .clk(write_clk),
    .async_in(read_gray),
    .sync_out(read_gray_write)
  );

  // write side
  logic [WIDTH-1:0]         storage [ENTRIES];
  logic [POINTER_WIDTH-1:0] write_position;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [POINTER_WIDTH-1:0] fill;
  logic                     full;
  logic                     write_enable;

  // a full buffer drops the packet rather than overwrite one that has not been read
  assign fill = write_position - to_binary(read_gray_write);
  assign full = fill == POINTER_WIDTH'(ENTRIES) || fill == POINTER_WIDTH'(-ENTRIES);
  assign write_enable = write_valid & !full;

  always_ff @(posedge write_clk) begin
    if (!write_pointer_rst_n) begin
      write_position <= FIRST_POSITION;
      write_gray <= to_gray(FIRST_POSITION);
      write_address <= '0;
    end else if (write_enable) begin
      write_position <= next_position(write_position);
      write_gray <= to_gray(next_position(write_position));
      write_address <= next_address(write_address);
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        storage[entry] <= '0;
      end
    end else if (write_enable) begin
      storage[write_address] <= write_data;
    end
  end

  // read side
  logic [POINTER_WIDTH-1:0] read_position;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     present;

  assign present = write_gray_read != read_gray;

  always_ff @(posedge read_clk) begin
    if (!read_pointer_rst_n) begin
      read_position <= FIRST_POSITION;
      read_gray <= to_gray(FIRST_POSITION);
      read_address <= '0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= present;
      if (present) begin
        read_position <= next_position(read_position);
        read_gray <= to_gray(next_position(read_position));
        read_address <= next_address(read_address);
        read_data <= storage[read_address];
      end
    end
  end

endmodule
