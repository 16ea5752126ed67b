--- a/rtl/cbp_ctrl_lite.sv
+++ b/rtl/cbp_ctrl_lite.sv
@@ -38,7 +38,8 @@
   output logic [5:0]  stream_sel,
   input  logic        ack,
   input  logic [31:0] ack_data,
-  input  logic        cmd_busy
+  input  logic        cmd_busy,
+  input  logic        error_any          // clk domain
 );
 
   localparam logic [9:0] WORD_ID           = 10'h000;
@@ -56,7 +57,7 @@
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
   localparam logic [7:0] STREAM_COUNT = 8'(NUM_STREAMS);
-  localparam logic [7:0] REVISION     = 8'd1;  // ECO 1
+  localparam logic [7:0] REVISION     = 8'd2;  // ECO 2
 
   // RESET STATE
   // Both pins go straight into the ready flops so that the readies fall at
@@ -335,7 +336,7 @@
   always_comb begin
     case (read_word)
       WORD_ID:           local_value = {16'hCB01, REVISION, STREAM_COUNT};
-      WORD_STATUS:       local_value = {29'd0, ~core_live, cmd_pending, core_reset_seen};
+      WORD_STATUS:       local_value = {28'd0, error_any, ~core_live, cmd_pending, core_reset_seen};
       WORD_SETUP_LBA:    local_value = setup_lba;
       WORD_SETUP_APPTAG: local_value = {16'd0, setup_apptag};
       WORD_STREAM_SEL:   local_value = {26'd0, stream_sel};
--- a/rtl/cbp_ctrl_regs.sv
+++ b/rtl/cbp_ctrl_regs.sv
@@ -14,6 +14,7 @@
   output logic        ack,
   output logic [31:0] ack_data,
   output logic        cmd_busy,
+  output logic        error_any,
 
   // Scheduler
   output logic        cmd_valid,
@@ -128,6 +129,8 @@
     assign error_count[index] = count;
   end
 
+  assign error_any = |{error_count[0], error_count[1], error_count[2]};
+
   // READ DATA
   // A counter read in the cycle of its increment returns the value before it.
   logic        ack_data_clk;
--- a/rtl/cbp_packer.sv
+++ b/rtl/cbp_packer.sv
@@ -73,6 +73,7 @@
   logic        ack;
   logic [31:0] ack_data;
   logic        cmd_busy;
+  logic        error_any;
   logic        cmd_valid;
   logic [1:0]  cmd_op;
   logic [5:0]  cmd_stream;
@@ -120,7 +121,8 @@
     .stream_sel     (stream_sel),
     .ack            (ack),
     .ack_data       (ack_data),
-    .cmd_busy       (cmd_busy)
+    .cmd_busy       (cmd_busy),
+    .error_any      (error_any)
   );
 
   cbp_ctrl_regs u_ctrl_regs (
@@ -136,6 +138,7 @@
     .ack            (ack),
     .ack_data       (ack_data),
     .cmd_busy       (cmd_busy),
+    .error_any      (error_any),
     .cmd_valid      (cmd_valid),
     .cmd_op         (cmd_op),
     .cmd_stream     (cmd_stream),
