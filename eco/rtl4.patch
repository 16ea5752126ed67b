--- a/rtl/cbp_ctrl_lite.sv
+++ b/rtl/cbp_ctrl_lite.sv
@@ -57,7 +57,7 @@
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
   localparam logic [7:0] STREAM_COUNT = 8'(NUM_STREAMS);
-  localparam logic [7:0] REVISION     = 8'd3;  // ECO 3
+  localparam logic [7:0] REVISION     = 8'd4;  // ECO 4
 
   // RESET STATE
   // Both pins go straight into the ready flops so that the readies fall at
@@ -262,23 +262,26 @@
 
   // LITE REGISTERS
   logic core_reset_seen;
-  logic lite_rst_delayed;
+  logic lite_rst_delayed;          // the lite reset pin's last sample
   logic lba_clk;
   logic apptag_clk;
   logic apply_write;
 
   assign apply_write = write_local & ~write_dead;
 
-  // A lite reset clears the sticky bit only in its first cycle, so a core
-  // reset that overlaps or outlasts it, as at power-up, still leaves it set.
+  // The lite reset clears the sticky bit only at its first edge, and every edge
+  // that samples the core reset pin low sets it, so a core reset that overlaps
+  // or outlasts the lite reset, as at power-up, leaves it set. Both pins are
+  // sampled here, since the two reset pipelines lag their pins by different
+  // times.
   always_ff @(posedge lite_clk) begin
-    lite_rst_delayed <= lite_rst;
+    lite_rst_delayed <= ~lite_rst_n_pin;
   end
 
   always_ff @(posedge lite_clk) begin
-    if (core_rst) begin
+    if (!core_rst_n_pin) begin
       core_reset_seen <= 1'b1;
-    end else if (lite_rst && !lite_rst_delayed) begin
+    end else if (!lite_rst_n_pin && !lite_rst_delayed) begin
       core_reset_seen <= 1'b0;
     end else if (apply_write && write_status && write_strobe[0] && write_data[0]) begin
       core_reset_seen <= 1'b0;
--- a/rtl/cbp_scheduler.sv
+++ b/rtl/cbp_scheduler.sv
@@ -897,7 +897,23 @@
   assign read_token_busy = token_valid & ~token_read & (token_bank == 2'(decode_fill[8:5] % 4'(BANKS)));
   assign idle_head = (state == STATE_IDLE) & head_valid;
   assign read_left_first = left_urgent & ~left_blocked;
-  assign read_wait = (lane_window_valid & lane_window_space[0] & (lane_window_row == 4'd0)) | read_left_first;
+
+  // At two banks the lane needs the read's bank for every second row, and a
+  // run of appends into one bank can starve it. There the read also waits
+  // while the lane's first unread row lies in the read's bank and the buffer
+  // slot of the row two after it is still free, so the lane has fallen behind.
+  // From three banks on the lane's read-ahead covers the write path's use of
+  // a bank.
+  logic read_lane_bank;
+
+  if (BANKS == 2) begin : g_two_banks
+    assign read_lane_bank = lane_window_valid & lane_window_space[2] & (lane_window_row[0] == decode_fill[5]);
+  end else begin : g_more_banks
+    assign read_lane_bank = 1'b0;
+  end
+
+  assign read_wait = (lane_window_valid & lane_window_space[0] & (lane_window_row == 4'd0)) | read_lane_bank
+                   | read_left_first;
   assign read_bank_busy = read_token_busy | read_wait;
 
   token_t       issue_plan;
