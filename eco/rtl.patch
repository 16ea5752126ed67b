--- a/rtl/cbp_ctrl_lite.sv
+++ b/rtl/cbp_ctrl_lite.sv
@@ -56,6 +56,7 @@
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
   localparam logic [7:0] STREAM_COUNT = 8'(NUM_STREAMS);
+  localparam logic [7:0] REVISION     = 8'd1;  // ECO 1
 
   // RESET STATE
   // Both pins go straight into the ready flops so that the readies fall at
@@ -333,7 +334,7 @@
 
   always_comb begin
     case (read_word)
-      WORD_ID:           local_value = {16'hCB01, 8'h00, STREAM_COUNT};
+      WORD_ID:           local_value = {16'hCB01, REVISION, STREAM_COUNT};
       WORD_STATUS:       local_value = {29'd0, ~core_live, cmd_pending, core_reset_seen};
       WORD_SETUP_LBA:    local_value = setup_lba;
       WORD_SETUP_APPTAG: local_value = {16'd0, setup_apptag};
