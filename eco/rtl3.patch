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
@@ -878,11 +878,36 @@
     logic         block_last;
   } token_t;
 
+  // READ BANK
+  // The partial-row read takes the store in the token's own stage, beside the
+  // write of the token before it, so the two must use different banks. It also
+  // waits while the readout lane still has row 0 of its sector to read, because
+  // the closing sector's first beat has no cycle to spare, and while a leftover
+  // that ends a closing sector can be written first, since the lane waits for
+  // that row too. The lane's term comes from its view flops, one cycle behind
+  // its reads, and leaves out the read's bank, which the late stream select
+  // gives. These terms stay nets of their own for a metal-only change of the
+  // routed layout.
+  (* keep *) logic read_token_busy;
+  (* keep *) logic idle_head;          // a block waits at the head of an idle scheduler
+  (* keep *) logic read_left_first;    // a closing sector's leftover may be written now
+  (* keep *) logic read_wait;
+  logic            read_bank_busy;
+
+  assign read_token_busy = token_valid & ~token_read & (token_bank == 2'(decode_fill[8:5] % 4'(BANKS)));
+  assign idle_head = (state == STATE_IDLE) & head_valid;
+  assign read_left_first = left_urgent & ~left_blocked;
+  assign read_wait = (lane_window_valid & lane_window_space[0] & (lane_window_row == 4'd0)) | read_left_first;
+  assign read_bank_busy = read_token_busy | read_wait;
+
+  token_t       issue_plan;
   token_t       issue;
   logic [255:0] issue_data;
   logic [2:0]   state_next;
   logic         advance;
+  (* keep *) logic left_flush_plan;
   logic         flush_left;
+  logic         left_flush_wait;
   logic         close_flush;
   logic         clear_flush;
   logic         run_command;
@@ -897,13 +922,13 @@
   logic         block_lane_early;
 
   always_comb begin
-    issue = '0;
+    issue_plan = '0;
     issue_data = '0;
     state_next = state;
     pop = 1'b0;
     start_block = 1'b0;
     advance = 1'b0;
-    flush_left = 1'b0;
+    left_flush_plan = 1'b0;
     close_flush = 1'b0;
     clear_flush = 1'b0;
     run_command = 1'b0;
@@ -949,26 +974,23 @@
               state_next = STATE_DROP;
             end
           end else if (decode_read) begin
-            // The partial-row read takes the store in the token's own stage,
-            // beside the write of the token before it, so the two must use
-            // different banks.
-            if (!(token_valid & ~token_read & (token_bank == 2'(decode_fill[8:5] % 4'(BANKS))))) begin
+            if (!read_bank_busy) begin
               start_block = 1'b1;
-              issue.valid = 1'b1;
-              issue.read = 1'b1;
-              issue.stream = decode_stream;
-              issue.parity = decode_parity;
-              issue.row = decode_fill[8:5];
+              issue_plan.valid = 1'b1;
+              issue_plan.read = 1'b1;
+              issue_plan.stream = decode_stream;
+              issue_plan.parity = decode_parity;
+              issue_plan.row = decode_fill[8:5];
               state_next = decode_flush ? STATE_GAP : STATE_BLOCK;
             end
           end else if (!(decode_flush & left_blocked)) begin
             start_block = 1'b1;
-            flush_left = decode_flush;
+            left_flush_plan = decode_flush;
             state_next = STATE_BLOCK;
           end
         end else if (left_urgent) begin
           if (!left_blocked) begin
-            flush_left = 1'b1;
+            left_flush_plan = 1'b1;
           end
         end else if (flush_any) begin
           if (flush_ready) begin
@@ -976,7 +998,7 @@
               clear_flush = 1'b1;
             end else if (left_dirty & (left_stream == flush_stream)) begin
               if (!left_blocked) begin
-                flush_left = 1'b1;
+                left_flush_plan = 1'b1;
               end
             end else begin
               internal_wait = 1'b1;
@@ -1014,7 +1036,7 @@
         // The leftover of the previous block is written between the partial
         // row read and the first beat, while the aligner still holds it.
         if (!left_blocked) begin
-          flush_left = 1'b1;
+          left_flush_plan = 1'b1;
           state_next = STATE_BLOCK;
         end
       end
@@ -1039,16 +1061,16 @@
         if (!beat_hold) begin
           advance = 1'b1;
           pop = state == STATE_BLOCK;
-          issue.valid = 1'b1;
-          issue.stream = block_stream;
-          issue.parity = block_parity;
-          issue.row = beat_row;
-          issue.rotation = block_rotation;
-          issue.base = (block_index == 7'd0) ? block_first_base : BASE_LEFT;
-          issue.keep_left = 1'b1;
-          issue.check = 1'b1;
-          issue.block_first = block_index == 7'd0;
-          issue.block_last = beat_is_last;
+          issue_plan.valid = 1'b1;
+          issue_plan.stream = block_stream;
+          issue_plan.parity = block_parity;
+          issue_plan.row = beat_row;
+          issue_plan.rotation = block_rotation;
+          issue_plan.base = (block_index == 7'd0) ? block_first_base : BASE_LEFT;
+          issue_plan.keep_left = 1'b1;
+          issue_plan.check = 1'b1;
+          issue_plan.block_first = block_index == 7'd0;
+          issue_plan.block_last = beat_is_last;
           issue_data = beat_data;
           count_sector = beat_complete | beat_slot_close;
 
@@ -1113,7 +1135,7 @@
         // has just closed is written now rather than after the drop, which
         // the readout lane would wait for.
         if (left_urgent & ~left_blocked) begin
-          flush_left = 1'b1;
+          left_flush_plan = 1'b1;
         end
         if (head_valid) begin
           pop = 1'b1;
@@ -1146,7 +1168,18 @@
       lane_rows = early_rows;
       lane_tail = early_tail;
     end
+  end
+
+  // LEFTOVER WRITE
+  // A leftover that ends a closing sector is written in any idle cycle with a
+  // block at the head: ahead of a block that starts with a partial-row read,
+  // rather than in the cycle after the read, and beside the drop of a block
+  // with a descriptor error, which writes nothing else.
+  assign left_flush_wait = idle_head & read_left_first;
+  assign flush_left = left_flush_plan | left_flush_wait;
 
+  always_comb begin
+    issue = issue_plan;
     if (flush_left) begin
       issue.valid = 1'b1;
       issue.stream = left_stream;
