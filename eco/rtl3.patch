--- a/rtl/cbp_ctrl_lite.sv
+++ b/rtl/cbp_ctrl_lite.sv
@@ -57,7 +57,7 @@
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
   localparam logic [7:0] STREAM_COUNT = 8'(NUM_STREAMS);
-  localparam logic [7:0] REVISION     = 8'd2;  // ECO 2
+  localparam logic [7:0] REVISION     = 8'd3;  // ECO 3
 
   // RESET STATE
   // Both pins go straight into the ready flops so that the readies fall at
--- a/rtl/cbp_scheduler.sv
+++ b/rtl/cbp_scheduler.sv
@@ -878,6 +878,23 @@
     logic         block_last;
   } token_t;
 
+  // READ BANK
+  // The partial-row read takes the store in the token's own stage, beside the
+  // write of the token before it, so the two must use different banks. It also
+  // waits while the readout lane still has row 0 of its sector to read in that
+  // bank, because the closing sector's first beat has no cycle to spare. The
+  // lane's view of row 0 comes from flops and lags its read by a cycle.
+  // Both terms stay nets of their own, so that a metal-only change of the
+  // routed layout can take the lane's term in after the token's.
+  (* keep *) logic read_token_busy;
+  (* keep *) logic read_bank_busy;
+  logic            read_lane_wait;
+
+  assign read_token_busy = token_valid & ~token_read & (token_bank == 2'(decode_fill[8:5] % 4'(BANKS)));
+  assign read_lane_wait = lane_window_valid & lane_window_space[0] & (lane_window_row == 4'd0)
+                        & (decode_fill[8:5] % 4'(BANKS) == 4'd0);
+  assign read_bank_busy = read_token_busy | read_lane_wait;
+
   token_t       issue;
   logic [255:0] issue_data;
   logic [2:0]   state_next;
@@ -949,10 +966,7 @@
               state_next = STATE_DROP;
             end
           end else if (decode_read) begin
-            // The partial-row read takes the store in the token's own stage,
-            // beside the write of the token before it, so the two must use
-            // different banks.
-            if (!(token_valid & ~token_read & (token_bank == 2'(decode_fill[8:5] % 4'(BANKS))))) begin
+            if (!read_bank_busy) begin
               start_block = 1'b1;
               issue.valid = 1'b1;
               issue.read = 1'b1;
