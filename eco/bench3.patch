--- a/tb/cbp_packer_tb.sv
+++ b/tb/cbp_packer_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [11:0] ADDR_ERR_DESC = 12'h024;
   localparam logic [11:0] ADDR_ERR_LENGTH = 12'h028;
   localparam logic [15:0] ID_CODE = 16'hCB01;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
@@ -130,6 +130,7 @@
   bit latency_checked = 1;           // cleared in the run with egress backpressure
   int max_latency = 0;
   int latency_count = 0;
+  int sector_latency [int];          // guard latency of each measured sector
 
   // EXPECTED EGRESS
   cbp_sector expected [$];
@@ -531,6 +532,7 @@
           int latency;
           latency = int'(cycle - count_cycle[match.id]);
           latency_count++;
+          sector_latency[match.id] = latency;
           if (latency > max_latency)
             max_latency = latency;
           if (latency > LATENCY_LIMIT)
@@ -2197,6 +2199,124 @@
 
   endtask
 
+  // LATENCY RUN, PARTIAL-ROW READS AGAINST THE READOUT LANE
+  // Stream 29 closes its sector on slot 3 with a 6-byte block, right behind a
+  // 45-byte block of stream 21 that leaves a leftover row in the aligner. A
+  // 38-byte block of stream 30 follows, which needs a partial-row read. At 64
+  // streams the fills put that read and the writes ahead of it in the bank of
+  // a row of the closing sector that the lane has not read yet. Streams 21 and
+  // 30 are flushed afterwards, so that stream 30's block is read out and
+  // compared with the model as well.
+  //
+  // Stream 30's first beat is offered gap + 1 cycles after the closing beat's
+  // handshake, while s_axis_tready is low, and is taken in the next cycle.
+  // Behind a one-beat closing block without a partial row it then reaches the
+  // queue head in cycle gap + 3. The closing beat holds the head until its
+  // issue in cycle 2, so cycle 3 is the earliest.
+  task automatic partial_read_case(int closing_fill, int left_fill, int next_fill, int gap);
+    int closing_sector;
+    longint closing_cycle;
+
+    setup_random(21, 1);
+    setup_random(29, 1);
+    setup_random(30, 1);
+    send(29, 8);
+    send(29, 8);
+    send(29, closing_fill - 16);
+    send(21, left_fill);
+    send(30, next_fill);
+    wait_quiet(20);
+
+    send(21, 45);
+    closing_sector = model.next_id;
+    send(29, 6);
+    closing_cycle = last_taken_cycle;
+    if (first_offer_owed != 0)
+      fail($sformatf("closing block of stream 29 offered with %0d beats owed, expected 0", first_offer_owed));
+    wait_cycles(gap);
+    send(30, 38);
+    if (first_taken_cycle - closing_cycle != longint'(gap + 2))
+      fail($sformatf("first beat of stream 30 taken %0d cycles after the closing beat, expected %0d",
+                     first_taken_cycle - closing_cycle, gap + 2));
+    wait_quiet(20);
+
+    command(OP_FLUSH, 21);
+    command(OP_FLUSH, 30);
+    wait_quiet(20);
+    if (!sector_latency.exists(closing_sector))
+      fail($sformatf("closing sector %0d of stream 29 was not measured", closing_sector));
+    else
+      $display("closing sector of stream 29: guard latency %0d cycles", sector_latency[closing_sector]);
+  endtask
+
+  task automatic run_latency_held_read();
+    for (int head = 3; head < 8; head++) begin
+      $display("case: closing sector whose row 0 waits, partial-row read into bank 0 at the queue head in cycle %0d", head);
+      partial_read_case(128, 86, 19, head - 3);
+    end
+
+    for (int bank = 1; bank < 3; bank++) begin
+      $display("case: closing sector whose row %0d waits, partial-row read into bank %0d", bank, bank);
+      partial_read_case(128 + 32 * bank, 86 + 32 * bank, 19 + 32 * bank, 0);
+    end
+
+    // The closing block reads its own partial row 7 and writes the leftover
+    // of stream 21 in the cycle after, which moves both writes to bank 3 a
+    // cycle later. Stream 30's block reaches the head in cycle 4, when row 3
+    // is the lane's first unread row.
+    $display("case: closing sector whose row 3 waits, partial-row read into bank 3");
+    partial_read_case(230, 182, 115, 0);
+
+    // The closing block reads its partial row 5 and spills into row 6, which
+    // only the next block start writes. Stream 30's read into bank 2 meets
+    // the lane's row 2, and the lane's first unread row then becomes that
+    // leftover, also in bank 2. A read that waited for this row would never
+    // go, because its own block start is what writes the row.
+    $display("case: closing sector ending in its own leftover row, partial-row read into the same bank");
+    partial_read_case(188, 150, 83, 0);
+
+    // The closing block reads its partial row 0 and spills into row 1, which
+    // stays in the aligner. Stream 30's block start writes that leftover right
+    // after its own read, while the lane takes row 0 from the closing beat's
+    // write, so the read has no row to wait for. With stream 21 at f = 86 its
+    // leftover row 4 also goes ahead of the closing beat.
+    for (int bank = 0; bank < 2; bank++) begin
+      $display("case: closing sector ending in its leftover row 1, partial-row read into bank %0d", bank);
+      partial_read_case(28, 19, 19 + 32 * bank, 0);
+    end
+    $display("case: closing sector ending in its leftover row 1 behind a leftover row 4, partial-row read into bank 0");
+    partial_read_case(28, 86, 19, 0);
+
+    // Stream 29 at f = 16 and n = 3 closes its sector with a 17-byte block that
+    // spills one byte into row 1, which stays in the aligner. One-beat blocks
+    // with a reserved descriptor bit follow at once, and the scheduler drops
+    // each in one idle cycle. The ready rules space them, so the leftover is
+    // also written in an idle cycle without a head, and these cases pass on the
+    // RTL before ECO 3 too. The closer timing that broke a deadline there is
+    // replayed from the solver's traces (make formal-latency-replay).
+    for (int drops = 1; drops <= 3; drops++) begin
+      int closing_sector;
+
+      $display("case: closing sector ending in its leftover row 1, followed by %0d dropped one-beat blocks", drops);
+      setup_random(29, 1);
+      send(29, 4);
+      send(29, 4);
+      send(29, 8);
+      wait_quiet(20);
+      closing_sector = model.next_id;
+      send(29, 17);
+      if (first_offer_owed != 0)
+        fail($sformatf("closing block of stream 29 offered with %0d beats owed, expected 0", first_offer_owed));
+      for (int drop = 0; drop < drops; drop++)
+        send_block(make_block(21, 4, -1, 0, 0, 13'h0002));
+      wait_quiet(20);
+      if (!sector_latency.exists(closing_sector))
+        fail($sformatf("closing sector %0d of stream 29 was not measured", closing_sector));
+      else
+        $display("closing sector of stream 29: guard latency %0d cycles", sector_latency[closing_sector]);
+    end
+  endtask
+
   // LATENCY RUN, READOUT AHEAD OF THE COUNT
   // The lane sends rows 0 to 11 while the closing second beat is held back at
   // the source, so the owed count goes below zero for a while. This case comes
@@ -2731,8 +2851,8 @@
     check_register(12'h001, "(ID, bit 0 set)");
     check_register(12'h002, "(ID, bit 1 set)");
     read_register(ADDR_ID, data);
-    if (num_streams == 64 && data !== 32'hCB01_0240)
-      fail($sformatf("ID reads %08h at 64 streams, expected CB010240", data));
+    if (num_streams == 64 && data !== 32'hCB01_0340)
+      fail($sformatf("ID reads %08h at 64 streams, expected CB010340", data));
 
     // A dropped block right behind a block of its own stream, and one more
     // block after it. The flushed sector is compared with the model's, which
@@ -3669,6 +3789,15 @@
     wait (setup_done);
     if (test_name == "latency") begin
       wait (run_part == 2);
+      run_latency_held_read();
+      run_part = 3;
+    end
+  end
+
+  initial begin
+    wait (setup_done);
+    if (test_name == "latency") begin
+      wait (run_part == 3);
       run_latency_cut_through();
       finish_run();
     end
