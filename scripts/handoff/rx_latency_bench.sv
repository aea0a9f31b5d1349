module rx_latency_bench;
  timeunit 1ns;
  timeprecision 1ps;
  import pcs_tb_pkg::*;

  pcs_tile_tb bench ();

  // the run sets its own offsets at time 0, and the far ends read them from their first edge on
  initial begin
    real offset_ppm;
    if ($value$plusargs("offset_ppm=%f", offset_ppm)) begin
      #0.005;
      for (int lane = 0; lane < LANES; lane++) begin
        rx_ppm[lane] = offset_ppm;
        rx_spread[lane] = 1'b0;
      end
      $display("HANDOFF offset %0.1f ppm on every lane", offset_ppm);
    end
  end
endmodule

function automatic int lane_of(string path, string prefix);
  for (int i = 0; i + prefix.len() < path.len(); i++) begin
    if (path.substr(i, i + prefix.len() - 1) == prefix) begin
      return path.getc(i + prefix.len()) - "0";
    end
  end
  return -1;
endfunction

// entries held, counted from the writes and reads themselves rather than from either side's view of the
// pointers; extremes from the lane's lock on, when the bench starts to check every codeword
module buffer_probe #(
  parameter string KIND = "",
  parameter int ENTRIES = 1
) (
  input logic write_clk,
  input logic write_event,
  input logic write_refused,
  input logic read_clk,
  input logic read_event,
  input logic read_empty
);
  timeunit 1ns;
  timeprecision 1ps;
  import pcs_tb_pkg::*;

  int lane;
  longint writes = 0;
  longint reads = 0;
  longint overflows = 0;
  longint underflows = 0;
  longint empty_reads = 0;
  int lowest = 1 << 30;
  int highest = -1;
  logic checking = 1'b0;

  initial lane = lane_of($sformatf("%m"), "u_lane");

  always @(posedge write_clk) begin
    if (write_event) begin
      writes++;
      if (writes - reads > ENTRIES) begin
        overflows++;
      end
    end
    if (write_refused) begin
      overflows++;
    end
  end

  always @(posedge read_clk) begin
    if (read_event) begin
      reads++;
      if (reads > writes) begin
        underflows++;
      end
    end
    if (read_empty && checking) begin
      empty_reads++;
    end
  end

  // sampled between edges, so that a write and a read on one instant are both counted
  always @(negedge write_clk or negedge read_clk) begin
    if (lane >= 0 && !rx_window[lane] && writes > 0) begin
      checking = 1'b1;
    end
    if (checking) begin
      lowest = int'(writes - reads) < lowest ? int'(writes - reads) : lowest;
      highest = int'(writes - reads) > highest ? int'(writes - reads) : highest;
    end
  end

  final $display("HANDOFF buffer %s lane %0d entries %0d fill_min %0d fill_max %0d overflow %0d underflow %0d writes %0d reads %0d empty_reads %0d",
                 KIND, lane, ENTRIES, lowest, highest, overflows, underflows, writes, reads, empty_reads);
endmodule

// buffer read to port register in core cycles, as the RX_DELAY register takes it, for every codeword
module delay_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       sample,
  input logic [4:0] delay
);
  int lane;
  int lowest = 99;
  int highest = -1;
  longint samples = 0;

  initial lane = lane_of($sformatf("%m"), "u_lane_stats");

  always @(posedge clk) begin
    if (rst_n && sample) begin
      samples++;
      lowest = int'(delay) < lowest ? int'(delay) : lowest;
      highest = int'(delay) > highest ? int'(delay) : highest;
    end
  end

  final $display("HANDOFF latency lane %0d min %0d max %0d codewords %0d", lane, lowest, highest, samples);
endmodule

bind rx_elastic_buffer buffer_probe #(.KIND("rx"), .ENTRIES(ENTRIES)) handoff_probe (
  .write_clk(write_clk),
  .write_event(write_pointer_rst_n && write_enable),
  .write_refused(write_pointer_rst_n && write_valid && full),
  .read_clk(read_clk),
  .read_event(read_pointer_rst_n && present),
  .read_empty(1'b0)
);

bind tx_elastic_buffer buffer_probe #(.KIND("tx"), .ENTRIES(ENTRIES)) handoff_probe (
  .write_clk(write_clk),
  .write_event(write_pointer_rst_n && write_valid),
  .write_refused(1'b0),
  .read_clk(read_clk),
  .read_event(read_advance),
  .read_empty(read_take && read_pointer_rst_n && !read_advance)
);

bind lane_stats delay_probe handoff_probe (
  .clk(clk),
  .rst_n(rst_n),
  .sample(sample),
  .delay(delay)
);
