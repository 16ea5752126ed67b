--- a/tb/cbp_packer_tb.sv
+++ b/tb/cbp_packer_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [11:0] ADDR_ERR_DESC = 12'h024;
   localparam logic [11:0] ADDR_ERR_LENGTH = 12'h028;
   localparam logic [15:0] ID_CODE = 16'hCB01;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
@@ -1103,7 +1103,7 @@
   function automatic logic [31:0] expected_read(logic [11:0] address);
     case (address[11:2])
       ADDR_ID[11:2]: return {ID_CODE, REVISION, 8'(num_streams)};
-      ADDR_STATUS[11:2]: return {31'h0, core_reset_flag};
+      ADDR_STATUS[11:2]: return {28'h0, |{model.guard_errors, model.descriptor_errors, model.length_errors}, 2'b00, core_reset_flag};
       ADDR_SETUP_LBA[11:2]: return staged_lba;
       ADDR_SETUP_APPTAG[11:2]: return {16'h0, staged_tag};
       ADDR_STREAM_SEL[11:2]: return {26'h0, selected_stream};
@@ -1167,6 +1167,26 @@
     write_register(ADDR_ERR_LENGTH, 32'h0);
   endtask
 
+  task automatic expect_counts(logic [31:0] guard, logic [31:0] descriptor, logic [31:0] length, string what);
+    expect_count(ADDR_ERR_GUARD, guard, what);
+    expect_count(ADDR_ERR_DESC, descriptor, what);
+    expect_count(ADDR_ERR_LENGTH, length, what);
+  endtask
+
+  // A STATUS read against the ERROR bit that the case states, which must also be the model's
+  task automatic expect_error_bit(bit wanted, string what);
+    logic [31:0] data;
+    logic [31:0] modelled;
+    read_register(ADDR_STATUS, data);
+    modelled = expected_read(ADDR_STATUS);
+    if (modelled[3] !== wanted)
+      fail($sformatf("STATUS %s: the model gives ERROR %0d, the case %0d", what, modelled[3], wanted));
+    if (data[3] !== wanted)
+      fail($sformatf("STATUS %s: ERROR reads %b, expected %0d (STATUS %08h)", what, data[3], wanted, data));
+    else if (data !== modelled)
+      fail($sformatf("read of %03h %s: expected %08h actual %08h", ADDR_STATUS, what, modelled, data));
+  endtask
+
   // COMMANDS
   // The model takes a command before its write, so that a flush sector is owed
   // before the packer can start it.
@@ -1187,10 +1207,14 @@
   // A command handed over waits for a block boundary while CMD_BUSY is 1.
   task automatic wait_command_taken();
     logic [31:0] data;
+    logic [31:0] modelled;
     int polls;
     polls = 0;
     do begin
       read_register(ADDR_STATUS, data);
+      modelled = expected_read(ADDR_STATUS);
+      if (data[3] !== modelled[3])
+        fail($sformatf("STATUS while a command waits: ERROR reads %b, expected %0d", data[3], modelled[3]));
       polls++;
     end while (data[1] && polls < 1000);
     if (data[1])
@@ -2409,17 +2433,22 @@
     send_block(block);
     wait_quiet(100);
     check_counters();
+    expect_error_bit(1, "(all three counters above 0)");
     for (int s = 0; s < 4; s++)
       check_stream(s);
 
     // Counter clears
     write_register(ADDR_ERR_GUARD, 32'hFFFF_FFFF, 4'h0);
     check_counters();
+    expect_error_bit(1, "(write without strobes)");
     write_register(ADDR_ERR_GUARD, 32'h0000_DEAD, 4'h8);
+    expect_error_bit(1, "(ERR_GUARD cleared, two counters above 0)");
     write_register(ADDR_ERR_DESC, 32'h0, 4'h1);
     check_counters();
+    expect_error_bit(1, "(ERR_LENGTH alone above 0)");
     write_register(ADDR_ERR_LENGTH, 32'h1234_5678);
     check_counters();
+    expect_error_bit(0, "(all three counters cleared)");
 
     // Read-only, write-only and unmapped addresses
     check_register(ADDR_ID, "(ID)");
@@ -2509,7 +2538,7 @@
         wait (pause_active == 1);
         command(OP_SETUP, 6);
         read_register(ADDR_STATUS, data);
-        if (data !== {30'h0, 1'b1, core_reset_flag})
+        if (data !== (expected_read(ADDR_STATUS) | 32'h2))
           fail($sformatf("STATUS with a command waiting for a block boundary: %08h, expected CMD_BUSY", data));
         started = int'(lite_cycle);
         command(3, 6);
@@ -2679,8 +2708,8 @@
     check_register(12'h001, "(ID, bit 0 set)");
     check_register(12'h002, "(ID, bit 1 set)");
     read_register(ADDR_ID, data);
-    if (num_streams == 64 && data !== 32'hCB01_0140)
-      fail($sformatf("ID reads %08h at 64 streams, expected CB010140", data));
+    if (num_streams == 64 && data !== 32'hCB01_0240)
+      fail($sformatf("ID reads %08h at 64 streams, expected CB010240", data));
 
     // A dropped block right behind a block of its own stream, and one more
     // block after it. The flushed sector is compared with the model's, which
@@ -2801,6 +2830,98 @@
     end
   endtask
 
+  // ERRORS RUN, ERROR BIT OF STATUS
+  task automatic run_errors_status();
+    logic [31:0] data;
+    logic [31:0] modelled;
+    string reads;
+
+    $display("case: STATUS error bit with each counter alone");
+    wait_quiet(20);
+    clear_counters();
+    setup_drawn(0);
+    expect_error_bit(0, "(all counters at 0)");
+
+    // Guard alone, and a 1 written to bit 3
+    send_block(make_block(0, 100, -1, 1));
+    wait_quiet(40);
+    expect_counts(1, 0, 0, "(bad guard)");
+    expect_error_bit(1, "(ERR_GUARD alone above 0)");
+    write_register(ADDR_STATUS, 32'h0000_0008);
+    expect_error_bit(1, "(after a 1 written to bit 3)");
+    expect_counts(1, 0, 0, "(after a 1 written to STATUS bit 3)");
+    write_register(ADDR_ERR_GUARD, 32'h0);
+    expect_error_bit(0, "(ERR_GUARD cleared)");
+
+    // Descriptor alone
+    send_block(make_block(0, 64, -1, 0, 0, 13'h0001));
+    wait_quiet(40);
+    expect_counts(0, 1, 0, "(reserved bit)");
+    expect_error_bit(1, "(ERR_DESC alone above 0)");
+    write_register(ADDR_ERR_DESC, 32'h0);
+    expect_error_bit(0, "(ERR_DESC cleared)");
+
+    // Length alone
+    send_block(make_block(0, 100, 60));
+    wait_quiet(40);
+    expect_counts(0, 0, 1, "(short block)");
+    expect_error_bit(1, "(ERR_LENGTH alone above 0)");
+    write_register(ADDR_ERR_LENGTH, 32'h0);
+    expect_error_bit(0, "(ERR_LENGTH cleared)");
+
+    // Two counters, cleared one at a time
+    $display("case: STATUS error bit as two counters are cleared");
+    send_block(make_block(0, 100, 60, 1));
+    wait_quiet(40);
+    expect_counts(1, 0, 1, "(short block with a bad guard)");
+    expect_error_bit(1, "(ERR_GUARD and ERR_LENGTH above 0)");
+    write_register(ADDR_ERR_LENGTH, 32'h0);
+    expect_error_bit(1, "(ERR_LENGTH cleared, ERR_GUARD above 0)");
+    write_register(ADDR_ERR_GUARD, 32'h0);
+    expect_error_bit(0, "(ERR_GUARD cleared last)");
+    command(OP_FLUSH, 0);
+    send_block(make_block(0, 40, -1, 1));
+    send_block(make_block(0, 40, -1, 0, 0, 13'h0010));
+    wait_quiet(40);
+    expect_counts(1, 1, 0, "(bad guard and reserved bit)");
+    expect_error_bit(1, "(ERR_GUARD and ERR_DESC above 0)");
+    write_register(ADDR_ERR_GUARD, 32'h0);
+    expect_error_bit(1, "(ERR_GUARD cleared, ERR_DESC above 0)");
+    write_register(ADDR_ERR_DESC, 32'h0);
+    expect_error_bit(0, "(ERR_DESC cleared last)");
+
+    // STATUS reads started from 4 cycles behind to 7 cycles ahead of a
+    // one-beat dropped block, with every counter at 0. An error counted between
+    // the address and data handshakes may or may not show, so either value of
+    // ERROR passes there.
+    $display("case: STATUS read alongside the first error");
+    reads = "";
+    for (int offset = -4; offset < 8; offset++) begin
+      fork
+        begin
+          wait_cycles(offset > 0 ? offset : 0);
+          send_block(make_block(0, 4, -1, 0, 0, 13'h1000));
+        end
+        begin
+          wait_cycles(offset < 0 ? -offset : 0);
+          read_register(ADDR_STATUS, data);
+        end
+      join
+      modelled = expected_read(ADDR_STATUS);
+      if ((data & ~32'h8) !== (modelled & ~32'h8) || $isunknown(data[3]))
+        fail($sformatf("STATUS read alongside a dropped block: %08h, expected %08h with ERROR 0 or 1", data, modelled));
+      reads = {reads, (data[3] === 1'b1) ? " after" : " before"};
+      wait_cycles(8);
+      expect_error_bit(1, "(after a dropped block)");
+      write_register(ADDR_ERR_DESC, 32'h0);
+      expect_error_bit(0, "(cleared after a dropped block)");
+    end
+    $display("STATUS read started 4 cycles behind to 7 cycles ahead of a dropped block:%s", reads);
+    command(OP_FLUSH, 0);
+    wait_quiet(20);
+    check_stream(0);
+  endtask
+
   // RUN: CORE RESET
   task automatic run_reset_core();
     int response;
@@ -2828,8 +2949,9 @@
     wait (write_address_done == 1);
     core_reset_pulse();
     lite_read(ADDR_STATUS, data, read_response);
-    if (read_response != int'(OKAY) || data !== 32'h1)
-      fail($sformatf("first read after a core reset: response %0d STATUS %08h, expected OKAY and 1", read_response, data));
+    if (read_response != int'(OKAY) || data !== expected_read(ADDR_STATUS))
+      fail($sformatf("first read after a core reset: response %0d STATUS %08h, expected OKAY and %08h",
+                     read_response, data, expected_read(ADDR_STATUS)));
     wait (finished == 1);
     if (response != int'(SLVERR))
       fail($sformatf("write with its data offered in a core reset answered %0d, expected SLVERR", response));
@@ -2875,6 +2997,7 @@
     send_block(make_block(1, 300, 200));
     wait_quiet(60);
     check_counters();
+    expect_error_bit(1, "(errors counted before a core reset)");
     for (int round = 0; round < 2; round++) begin
       fork
         traffic(0, 8, 2000, 0);
@@ -2897,6 +3020,7 @@
       wait (traffic_running == 0);
       after_reset();
       check_counters();
+      expect_error_bit(0, $sformatf("(after core reset %0d with a read in flight)", round));
       setup_random(0, 8);
     end
 
@@ -2984,6 +3108,7 @@
     send_block(tail);
     wait_cycles(8);
     expect_count(ADDR_ERR_DESC, 1, "(tail of a block cut by a core reset)");
+    expect_error_bit(1, "(first error after a core reset)");
     write_register(ADDR_STATUS, 32'h1);
 
     // The tlast of a dropped block is taken one cycle before the reset is
@@ -2994,6 +3119,7 @@
     core_reset_pulse();
     after_reset();
     expect_count(ADDR_ERR_DESC, 0, "(reset right after a dropped block)");
+    expect_error_bit(0, "(reset right after a dropped block)");
     write_register(ADDR_STATUS, 32'h1);
 
     // An ID read offered during a core reset waits for it and is answered OKAY.
@@ -3142,6 +3268,14 @@
     join
     wait_cycles(8);
     expect_count(ADDR_ERR_DESC, 1, "(dropped block across a lite reset)");
+    expect_error_bit(1, "(dropped block across a lite reset)");
+
+    // A lite reset alone leaves ERROR as the counters stand
+    $display("case: lite reset with ERR_DESC above 0");
+    lite_reset_pulse();
+    lite_tick();
+    expect_error_bit(1, "(lite reset with ERR_DESC above 0)");
+    expect_count(ADDR_ERR_DESC, 1, "(after a lite reset)");
     check_register(ADDR_ID, "(after a lite reset inside a dropped block)");
     for (int s = 0; s < 8; s++)
       check_stream(s);
@@ -3188,8 +3322,8 @@
       lite_read(ADDR_STATUS, data, response);
       if (response != int'(OKAY))
         fail($sformatf("first read after both resets answered %0d", response));
-      else if (data !== 32'h1)
-        fail($sformatf("STATUS after both resets (offset %0d): %08h, expected 1", k, data));
+      else if (data !== expected_read(ADDR_STATUS))
+        fail($sformatf("STATUS after both resets (offset %0d): %08h, expected %08h", k, data, expected_read(ADDR_STATUS)));
       wait (traffic_running == 0);
       after_reset();
       check_register(ADDR_SETUP_LBA, "(after both resets)");
@@ -3531,6 +3665,7 @@
     if (test_name == "errors") begin
       wait (run_part == 2);
       run_errors_id_neighbours();
+      run_errors_status();
       finish_run();
     end
   end
