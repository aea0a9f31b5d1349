diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index bf7459f..e179885 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -10,7 +10,7 @@ module cfg_regs (
   input  logic [11:0]      s_axi_awaddr,
   input  logic             s_axi_wvalid,
   output logic             s_axi_wready,
-  // only the lane enable register holds written data
+  // only the lane enable and lock lost registers take written data
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]      s_axi_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -37,7 +37,9 @@ module cfg_regs (
   input  logic [7:0][15:0] lock_loss_count,
   input  logic [7:0][15:0] prim_mismatch_count,
   input  logic [7:0][4:0]  delay_minimum,
-  input  logic [7:0][4:0]  delay_maximum
+  input  logic [7:0][4:0]  delay_maximum,
+  input  logic [7:0]       lock_loss_counted,
+  input  logic [7:0]       lock_loss_counted_last
 );
 
   localparam logic [31:0] ID_VALUE = 32'h50435331;
@@ -97,16 +99,14 @@ module cfg_regs (
   assign write_lane = write_address[7:5];
   assign write_register = write_address[4:2];
   assign write_error = write_address[1:0] != 2'd0
-                     || !((write_global && write_address[3:2] != 2'd3)
-                       || (write_lane_region && write_register <= 3'd5));
+                     || !(write_global || (write_lane_region && write_register <= 3'd5));
 
   assign read_global = read_address[11:8] == 4'h0 && read_address[7:4] == 4'h0;
   assign read_lane_region = read_address[11:8] == 4'h1;
   assign read_lane = read_address[7:5];
   assign read_register = read_address[4:2];
   assign read_error = read_address[1:0] != 2'd0
-                    || !((read_global && read_address[3:2] != 2'd3)
-                      || (read_lane_region && read_register <= 3'd5));
+                    || !(read_global || (read_lane_region && read_register <= 3'd5));
 
   // cfg writes reach the core side as a one-cycle pulse
   logic strobe_seen;
@@ -130,6 +130,23 @@ module cfg_regs (
     end
   end
 
+  // lock lost flags, set by every lock loss that a counter takes and cleared by a write of ones; a
+  // clear lands one core cycle after the cfg edge that captures read data, so the loss taken at that
+  // edge is kept, as the counters keep it
+  logic [7:0] lock_lost;
+  logic [7:0] lock_lost_clear;
+
+  assign lock_lost_clear = write_pulse && write_global && write_address[3:2] == 2'd3 && write_byte_enable[0]
+                         ? write_data : 8'd0;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      lock_lost <= 8'd0;
+    end else begin
+      lock_lost <= (lock_lost & ~lock_lost_clear) | lock_loss_counted | (lock_lost_clear & lock_loss_counted_last);
+    end
+  end
+
   for (genvar lane = 0; lane < 8; lane++) begin : g_clear
     for (genvar index = 0; index < 6; index++) begin : g_register
       assign stats_clear[lane][index] = write_pulse && write_lane_region && |write_byte_enable
@@ -145,7 +162,8 @@ module cfg_regs (
     case (read_address[3:2])
       2'd0: global_data = ID_VALUE;
       2'd1: global_data = {24'd0, lane_enable};
-      default: global_data = {16'd0, codeword_lock & lane_enable, packet_lock & lane_enable};
+      2'd2: global_data = {16'd0, codeword_lock & lane_enable, packet_lock & lane_enable};
+      default: global_data = {24'd0, lock_lost};
     endcase
   end
 
diff --git a/rtl/lane_stats.sv b/rtl/lane_stats.sv
index 8951e46..fe9a471 100644
--- a/rtl/lane_stats.sv
+++ b/rtl/lane_stats.sv
@@ -27,7 +27,11 @@ module lane_stats #(
   output logic [15:0] lock_loss_count,
   output logic [15:0] prim_mismatch_count,
   output logic [4:0]  delay_minimum,
-  output logic [4:0]  delay_maximum
+  output logic [4:0]  delay_maximum,
+
+  // the lock loss that the counter takes this cycle, and the one it took in the last
+  output logic        lock_loss_counted,
+  output logic        lock_loss_counted_last
 );
 
   // two stages from the ports and the lane to the east end
@@ -103,6 +107,8 @@ module lane_stats #(
   assign header_error_count = count[2];
   assign lock_loss_count = count[3];
   assign prim_mismatch_count = count[4];
+  assign lock_loss_counted = increment[3];
+  assign lock_loss_counted_last = increment_last[3];
 
   // receive delay
   assign sample = event_stage[EVENT_STAGES - 1][5];
diff --git a/rtl/pcs_tile.sv b/rtl/pcs_tile.sv
index 54d4403..46c4dcf 100644
--- a/rtl/pcs_tile.sv
+++ b/rtl/pcs_tile.sv
@@ -996,6 +996,8 @@ module pcs_tile (
   logic [7:0][15:0] prim_mismatch_count;
   logic [7:0][4:0]  delay_minimum;
   logic [7:0][4:0]  delay_maximum;
+  logic [7:0]       lock_loss_counted;
+  logic [7:0]       lock_loss_counted_last;
 
   // rxs_time is the count of two cycles before the buffer read (ctl_time register and the
   // lane's own copy), and stats_time_count trails the count by one cycle
@@ -1020,7 +1022,9 @@ module pcs_tile (
     .lock_loss_count(lock_loss_count[0]),
     .prim_mismatch_count(prim_mismatch_count[0]),
     .delay_minimum(delay_minimum[0]),
-    .delay_maximum(delay_maximum[0])
+    .delay_maximum(delay_maximum[0]),
+    .lock_loss_counted(lock_loss_counted[0]),
+    .lock_loss_counted_last(lock_loss_counted_last[0])
   );
 
   lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats1 (
@@ -1042,7 +1046,9 @@ module pcs_tile (
     .lock_loss_count(lock_loss_count[1]),
     .prim_mismatch_count(prim_mismatch_count[1]),
     .delay_minimum(delay_minimum[1]),
-    .delay_maximum(delay_maximum[1])
+    .delay_maximum(delay_maximum[1]),
+    .lock_loss_counted(lock_loss_counted[1]),
+    .lock_loss_counted_last(lock_loss_counted_last[1])
   );
 
   lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats2 (
@@ -1064,7 +1070,9 @@ module pcs_tile (
     .lock_loss_count(lock_loss_count[2]),
     .prim_mismatch_count(prim_mismatch_count[2]),
     .delay_minimum(delay_minimum[2]),
-    .delay_maximum(delay_maximum[2])
+    .delay_maximum(delay_maximum[2]),
+    .lock_loss_counted(lock_loss_counted[2]),
+    .lock_loss_counted_last(lock_loss_counted_last[2])
   );
 
   lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats3 (
@@ -1086,7 +1094,9 @@ module pcs_tile (
     .lock_loss_count(lock_loss_count[3]),
     .prim_mismatch_count(prim_mismatch_count[3]),
     .delay_minimum(delay_minimum[3]),
-    .delay_maximum(delay_maximum[3])
+    .delay_maximum(delay_maximum[3]),
+    .lock_loss_counted(lock_loss_counted[3]),
+    .lock_loss_counted_last(lock_loss_counted_last[3])
   );
 
   lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats4 (
@@ -1108,7 +1118,9 @@ module pcs_tile (
     .lock_loss_count(lock_loss_count[4]),
     .prim_mismatch_count(prim_mismatch_count[4]),
     .delay_minimum(delay_minimum[4]),
-    .delay_maximum(delay_maximum[4])
+    .delay_maximum(delay_maximum[4]),
+    .lock_loss_counted(lock_loss_counted[4]),
+    .lock_loss_counted_last(lock_loss_counted_last[4])
   );
 
   lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats5 (
@@ -1130,7 +1142,9 @@ module pcs_tile (
     .lock_loss_count(lock_loss_count[5]),
     .prim_mismatch_count(prim_mismatch_count[5]),
     .delay_minimum(delay_minimum[5]),
-    .delay_maximum(delay_maximum[5])
+    .delay_maximum(delay_maximum[5]),
+    .lock_loss_counted(lock_loss_counted[5]),
+    .lock_loss_counted_last(lock_loss_counted_last[5])
   );
 
   lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats6 (
@@ -1152,7 +1166,9 @@ module pcs_tile (
     .lock_loss_count(lock_loss_count[6]),
     .prim_mismatch_count(prim_mismatch_count[6]),
     .delay_minimum(delay_minimum[6]),
-    .delay_maximum(delay_maximum[6])
+    .delay_maximum(delay_maximum[6]),
+    .lock_loss_counted(lock_loss_counted[6]),
+    .lock_loss_counted_last(lock_loss_counted_last[6])
   );
 
   lane_stats #(.CAPTURE_OFFSET(CAPTURE_OFFSET)) u_lane_stats7 (
@@ -1174,7 +1190,9 @@ module pcs_tile (
     .lock_loss_count(lock_loss_count[7]),
     .prim_mismatch_count(prim_mismatch_count[7]),
     .delay_minimum(delay_minimum[7]),
-    .delay_maximum(delay_maximum[7])
+    .delay_maximum(delay_maximum[7]),
+    .lock_loss_counted(lock_loss_counted[7]),
+    .lock_loss_counted_last(lock_loss_counted_last[7])
   );
 
   // registers
@@ -1210,7 +1228,9 @@ module pcs_tile (
     .lock_loss_count(lock_loss_count),
     .prim_mismatch_count(prim_mismatch_count),
     .delay_minimum(delay_minimum),
-    .delay_maximum(delay_maximum)
+    .delay_maximum(delay_maximum),
+    .lock_loss_counted(lock_loss_counted),
+    .lock_loss_counted_last(lock_loss_counted_last)
   );
 
 endmodule
diff --git a/tb/far_end.sv b/tb/far_end.sv
index b29e70c..1d131dc 100644
--- a/tb/far_end.sv
+++ b/tb/far_end.sv
@@ -62,8 +62,10 @@ module far_end (
   rx_codeword_t pending [$];
   longint pending_word [$];
   logic pending_marked [$];
+  logic pending_loss [$];
   logic sample_due;
   logic marked;
+  logic loss_marked;
   int burst_index;
 
   // random payloads, as the link layer's own scrambling leaves them
@@ -87,7 +89,9 @@ module far_end (
     pending.push_back(entry);
     pending_word.push_back((bits_pushed - 1) / 30);
     pending_marked.push_back(marked);
+    pending_loss.push_back(loss_marked);
     marked = 1'b0;
+    loss_marked = 1'b0;
   endfunction
 
   function automatic int random_position(int region);
@@ -175,12 +179,15 @@ module far_end (
       packet_b = random_packet($urandom_range(7) == 0);
     end
 
+    // a burst cut short by a test leaves no count behind for the next one
     if (injections[lane].size() == 0) begin
+      burst_index = 0;
       push_bits(line_code::encode(packet_a, packet_b), 300);
       push_expected(packet_a, packet_b);
       return;
     end
     if (injections[lane][0].gap > 0) begin
+      burst_index = 0;
       injections[lane][0].gap--;
       push_bits(line_code::encode(packet_a, packet_b), 300);
       push_expected(packet_a, packet_b);
@@ -230,10 +237,12 @@ module far_end (
         target = {30'd0, value};
         line = line_code::encode(packet_a, packet_b) ^ syndrome_pattern(target);
         push_bits(line, 300);
+        loss_marked = item.kind == INJECT_LOCK_LOSS && burst_index == 16;
         push_uncorrectable(line);
         if (item.kind == INJECT_LOCK_LOSS && burst_index == 16) begin
           rx_window_open(lane, 0.0);
           expected_lock_losses[lane]++;
+          expected_lock_lost[lane] = 1'b1;
         end
       end
       // register length above two: zero syndromes below the first nonzero one, which no
@@ -343,8 +352,10 @@ module far_end (
     pending.delete();
     pending_word.delete();
     pending_marked.delete();
+    pending_loss.delete();
     sample_due = 1'b0;
     marked = 1'b0;
+    loss_marked = 1'b0;
     burst_index = 0;
     words_sent = 0;
     bits_pushed = 0;
@@ -402,6 +413,9 @@ module far_end (
         if (pending_marked.pop_front()) begin
           inject_sample_ns[lane] = $realtime;
         end
+        if (pending_loss.pop_front()) begin
+          lock_loss_sample_ns[lane] = $realtime;
+        end
         sample_due = 1'b0;
       end
       #0.3;
diff --git a/tb/lock_lost_tb.sv b/tb/lock_lost_tb.sv
new file mode 100644
index 0000000..a69abf6
--- /dev/null
+++ b/tb/lock_lost_tb.sv
@@ -0,0 +1,505 @@
+module lock_lost_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int LANES = 8;
+
+  localparam logic [11:0] LANE_ENABLE = 12'h004;
+  localparam logic [11:0] LOCK_LOST = 12'h00C;
+  localparam logic [11:0] LOCK_LOSSES = 12'h10C;
+
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+
+  function automatic logic [11:0] lock_losses(int lane);
+    return LOCK_LOSSES + 12'(32 * lane);
+  endfunction
+
+  // clocks, cfg_clk rising with every other core_clk edge
+
+  logic core_clk = 1'b0;
+  logic cfg_clk = 1'b0;
+
+  initial begin
+    forever begin
+      #0.5;
+      core_clk = ~core_clk;
+      if (core_clk) begin
+        cfg_clk = ~cfg_clk;
+      end
+    end
+  end
+
+  logic core_rst_n = 1'b0;
+  logic cfg_rst_n = 1'b0;
+  logic [LANES-1:0] lock_loss = '0;
+
+  logic         s_axi_awvalid = 1'b0;
+  logic         s_axi_awready;
+  logic [11:0]  s_axi_awaddr = '0;
+  logic         s_axi_wvalid = 1'b0;
+  logic         s_axi_wready;
+  logic [31:0]  s_axi_wdata = '0;
+  logic [3:0]   s_axi_wstrb = '0;
+  logic         s_axi_bvalid;
+  logic         s_axi_bready = 1'b0;
+  logic [1:0]   s_axi_bresp;
+  logic         s_axi_arvalid = 1'b0;
+  logic         s_axi_arready;
+  logic [11:0]  s_axi_araddr = '0;
+  logic         s_axi_rvalid;
+  logic         s_axi_rready = 1'b0;
+  logic [31:0]  s_axi_rdata;
+  logic [1:0]   s_axi_rresp;
+
+  logic [7:0]       lane_enable;
+  logic [7:0][5:0]  stats_clear;
+  logic [7:0][15:0] corrected_count;
+  logic [7:0][15:0] uncorrectable_count;
+  logic [7:0][15:0] header_error_count;
+  logic [7:0][15:0] lock_loss_count;
+  logic [7:0][15:0] prim_mismatch_count;
+  logic [7:0][4:0]  delay_minimum;
+  logic [7:0][4:0]  delay_maximum;
+  logic [7:0]       lock_loss_counted;
+  logic [7:0]       lock_loss_counted_last;
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
+    lane_stats u_lane_stats (
+      .clk(core_clk),
+      .rst_n(core_rst_n),
+      .lane_enable(lane_enable[lane]),
+      .time_count(5'd0),
+      .codeword(1'b0),
+      .corrected(1'b0),
+      .uncorrectable(1'b0),
+      .codeword_time(5'd0),
+      .header_error(1'b0),
+      .lock_loss(lock_loss[lane]),
+      .prim_mismatch(1'b0),
+      .clear(stats_clear[lane]),
+      .corrected_count(corrected_count[lane]),
+      .uncorrectable_count(uncorrectable_count[lane]),
+      .header_error_count(header_error_count[lane]),
+      .lock_loss_count(lock_loss_count[lane]),
+      .prim_mismatch_count(prim_mismatch_count[lane]),
+      .delay_minimum(delay_minimum[lane]),
+      .delay_maximum(delay_maximum[lane]),
+      .lock_loss_counted(lock_loss_counted[lane]),
+      .lock_loss_counted_last(lock_loss_counted_last[lane])
+    );
+  end
+
+  cfg_regs u_cfg_regs (
+    .cfg_clk(cfg_clk),
+    .cfg_rst_n(cfg_rst_n),
+    .core_clk(core_clk),
+    .core_rst_n(core_rst_n),
+    .s_axi_awvalid(s_axi_awvalid),
+    .s_axi_awready(s_axi_awready),
+    .s_axi_awaddr(s_axi_awaddr),
+    .s_axi_wvalid(s_axi_wvalid),
+    .s_axi_wready(s_axi_wready),
+    .s_axi_wdata(s_axi_wdata),
+    .s_axi_wstrb(s_axi_wstrb),
+    .s_axi_bvalid(s_axi_bvalid),
+    .s_axi_bready(s_axi_bready),
+    .s_axi_bresp(s_axi_bresp),
+    .s_axi_arvalid(s_axi_arvalid),
+    .s_axi_arready(s_axi_arready),
+    .s_axi_araddr(s_axi_araddr),
+    .s_axi_rvalid(s_axi_rvalid),
+    .s_axi_rready(s_axi_rready),
+    .s_axi_rdata(s_axi_rdata),
+    .s_axi_rresp(s_axi_rresp),
+    .lane_enable(lane_enable),
+    .packet_lock(8'd0),
+    .codeword_lock(8'd0),
+    .stats_clear(stats_clear),
+    .corrected_count(corrected_count),
+    .uncorrectable_count(uncorrectable_count),
+    .header_error_count(header_error_count),
+    .lock_loss_count(lock_loss_count),
+    .prim_mismatch_count(prim_mismatch_count),
+    .delay_minimum(delay_minimum),
+    .delay_maximum(delay_maximum),
+    .lock_loss_counted(lock_loss_counted),
+    .lock_loss_counted_last(lock_loss_counted_last)
+  );
+
+  int error_count = 0;
+  logic run_complete = 1'b0;
+
+  function automatic void bench_error(string message);
+    error_count++;
+    if (error_count <= 20) begin
+      $display("%0.3f ns: error: %s", $realtime, message);
+    end
+  endfunction
+
+  // steps fall on the falling edge of core_clk
+
+  task automatic core_wait(int cycles);
+    repeat (cycles) begin
+      @(posedge core_clk);
+    end
+    @(negedge core_clk);
+  endtask
+
+  // on a falling core_clk edge, cfg_clk low means that the next rising edge is a cfg_clk edge
+  task automatic cfg_phase(logic level);
+    core_wait(1);
+    if (cfg_clk != level) begin
+      core_wait(1);
+    end
+  endtask
+
+  task automatic pulse(logic [LANES-1:0] lanes, int cycles);
+    lock_loss = lanes;
+    core_wait(cycles);
+    lock_loss = '0;
+  endtask
+
+  // AXI4-Lite master with a read and a write posted together
+
+  logic [31:0] read_data;
+  logic [1:0] read_response;
+  logic [1:0] write_response;
+  int read_edge;
+  int write_edge;
+
+  task automatic access(input logic do_read, input logic [11:0] read_address, input logic do_write,
+                        input logic [11:0] write_address, input logic [31:0] data, input logic [3:0] strobe);
+    logic ar_done;
+    logic aw_done;
+    logic w_done;
+    logic r_done;
+    logic b_done;
+    logic ar_now;
+    logic aw_now;
+    logic w_now;
+    logic r_now;
+    logic b_now;
+    logic [31:0] data_seen;
+    logic [1:0] read_seen;
+    logic [1:0] write_seen;
+    int steps;
+    s_axi_araddr = read_address;
+    s_axi_arvalid = do_read;
+    s_axi_rready = do_read;
+    s_axi_awaddr = write_address;
+    s_axi_awvalid = do_write;
+    s_axi_wdata = data;
+    s_axi_wstrb = strobe;
+    s_axi_wvalid = do_write;
+    s_axi_bready = do_write;
+    ar_done = !do_read;
+    r_done = !do_read;
+    aw_done = !do_write;
+    w_done = !do_write;
+    b_done = !do_write;
+    read_data = '0;
+    read_response = SLVERR;
+    write_response = SLVERR;
+    read_edge = -1;
+    write_edge = -1;
+    steps = 0;
+
+    // handshakes are judged on the falling edge before each cfg_clk edge
+    while (!(ar_done && r_done && aw_done && w_done && b_done) && steps < 100) begin
+      ar_now = 1'b0;
+      aw_now = 1'b0;
+      w_now = 1'b0;
+      r_now = 1'b0;
+      b_now = 1'b0;
+      if (!cfg_clk) begin
+        steps++;
+        ar_now = s_axi_arvalid && s_axi_arready;
+        aw_now = s_axi_awvalid && s_axi_awready;
+        w_now = s_axi_wvalid && s_axi_wready;
+        r_now = s_axi_rvalid && s_axi_rready;
+        b_now = s_axi_bvalid && s_axi_bready;
+        data_seen = s_axi_rdata;
+        read_seen = s_axi_rresp;
+        write_seen = s_axi_bresp;
+      end
+      core_wait(1);
+      if (ar_now) begin
+        ar_done = 1'b1;
+        s_axi_arvalid = 1'b0;
+        read_edge = steps;
+      end
+      if (aw_now) begin
+        aw_done = 1'b1;
+        s_axi_awvalid = 1'b0;
+      end
+      if (w_now) begin
+        w_done = 1'b1;
+        s_axi_wvalid = 1'b0;
+      end
+      if (do_write && write_edge < 0 && aw_done && w_done) begin
+        write_edge = steps;
+      end
+      if (r_now) begin
+        r_done = 1'b1;
+        s_axi_rready = 1'b0;
+        read_data = data_seen;
+        read_response = read_seen;
+      end
+      if (b_now) begin
+        b_done = 1'b1;
+        s_axi_bready = 1'b0;
+        write_response = write_seen;
+      end
+    end
+    if (steps == 100) begin
+      bench_error($sformatf("axi: access to %h and %h not finished", read_address, write_address));
+    end
+    s_axi_arvalid = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_rready = 1'b0;
+    s_axi_bready = 1'b0;
+  endtask
+
+  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
+    access(1'b1, address, 1'b0, '0, '0, '0);
+    data = read_data;
+    if (read_response != OKAY) begin
+      bench_error($sformatf("read of %h answered %b", address, read_response));
+    end
+  endtask
+
+  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
+    access(1'b0, '0, 1'b1, address, data, strobe);
+    if (write_response != OKAY) begin
+      bench_error($sformatf("write of %h answered %b", address, write_response));
+    end
+  endtask
+
+  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
+    logic [31:0] data;
+    read_register(address, data);
+    if (data != expected) begin
+      bench_error($sformatf("%s reads %h, expected %h", name, data, expected));
+    end
+  endtask
+
+  // A loss on one lane met by an access on one cfg edge, at core cycle offsets from -8 to 8 on both
+  // cfg phases. The access reads LOCK_LOST or LOCK_LOSSES beside a clear of the lane's bit, or reads
+  // LOCK_LOST beside a clear of every other bit.
+  int shown_count;
+  int missed_count;
+
+  task automatic sweep(int lane, int kind, logic [7:0] others);
+    logic [7:0] lane_bit;
+    logic [31:0] count;
+    logic [31:0] seen;
+    logic [31:0] kept;
+    logic [31:0] expected;
+    logic [11:0] read_address;
+    logic [31:0] clear_data;
+    logic shown;
+    lane_bit = 8'(1 << lane);
+    read_address = kind == 1 ? lock_losses(lane) : LOCK_LOST;
+    clear_data = kind == 2 ? 32'(~lane_bit) : 32'(lane_bit);
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = -8; offset <= 8; offset++) begin
+        write_register(LOCK_LOST, 32'hFF, 4'h1);
+        if (others != 8'h0) begin
+          pulse(others, 1);
+          core_wait(4);
+        end
+        read_register(lock_losses(lane), count);
+        cfg_phase(1'(phase));
+        fork
+          begin
+            if (offset > 0) begin
+              core_wait(offset);
+            end
+            pulse(lane_bit, 1);
+          end
+          begin
+            if (offset < 0) begin
+              core_wait(-offset);
+            end
+            access(1'b1, read_address, 1'b1, LOCK_LOST, clear_data, 4'h1);
+          end
+        join
+        seen = read_data;
+        if (read_edge != write_edge || read_response != OKAY || write_response != OKAY) begin
+          bench_error($sformatf("lane %0d: access answered %b %b on edges %0d and %0d", lane, read_response,
+                                write_response, read_edge, write_edge));
+        end
+        core_wait(8);
+        read_register(LOCK_LOST, kept);
+        if (kind == 1) begin
+          shown = seen == count + 1;
+          if (!shown && seen != count) begin
+            bench_error($sformatf("lane %0d offset %0d: LOCK_LOSSES reads %h beside a clear, before %h", lane, offset,
+                                  seen, count));
+          end
+          expected = shown ? 32'(others) : 32'(others | lane_bit);
+        end else begin
+          shown = seen[lane];
+          if (seen != 32'(others | (shown ? lane_bit : 8'h0))) begin
+            bench_error($sformatf("lane %0d offset %0d: LOCK_LOST reads %h beside a loss, others %h", lane, offset,
+                                  seen, others));
+          end
+          expected = kind == 2 ? 32'(lane_bit) : shown ? 32'(others) : 32'(others | lane_bit);
+        end
+        if (kept != expected) begin
+          bench_error($sformatf("lane %0d offset %0d phase %0d kind %0d: LOCK_LOST %h after the access, expected %h",
+                                lane, offset, phase, kind, kept, expected));
+        end
+        if (shown) begin
+          shown_count++;
+        end else begin
+          missed_count++;
+        end
+      end
+    end
+  endtask
+
+  task automatic check_sweep(string name);
+    $display("%s: %0d losses shown by the read, %0d missed", name, shown_count, missed_count);
+    if (shown_count == 0 || missed_count == 0) begin
+      bench_error($sformatf("%s did not cross the loss", name));
+    end
+    shown_count = 0;
+    missed_count = 0;
+  endtask
+
+  initial begin
+    logic [31:0] count;
+    shown_count = 0;
+    missed_count = 0;
+    core_wait(10);
+    core_rst_n = 1'b1;
+    cfg_rst_n = 1'b1;
+    core_wait(10);
+
+    // reset value and unused bits
+    expect_register(LOCK_LOST, 32'h0, "LOCK_LOST after reset");
+    write_register(LANE_ENABLE, 32'hFF, 4'h1);
+    core_wait(4);
+
+    // two lanes in one cycle
+    pulse(8'h21, 1);
+    core_wait(6);
+    expect_register(LOCK_LOST, 32'h0000_0021, "LOCK_LOST after losses on lanes 0 and 5");
+    expect_register(lock_losses(0), 32'h1, "LOCK_LOSSES0 after a loss");
+    expect_register(lock_losses(5), 32'h1, "LOCK_LOSSES5 after a loss");
+
+    // writes without effect, and a clear of one bit
+    write_register(LOCK_LOST, 32'hFFFF_FFFF, 4'hE);
+    write_register(LOCK_LOST, 32'hFFFF_FFFF, 4'h0);
+    write_register(LOCK_LOST, 32'hFFFF_FF00, 4'hF);
+    expect_register(LOCK_LOST, 32'h0000_0021, "LOCK_LOST after writes without effect");
+    write_register(LOCK_LOST, 32'hA5A5_A501, 4'h3);
+    expect_register(LOCK_LOST, 32'h0000_0020, "LOCK_LOST after a clear of lane 0");
+    expect_register(lock_losses(0), 32'h1, "LOCK_LOSSES0 after a clear of its LOCK_LOST bit");
+    write_register(lock_losses(5), 32'h0, 4'h8);
+    expect_register(lock_losses(5), 32'h0, "LOCK_LOSSES5 after a clear");
+    expect_register(LOCK_LOST, 32'h0000_0020, "LOCK_LOST after a clear of LOCK_LOSSES5");
+
+    // losses met by reads and clears
+    sweep(2, 0, 8'h00);
+    sweep(3, 0, 8'h41);
+    check_sweep("own clear");
+    sweep(4, 1, 8'h00);
+    sweep(6, 1, 8'h82);
+    check_sweep("counter read");
+    sweep(7, 2, 8'h09);
+    check_sweep("other clears");
+
+    // disabled lanes keep their bits, can be cleared and take no loss
+    write_register(LOCK_LOST, 32'hFF, 4'h1);
+    write_register(lock_losses(3), 32'h0, 4'hF);
+    pulse(8'h18, 1);
+    core_wait(6);
+    write_register(LANE_ENABLE, 32'hE7, 4'h1);
+    core_wait(4);
+    pulse(8'h1C, 1);
+    core_wait(6);
+    expect_register(LOCK_LOST, 32'h0000_001C, "LOCK_LOST with lanes 3 and 4 disabled");
+    expect_register(lock_losses(3), 32'h1, "LOCK_LOSSES3 after a loss while disabled");
+    write_register(LOCK_LOST, 32'h08, 4'h1);
+    expect_register(LOCK_LOST, 32'h0000_0014, "LOCK_LOST after a clear of disabled lane 3");
+    write_register(LANE_ENABLE, 32'hFF, 4'h1);
+    core_wait(4);
+    expect_register(LOCK_LOST, 32'h0000_0014, "LOCK_LOST after lanes 3 and 4 are enabled again");
+
+    // saturated counter
+    write_register(LOCK_LOST, 32'hFF, 4'h1);
+    write_register(lock_losses(1), 32'h0, 4'hF);
+    pulse(8'h02, 65535);
+    core_wait(6);
+    expect_register(lock_losses(1), 32'h0000_FFFF, "LOCK_LOSSES1 after 65,535 losses");
+    write_register(LOCK_LOST, 32'h02, 4'h1);
+    expect_register(LOCK_LOST, 32'h0, "LOCK_LOST after a clear at saturation");
+    pulse(8'h02, 1);
+    core_wait(6);
+    expect_register(LOCK_LOST, 32'h0000_0002, "LOCK_LOST after a loss at saturation");
+    expect_register(lock_losses(1), 32'h0000_FFFF, "LOCK_LOSSES1 after a loss at saturation");
+    sweep(1, 0, 8'h10);
+    check_sweep("own clear at saturation");
+    sweep(1, 2, 8'h21);
+    check_sweep("other clears at saturation");
+    read_register(lock_losses(1), count);
+    if (count != 32'h0000_FFFF) begin
+      bench_error($sformatf("LOCK_LOSSES1 reads %h after the sweeps at saturation", count));
+    end
+
+    // cfg reset alone, with a loss inside it and a clear in the first cycle after it
+    write_register(LOCK_LOST, 32'hFF, 4'h1);
+    pulse(8'h41, 1);
+    core_wait(6);
+    cfg_rst_n = 1'b0;
+    core_wait(4);
+    pulse(8'h80, 1);
+    core_wait(8);
+    cfg_rst_n = 1'b1;
+    access(1'b1, LOCK_LOST, 1'b1, LOCK_LOST, 32'h01, 4'h1);
+    if (read_data != 32'h0000_00C1 || read_response != OKAY || write_response != OKAY) begin
+      bench_error($sformatf("LOCK_LOST in the first cycle after the cfg reset reads %h %b %b, expected 000000c1",
+                            read_data, read_response, write_response));
+    end
+    expect_register(LOCK_LOST, 32'h0000_00C0, "LOCK_LOST after a clear of lane 0 after the cfg reset");
+
+    // core reset clears, and a read in the first cycle after it
+    core_rst_n = 1'b0;
+    core_wait(8);
+    core_rst_n = 1'b1;
+    access(1'b1, LOCK_LOST, 1'b1, LOCK_LOST, 32'h0, 4'h1);
+    if (read_data != 32'h0 || read_response != OKAY || write_response != OKAY) begin
+      bench_error($sformatf("LOCK_LOST in the first cycle after the core reset reads %h %b %b", read_data,
+                            read_response, write_response));
+    end
+    expect_register(lock_losses(6), 32'h0, "LOCK_LOSSES6 after the core reset");
+    write_register(LANE_ENABLE, 32'h01, 4'h1);
+    core_wait(4);
+    pulse(8'h01, 1);
+    core_wait(6);
+    expect_register(LOCK_LOST, 32'h0000_0001, "LOCK_LOST after a loss after the core reset");
+
+    run_complete = 1'b1;
+    $finish;
+  end
+
+  initial begin
+    #1000000;
+    $display("%0.1f ns: watchdog expired", $realtime);
+    $finish;
+  end
+
+  final begin
+    if (run_complete && error_count == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+  end
+
+endmodule
diff --git a/tb/pcs_tb_pkg.sv b/tb/pcs_tb_pkg.sv
index 0f2cc49..93b687a 100644
--- a/tb/pcs_tb_pkg.sv
+++ b/tb/pcs_tb_pkg.sv
@@ -374,8 +374,12 @@ package pcs_tb_pkg;
   int expected_header_errors [LANES];
   int expected_prim_mismatch [LANES];
   int expected_lock_losses [LANES];
+  logic [LANES-1:0] expected_lock_lost = '0;
   int delivered_codewords [LANES];
 
+  // rx_clk edge that sampled the codeword completing a lock loss burst
+  real lock_loss_sample_ns [LANES];
+
   // transmit side of the far end
   int tx_break [LANES];
   int tx_epoch [LANES];
@@ -451,6 +455,7 @@ package pcs_tb_pkg;
       expected_header_errors[lane] = 0;
       expected_prim_mismatch[lane] = 0;
       expected_lock_losses[lane] = 0;
+      lock_loss_sample_ns[lane] = 0.0;
       delivered_codewords[lane] = 0;
       tx_break[lane] = 1;
       tx_epoch[lane] = 0;
diff --git a/tb/pcs_tile_tb.sv b/tb/pcs_tile_tb.sv
index c626e39..f7a8c5a 100644
--- a/tb/pcs_tile_tb.sv
+++ b/tb/pcs_tile_tb.sv
@@ -13,6 +13,7 @@ module pcs_tile_tb;
   localparam logic [11:0] ID = 12'h000;
   localparam logic [11:0] LANE_ENABLE = 12'h004;
   localparam logic [11:0] LOCK_STATUS = 12'h008;
+  localparam logic [11:0] LOCK_LOST = 12'h00C;
   localparam logic [11:0] CORRECTED = 12'h100;
   localparam logic [11:0] UNCORRECTABLE = 12'h104;
   localparam logic [11:0] HEADER_ERRORS = 12'h108;
@@ -542,6 +543,7 @@ module pcs_tile_tb;
       expected_lock_losses[lane] = 0;
       delivered_codewords[lane] = 0;
     end
+    expected_lock_lost = '0;
     enabled_lanes = '0;
     core_rst_n = 1'b1;
     core_held = 1'b0;
@@ -616,6 +618,48 @@ module pcs_tile_tb;
     injections[lane].push_back(item);
   endfunction
 
+  // the lanes must hold codeword lock; returns once every loss has reached the registers
+  task automatic lose_lock(logic [7:0] lanes);
+    logic [7:0] sampled;
+    real start_ns;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lanes[lane]) begin
+        lock_loss_sample_ns[lane] = 0.0;
+        inject(lane, INJECT_LOCK_LOSS, 0, 0, 0, 17);
+      end
+    end
+    start_ns = $realtime;
+    do begin
+      core_wait(1);
+      for (int lane = 0; lane < LANES; lane++) begin
+        sampled[lane] = lock_loss_sample_ns[lane] != 0.0;
+      end
+    end while ((sampled & lanes) != lanes && $realtime - start_ns < 1000.0);
+    if ((sampled & lanes) != lanes) begin
+      bench_error($sformatf("lock loss bursts on lanes %b not sent", lanes & ~sampled));
+    end
+    wait_ns(40.0);
+  endtask
+
+  // marked codewords of a lane sampled from now on
+  task automatic wait_marked(int lane, int count);
+    for (int i = 0; i < count; i++) begin
+      inject_sample_ns[lane] = 0.0;
+      while (inject_sample_ns[lane] == 0.0) begin
+        core_wait(1);
+      end
+    end
+  endtask
+
+  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                              input logic [1:0] expected, input string name);
+    logic [1:0] response;
+    axi_write(address, data, strobe, 0, response);
+    if (response != expected) begin
+      bench_error($sformatf("%s answered %b, expected %b", name, response, expected));
+    end
+  endtask
+
   // end of run
 
   task automatic check_registers(logic [7:0] locked_lanes, output int latency_max);
@@ -644,6 +688,7 @@ module pcs_tile_tb;
       end
     end
     expect_register(LOCK_STATUS, {16'd0, locked_lanes, locked_lanes}, "LOCK_STATUS");
+    expect_register(LOCK_LOST, 32'(expected_lock_lost), "LOCK_LOST");
     expect_register(LANE_ENABLE, 32'(enabled_lanes), "LANE_ENABLE");
   endtask
 
@@ -818,11 +863,48 @@ module pcs_tile_tb;
         bench_error($sformatf("lane %0d: lock loss burst not sent", lane));
       end
     end
+    check_two_lock_losses();
     wait_lock(8'hFF, 5000.0);
     core_wait(300);
     finish_run(8'hFF);
   endtask
 
+  // lanes 6 and 7 lose lock on one codeword while the other lanes carry traffic
+  task automatic check_two_lock_losses();
+    real apart_ns;
+    logic sampled;
+    sampled = 1'b0;
+    for (int cycle = 0; cycle < 200 && !sampled; cycle++) begin
+      core_wait(1);
+      sampled = lock_loss_sample_ns[6] != 0.0 && lock_loss_sample_ns[7] != 0.0;
+    end
+    wait_ns(40.0);
+    apart_ns = lock_loss_sample_ns[7] - lock_loss_sample_ns[6];
+    $display("lock lost on lanes 6 and 7, bursts sampled %0.3f ns apart", apart_ns);
+    if (!sampled || apart_ns > PACKET_NS || apart_ns < -PACKET_NS) begin
+      bench_error("lock loss bursts on lanes 6 and 7 not on one codeword");
+    end
+    expect_register(LOCK_LOST, 32'h0000_00C0, "LOCK_LOST after lock losses on lanes 6 and 7");
+    expect_register(lane_register(LOCK_LOSSES, 6), 32'h1, "LOCK_LOSSES6 after a lock loss");
+    expect_register(lane_register(LOCK_LOSSES, 7), 32'h1, "LOCK_LOSSES7 after a lock loss");
+
+    // writes without strobe 0, or with bits 7:0 clear
+    expect_write(LOCK_LOST, 32'hFFFF_FFFF, 4'hE, OKAY, "LOCK_LOST write without strobe 0");
+    expect_write(LOCK_LOST, 32'hFFFF_FFFF, 4'h0, OKAY, "LOCK_LOST write without strobes");
+    expect_write(LOCK_LOST, 32'hFFFF_FF00, 4'hF, OKAY, "LOCK_LOST write of zeros in bits 7:0");
+    expect_register(LOCK_LOST, 32'h0000_00C0, "LOCK_LOST after writes without effect");
+
+    // each clear leaves the other register alone
+    expect_write(lane_register(LOCK_LOSSES, 6), 32'h0, 4'h2, OKAY, "LOCK_LOSSES6 clear");
+    expected_lock_losses[6] = 0;
+    expect_register(lane_register(LOCK_LOSSES, 6), 32'h0, "LOCK_LOSSES6 after a clear");
+    expect_register(LOCK_LOST, 32'h0000_00C0, "LOCK_LOST after a clear of LOCK_LOSSES6");
+    expect_write(LOCK_LOST, 32'h5A5A_3F80, 4'h3, OKAY, "LOCK_LOST clear of lane 7");
+    expect_register(LOCK_LOST, 32'h0000_0040, "LOCK_LOST after a clear of lane 7");
+    expect_register(lane_register(LOCK_LOSSES, 7), 32'h1, "LOCK_LOSSES7 after a clear of its LOCK_LOST bit");
+    expected_lock_lost = 8'h40;
+  endtask
+
   task automatic run_reset_core();
     logic [31:0] data;
     logic [1:0] response;
@@ -903,15 +985,40 @@ module pcs_tile_tb;
     end
     set_lanes(8'hFF);
     wait_lock(8'hFF, 4000.0);
+
+    // lock lost on two lanes in traffic, then LOCK_LOST read and cleared in the first cycle after a core reset
+    lose_lock(8'h12);
+    expect_register(LOCK_LOST, 32'h0000_0012, "LOCK_LOST before the core reset");
+    core_reset(20, 1'b0, '0, OKAY);
+    axi_run(5'b11111, LOCK_LOST, LOCK_LOST, 32'hFF, 4'h1, 0);
+    if (axi_read_response != OKAY || axi_read_data != 32'h0) begin
+      bench_error($sformatf("LOCK_LOST read after the core reset answered %h %b", axi_read_data,
+                            axi_read_response));
+    end
+    if (axi_write_response != OKAY) begin
+      bench_error($sformatf("LOCK_LOST write after the core reset answered %b", axi_write_response));
+    end
+    expect_register(LOCK_LOST, 32'h0, "LOCK_LOST after the core reset");
+    expect_register(lane_register(LOCK_LOSSES, 1), 32'h0, "LOCK_LOSSES1 after the core reset");
+    set_lanes(8'hFF);
+    wait_lock(8'hFF, 4000.0);
     core_wait(300);
     finish_run(8'hFF);
   endtask
 
   task automatic run_reset_cfg();
+    real reset_ns;
     link_mismatch_every = 19;
     start_tile(8'hFF);
     wait_lock(8'hFF, 4000.0);
     core_wait(300);
+    lose_lock(8'h0A);
+    expect_register(LOCK_LOST, 32'h0000_000A, "LOCK_LOST before the cfg reset");
+
+    // lane 6 completes its lock loss burst while the cfg reset is held
+    lock_loss_sample_ns[6] = 0.0;
+    inject(6, INJECT_LOCK_LOSS, 0, 0, 0, 17);
+    wait_marked(6, 15);
 
     // a held read and a write with its address only
     axi_run(5'b10100, LANE_ENABLE, LANE_ENABLE, '0, '0, 0);
@@ -920,6 +1027,7 @@ module pcs_tile_tb;
     end
     #(0.71);
     cfg_rst_n = 1'b0;
+    reset_ns = $realtime;
     for (int cycle = 0; cycle < 12; cycle++) begin
       cfg_step();
       if (cycle >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_rvalid || s_axi_bvalid)) begin
@@ -927,8 +1035,24 @@ module pcs_tile_tb;
       end
     end
     cfg_rst_n = 1'b1;
+    $display("lane 6 lock loss burst sampled %0.3f ns into a cfg reset of %0.3f ns",
+             lock_loss_sample_ns[6] - reset_ns, $realtime - reset_ns);
+    if (lock_loss_sample_ns[6] < reset_ns || lock_loss_sample_ns[6] > $realtime - 12.0) begin
+      bench_error("lane 6 lock loss not inside the cfg reset");
+    end
     #(0.1);
-    expect_register(LANE_ENABLE, 32'hFF, "LANE_ENABLE after the cfg reset");
+
+    // LANE_ENABLE read and a clear of lane 1 in the first cycle after the reset
+    axi_run(5'b11111, LANE_ENABLE, LOCK_LOST, 32'h0000_0002, 4'h1, 0);
+    if (axi_read_response != OKAY || axi_read_data != 32'hFF) begin
+      bench_error($sformatf("LANE_ENABLE after the cfg reset reads %h %b, expected 000000ff", axi_read_data,
+                            axi_read_response));
+    end
+    if (axi_write_response != OKAY) begin
+      bench_error($sformatf("LOCK_LOST clear after the cfg reset answered %b", axi_write_response));
+    end
+    expect_register(LOCK_LOST, 32'h0000_0048, "LOCK_LOST after the cfg reset and a clear of lane 1");
+    expected_lock_lost = 8'h48;
 
     // write data alone must wait for a new address, which is unmapped
     axi_run(5'b00010, '0, '0, 32'h0, 4'hF, 0);
@@ -942,6 +1066,7 @@ module pcs_tile_tb;
     if (axi_write_response != DECERR) begin
       bench_error($sformatf("write to 3f0 answered %b", axi_write_response));
     end
+    wait_lock(8'hFF, 5000.0);
     core_wait(1000);
     finish_run(8'hFF);
   endtask
@@ -951,9 +1076,16 @@ module pcs_tile_tb;
     start_tile(8'hFF);
     wait_lock(8'hFF, 4000.0);
     core_wait(300);
+    // lanes 3 and 5 lose lock and carry traffic again before the resets
+    lose_lock(8'h28);
+    wait_lock(8'h28, 4000.0);
+    core_wait(300);
+    expect_register(LOCK_LOST, 32'h0000_0028, "LOCK_LOST before the receive resets");
     rx_reset(3, 40);
+    expect_register(LOCK_LOST, 32'h0000_0028, "LOCK_LOST after a receive reset of lane 3");
     core_wait(100);
     rx_reset(6, 6);
+    expect_register(LOCK_LOST, 32'h0000_0028, "LOCK_LOST after a receive reset of lane 6");
     wait_lock(8'h48, 4000.0);
     core_wait(400);
     finish_run(8'hFF);
@@ -963,6 +1095,8 @@ module pcs_tile_tb;
     start_tile(8'hFF);
     wait_lock(8'hFF, 4000.0);
     core_wait(200);
+    lose_lock(8'h24);
+    expect_register(LOCK_LOST, 32'h0000_0024, "LOCK_LOST before the transmit resets");
     for (int phase = 0; phase < 4; phase++) begin
       link_hold[2] = phase;
       while (!link_holding[2]) begin
@@ -988,6 +1122,8 @@ module pcs_tile_tb;
                               lane, tx_resumed_ns[lane], tx_resumed_ns[0]));
       end
     end
+    expect_register(LOCK_LOST, 32'h0000_0024, "LOCK_LOST after the transmit resets");
+    wait_lock(8'hFF, 4000.0);
     core_wait(200);
     finish_run(8'hFF);
   endtask
@@ -997,9 +1133,17 @@ module pcs_tile_tb;
     start_tile(8'hFF);
     wait_lock(8'hFF, 4000.0);
     core_wait(300);
+    // lanes 4 and 7 lose lock and carry traffic again before they are disabled
+    lose_lock(8'h90);
+    wait_lock(8'h90, 4000.0);
+    core_wait(300);
+    expect_register(LOCK_LOST, 32'h0000_0090, "LOCK_LOST before lanes 4 and 7 are disabled");
     set_lanes(8'h6F);
     core_wait(300);
     expect_register(LOCK_STATUS, 32'h6F6F, "LOCK_STATUS with lanes 4 and 7 off");
+    expect_register(LOCK_LOST, 32'h0000_0090, "LOCK_LOST with lanes 4 and 7 off");
+    expect_write(LOCK_LOST, 32'h0000_0010, 4'h1, OKAY, "LOCK_LOST clear of lane 4 while it is off");
+    expect_register(LOCK_LOST, 32'h0000_0080, "LOCK_LOST after a clear of lane 4 while it is off");
 
     // receive delay clears on lanes that deliver nothing
     axi_write(lane_register(RX_DELAY, 4), 32'h0, 4'h0, 0, response);
@@ -1017,6 +1161,8 @@ module pcs_tile_tb;
     expect_register(lane_register(RX_DELAY, 5), 32'h0000_1616, "RX_DELAY5 beside the clears");
     set_lanes(8'hFF);
     wait_lock(8'h90, 4000.0);
+    expect_register(LOCK_LOST, 32'h0000_0080, "LOCK_LOST after lanes 4 and 7 are enabled again");
+    expected_lock_lost = 8'h80;
     core_wait(300);
 
     // a tile reset with lanes off, then all lanes on
@@ -1373,7 +1519,7 @@ module pcs_tile_tb;
     int read_total;
     int waited;
     logic was_valid;
-    logic [11:0] unmapped [10] = '{12'h00C, 12'h010, 12'h0FC, 12'h118, 12'h11C, 12'h200, 12'h2F8, 12'hFFC,
+    logic [11:0] unmapped [10] = '{12'h00E, 12'h010, 12'h0FC, 12'h118, 12'h11C, 12'h200, 12'h2F8, 12'hFFC,
                                    12'h001, 12'h10A};
     start_tile(8'hFF);
     wait_lock(8'hFF, 4000.0);
@@ -1385,6 +1531,7 @@ module pcs_tile_tb;
         bench_error($sformatf("read of %h answered %h %b", unmapped[i], data, response));
       end
     end
+    expect_register(LOCK_LOST, 32'h0, "LOCK_LOST after lock");
     axi_write(12'h005, 32'h0, 4'hF, 0, response);
     if (response != DECERR) begin
       bench_error($sformatf("unaligned write answered %b", response));
@@ -1561,9 +1708,109 @@ module pcs_tile_tb;
                               lane, read_value, kept_value, expected_corrected[lane]));
       end
     end
+    check_lock_lost_sweep();
+    wait_lock(8'hFF, 4000.0);
     finish_run(8'hFF);
   endtask
 
+  // Lock losses met at offsets across the loss by a read and a clear on one cfg edge. The clear
+  // takes the lane's own bit and meets a read of LOCK_LOST or of LOCK_LOSSES, or it takes every
+  // other bit. A read that misses the loss must leave the bit set after a clear of it.
+  task automatic check_lock_lost_sweep();
+    logic [7:0] lost;
+    logic [7:0] earlier;
+    logic [7:0] bit_mask;
+    logic [7:0] expected;
+    logic [31:0] read_value;
+    logic [31:0] kept_value;
+    logic shown;
+    int lane;
+    int kind;
+    int losses;
+    int shown_count [3];
+    int missed_count [3];
+    int others_cleared;
+    lost = '0;
+    others_cleared = 0;
+    for (int i = 0; i < 3; i++) begin
+      shown_count[i] = 0;
+      missed_count[i] = 0;
+    end
+    for (int trial = 0; trial < 32; trial++) begin
+      lane = trial % LANES;
+      kind = trial % 4 == 1 ? 1 : trial % 4 == 3 ? 2 : 0;
+      bit_mask = 8'(1 << lane);
+      wait_lock(bit_mask, 4000.0);
+      if (lost[lane]) begin
+        write_register(LOCK_LOST, 32'(bit_mask));
+        lost[lane] = 1'b0;
+      end
+      earlier = lost;
+      losses = expected_lock_losses[lane];
+      lock_loss_sample_ns[lane] = 0.0;
+      inject(lane, INJECT_LOCK_LOSS, 0, 0, 0, 17);
+      while (lock_loss_sample_ns[lane] == 0.0) begin
+        core_wait(1);
+      end
+      #(lock_loss_sample_ns[lane] + 1.5 + 0.22 * trial - $realtime);
+      core_wait(1);
+      case (kind)
+        1: axi_run(5'b11111, lane_register(LOCK_LOSSES, lane), LOCK_LOST, 32'(bit_mask), 4'h1, 0);
+        2: axi_run(5'b11111, LOCK_LOST, LOCK_LOST, 32'(~bit_mask), 4'h1, 0);
+        default: axi_run(5'b11111, LOCK_LOST, LOCK_LOST, 32'(bit_mask), 4'h1, 0);
+      endcase
+      read_value = axi_read_data;
+      if (axi_read_step != axi_write_step || axi_read_response != OKAY || axi_write_response != OKAY) begin
+        bench_error($sformatf("lane %0d: LOCK_LOST sweep access answered %b %b on edges %0d and %0d", lane,
+                              axi_read_response, axi_write_response, axi_read_step, axi_write_step));
+      end
+      wait_ns(40.0);
+      read_register(LOCK_LOST, kept_value);
+      if (kind == 1) begin
+        shown = read_value == 32'(losses + 1);
+        if (!shown && read_value != 32'(losses)) begin
+          bench_error($sformatf("lane %0d: LOCK_LOSSES reads %0d beside a clear, expected %0d or %0d", lane,
+                                read_value, losses, losses + 1));
+        end
+        expected = shown ? earlier : earlier | bit_mask;
+      end else begin
+        shown = read_value[lane];
+        if (read_value != 32'(earlier | (shown ? bit_mask : 8'h0))) begin
+          bench_error($sformatf("lane %0d: LOCK_LOST reads %h beside a lock loss, expected %h and bit %0d either way",
+                                lane, read_value, earlier, lane));
+        end
+        if (kind == 2) begin
+          expected = bit_mask;
+          if (earlier != 8'h0) begin
+            others_cleared++;
+          end
+        end else begin
+          expected = shown ? earlier : earlier | bit_mask;
+        end
+      end
+      if (kept_value != 32'(expected)) begin
+        bench_error($sformatf("lane %0d: LOCK_LOST reads %h after a loss met by access kind %0d, expected %h",
+                              lane, kept_value, kind, expected));
+      end
+      if (shown) begin
+        shown_count[kind]++;
+      end else begin
+        missed_count[kind]++;
+      end
+      lost = kept_value[7:0];
+    end
+    $display("lock lost sweep, losses shown and missed by the read: own clear %0d and %0d, counter read %0d and %0d,",
+             shown_count[0], missed_count[0], shown_count[1], missed_count[1]);
+    $display("  clear of the other bits %0d and %0d", shown_count[2], missed_count[2]);
+    if (shown_count[0] == 0 || missed_count[0] == 0 || shown_count[1] == 0 || missed_count[1] == 0) begin
+      bench_error("lock lost sweep did not cross the lock loss");
+    end
+    if (others_cleared == 0) begin
+      bench_error("lock lost sweep cleared no other bit beside a lock loss");
+    end
+    expected_lock_lost = lost;
+  endtask
+
   // own coding against the reference model's vectors
 
   logic [567:0] transmit_cases [0:63];
@@ -1662,7 +1909,10 @@ module pcs_tile_tb;
       "lane_enable": run = RUN_LANE_ENABLE;
       "bringup_idle": run = RUN_BRINGUP_IDLE;
       "odd_stop": run = RUN_ODD_STOP;
-      "axi_collide": run = RUN_AXI_COLLIDE;
+      "axi_collide": begin
+        watchdog_ns = 40000.0;
+        run = RUN_AXI_COLLIDE;
+      end
       default: begin
         $display("unknown test %s", test_name);
         $finish;
@@ -1732,6 +1982,7 @@ module pcs_tile_tb;
   end
 
   initial begin
+    wait (run != RUN_NONE);
     #(watchdog_ns);
     $display("%0.1f ns: watchdog expired", $realtime);
     $finish;
