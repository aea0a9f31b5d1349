module axi_lite_slave #(
  parameter int DATA_BITS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,

  // axi4-lite
  input  logic                  awvalid,
  output logic                  awready,
  input  logic [11:0]           awaddr,
  input  logic                  wvalid,
  output logic                  wready,
  input  logic [DATA_BITS-1:0]  wdata,
  input  logic [3:0]            wstrb,
  output logic                  bvalid,
  input  logic                  bready,
  output logic [1:0]            bresp,
  input  logic                  arvalid,
  output logic                  arready,
  input  logic [11:0]           araddr,
  output logic                  rvalid,
  input  logic                  rready,
  output logic [31:0]           rdata,
  output logic [1:0]            rresp,

  // register side
  output logic                  write_strobe,
  output logic [11:0]           write_address,
  output logic [DATA_BITS-1:0]  write_data,
  output logic [3:0]            write_byte_enable,
  input  logic                  write_error,
  output logic [11:0]           read_address,
  input  logic [31:0]           read_data,
  input  logic                  read_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // write address and data, accepted in either order
  logic aw_accept;
  logic w_accept;
  logic aw_held;
  logic w_held;
  logic write_done;
  logic aw_held_next;
  logic w_held_next;

  assign aw_accept = awvalid & awready;
  assign w_accept = wvalid & wready;
  assign write_done = bvalid & bready;
  assign aw_held_next = (aw_held | aw_accept) & !write_done;
  assign w_held_next = (w_held | w_accept) & !write_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      write_address <= 12'd0;
      write_data <= '0;
      write_byte_enable <= 4'd0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      awready <= core_rst_n & !aw_held_next;
      wready <= core_rst_n & !w_held_next;
      if (aw_accept) begin
        write_address <= awaddr;
      end
      if (w_accept) begin
        write_data <= wdata;
        write_byte_enable <= wstrb;
      end
    end
  end

  // write sequence: strobe for one cycle, wait one cycle so that a new lane enable has reached
  // the copies in the blocks, then respond
  logic [1:0] write_step;
  logic       write_interrupted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_step <= 2'd0;
      write_strobe <= 1'b0;
      write_interrupted <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
    end else begin
      write_strobe <= 1'b0;
      case (write_step)
        2'd0: begin
          if (aw_held && w_held) begin
            write_step <= 2'd1;
            write_strobe <= core_rst_n & !write_interrupted & !write_error;
          end
        end
        2'd1: begin
          write_step <= 2'd2;
        end
        2'd2: begin
          write_step <= 2'd3;
          bvalid <= 1'b1;
          if (write_interrupted || !core_rst_n) begin
            bresp <= RESP_SLVERR;
          end else if (write_error) begin
            bresp <= RESP_DECERR;
          end else begin
            bresp <= RESP_OKAY;
          end
        end
        default: begin
          if (bready) begin
            write_step <= 2'd0;
            bvalid <= 1'b0;
          end
        end
      endcase

      if (write_done) begin
        write_interrupted <= 1'b0;
      end else if (!core_rst_n && (aw_held || w_held || aw_accept || w_accept) && !bvalid) begin
        write_interrupted <= 1'b1;
      end
    end
  end

  // read: address held one cycle, data captured from the core-side registers on the next edge
  logic ar_accept;
  logic ar_held;
  logic ar_held_next;
  logic read_done;
  logic read_interrupted;

  assign ar_accept = arvalid & arready;
  assign read_done = rvalid & rready;
  assign ar_held_next = (ar_held | ar_accept) & !read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      arready <= 1'b0;
      read_address <= 12'd0;
      read_interrupted <= 1'b0;
      rvalid <= 1'b0;
      rdata <= 32'd0;
      rresp <= RESP_OKAY;
    end else begin
      ar_held <= ar_held_next;
      arready <= core_rst_n & !ar_held_next;
      if (ar_accept) begin
        read_address <= araddr;
        read_interrupted <= !core_rst_n;
      end
      if (ar_held && !rvalid) begin
        rvalid <= 1'b1;
        if (read_interrupted || !core_rst_n) begin
          rdata <= 32'd0;
          rresp <= RESP_SLVERR;
        end else if (read_error) begin
          rdata <= 32'd0;
          rresp <= RESP_DECERR;
        end else begin
          rdata <= read_data;
          rresp <= RESP_OKAY;
        end
      end else if (read_done) begin
        rvalid <= 1'b0;
      end
    end
  end

endmodule
