--- a/tb/cbp_packer_tb.sv
+++ b/tb/cbp_packer_tb.sv
@@ -29,6 +29,7 @@
   localparam logic [11:0] ADDR_ERR_DESC = 12'h024;
   localparam logic [11:0] ADDR_ERR_LENGTH = 12'h028;
   localparam logic [15:0] ID_CODE = 16'hCB01;
+  localparam logic [7:0] REVISION = 8'h01;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
@@ -155,6 +156,9 @@
   bit traffic_running = 0;
   int pause_beat = -1;               // the next block holds tvalid low before this beat
   int first_wait = 0;                // idle edges before the last block's first beat was taken
+  bit first_offer_ready = 0;         // s_axis_tready when that first beat was offered
+  longint first_offer_owed = 0;      // owed beats when it was offered
+  bit body_user_reserved = 0;        // body beats carry every reserved descriptor bit
   int pause_cycles = 0;
   int beat_wait_limit = 4000;        // a longer wait for a beat or a drain is a hang; the runs need at most 527
   bit pause_active = 0;
@@ -214,6 +218,7 @@
   logic [11:0] accepted_awaddr;
   bit write_expect_slverr = 0;
   bit read_expect_slverr = 0;
+  bit read_outcome_free = 0;         // a cut read whose answer the documents leave open, recorded only
   bit b_stall = 0;                   // response shown and not taken at the last edge
   bit r_stall = 0;
   logic [1:0] held_bresp;
@@ -853,9 +858,9 @@
       if (r_stall && (s_axil_rresp !== held_rresp || s_axil_rdata !== held_rdata))
         fail("s_axil_rdata or s_axil_rresp changed while waiting for s_axil_rready");
       if (!r_stall) begin
-        if (read_expect_slverr && (s_axil_rresp !== SLVERR || s_axil_rdata !== 32'h0))
+        if (read_expect_slverr && !read_outcome_free && (s_axil_rresp !== SLVERR || s_axil_rdata !== 32'h0))
           fail($sformatf("read cut by a core reset answered %0d with data %08h, expected SLVERR with 0", s_axil_rresp, s_axil_rdata));
-        if (!read_expect_slverr && s_axil_rresp !== OKAY)
+        if (!read_expect_slverr && !read_outcome_free && s_axil_rresp !== OKAY)
           fail($sformatf("read answered %0d, expected OKAY", s_axil_rresp));
       end
       read_deadline = -1;
@@ -1097,7 +1102,7 @@
 
   function automatic logic [31:0] expected_read(logic [11:0] address);
     case (address[11:2])
-      ADDR_ID[11:2]: return {ID_CODE, 8'h00, 8'(num_streams)};
+      ADDR_ID[11:2]: return {ID_CODE, REVISION, 8'(num_streams)};
       ADDR_STATUS[11:2]: return {31'h0, core_reset_flag};
       ADDR_SETUP_LBA[11:2]: return staged_lba;
       ADDR_SETUP_APPTAG[11:2]: return {16'h0, staged_tag};
@@ -1146,6 +1151,22 @@
     check_register(ADDR_ERR_LENGTH, "(length errors)");
   endtask
 
+  // A counter read against a count that the case states, which must also be the model's
+  task automatic expect_count(logic [11:0] address, logic [31:0] wanted, string what);
+    logic [31:0] data;
+    read_register(address, data);
+    if (data !== wanted)
+      fail($sformatf("read of %03h %s: expected %0d actual %0d", address, what, wanted, data));
+    else if (expected_read(address) !== wanted)
+      fail($sformatf("read of %03h %s: the model holds %0d, the case %0d", address, what, expected_read(address), wanted));
+  endtask
+
+  task automatic clear_counters();
+    write_register(ADDR_ERR_GUARD, 32'h0);
+    write_register(ADDR_ERR_DESC, 32'h0);
+    write_register(ADDR_ERR_LENGTH, 32'h0);
+  endtask
+
   // COMMANDS
   // The model takes a command before its write, so that a flush sector is owed
   // before the packer can start it.
@@ -1304,6 +1325,12 @@
       else
         for (int w = 3; w >= 0; w--)
           s_axis_tuser[32 * w +: 32] = draw(generator);
+      if (i > 0 && body_user_reserved)
+        s_axis_tuser[127:115] = '1;
+      if (i == 0) begin
+        first_offer_ready = (s_axis_tready === 1'b1);
+        first_offer_owed = 16 * counted_sectors - sent_beats;
+      end
       offer_first = (i == 0);
       offer_append = result.append;
       offer_mark = mark && (i == 0);
@@ -1439,6 +1466,16 @@
       fail("a stream is at n = 3 or f >= 416 where none may be");
   endtask
 
+  // The same with some stream left close to a sector end
+  task automatic owe_risky(int stream, int beats);
+    if (model.fill[stream] != 0 || model.slots[stream] != 0)
+      fail($sformatf("stream %0d is not at f = 0 before it builds up the owed count", stream));
+    send(stream, 2 * 448);
+    wait_owed(beats);
+    if (!model.close_risk())
+      fail("no stream is at n = 3 or f >= 416 where one must be");
+  endtask
+
   task automatic wait_quiet(int settle = 200);
     int waited;
     waited = 0;
@@ -1706,6 +1743,8 @@
     int stream;
     real figure;
     int spreads [3] = '{2, 4, 8};
+    longint a4_taken;
+    longint b4_gap;
 
     setup_random(3, 1);
     for (int i = 0; i < 96; i++)
@@ -1723,9 +1762,31 @@
     // wait for classification. The figures are judged as project goals, so the
     // run itself does not fail on them. Each window spans whole rounds of
     // sector closes.
+    //
+    // A dropped block follows a4 of the last two-stream round, after the
+    // window, while b is at n = 3. It must be taken through the descriptor
+    // register and leave b4 as far from a4 as in a round without it.
     foreach (spreads[k]) begin
-      for (int i = 0; i < 96; i++)
+      for (int i = 0; i < 96; i++) begin
         send(4 + i % spreads[k], 4, 0, i == 16 || i == 80);
+        if (spreads[k] == 2 && i % 8 == 6)
+          a4_taken = first_taken_cycle;
+        if (spreads[k] == 2 && i == 79)
+          b4_gap = first_taken_cycle - a4_taken;
+        if (spreads[k] == 2 && i == 86) begin
+          send_block(make_block(5, 4, -1, 0, 0, 13'h0002));
+          $display("dropped block at n = 3 between a4 and b4 offered with %0d beats owed, taken after %0d idle cycles",
+                   first_offer_owed, first_wait);
+          if (first_offer_owed <= longint'(OWED_LIMIT) || first_wait > CLASSIFY_CYCLES)
+            fail($sformatf("dropped block between a4 and b4 offered with %0d beats owed, taken after %0d idle cycles",
+                           first_offer_owed, first_wait));
+        end
+        if (spreads[k] == 2 && i == 87) begin
+          $display("b4 taken %0d cycles after a4 with a dropped block between them, %0d without", first_taken_cycle - a4_taken, b4_gap);
+          if (first_taken_cycle - a4_taken > b4_gap)
+            fail($sformatf("b4 taken %0d cycles after a4 behind a dropped block, %0d without it", first_taken_cycle - a4_taken, b4_gap));
+        end
+      end
       figure = window_figure($sformatf("4-byte blocks on %0d streams", spreads[k]), 0, 0);
       $display("FIGURE small_block_throughput_n%0d_pct %0.1f", spreads[k], figure);
       wait_quiet(50);
@@ -1982,6 +2043,111 @@
     send_block(make_block(2, 1000, 32));
     send(7, 4);
     wait_quiet(20);
+  endtask
+
+  // LATENCY RUN, DROPPED BLOCKS AND PACING
+  // The later parts of the latency and errors runs have a task and an
+  // initial block each, so that no routine of the built bench grows too long
+  // to compile. A block with a reserved descriptor bit completes no sector,
+  // so neither it nor the block behind it may wait for the owed count to fall.
+  task automatic run_latency_dropped();
+    longint previous_tlast;
+
+    setup_random(0, 20);
+    wait_quiet(20);
+
+    $display("case: dropped block on a stream at (20, 3) offered while owed");
+    send(10, 12);
+    send(10, 4);
+    send(10, 4);
+    owe_risky(1, 20);
+    send_block(make_block(10, 4, -1, 0, 0, 13'h0002));
+    $display("dropped block at n = 3 offered with %0d beats owed and tready %0d, taken after %0d idle cycles",
+             first_offer_owed, first_offer_ready, first_wait);
+    if (first_offer_ready || first_offer_owed <= longint'(OWED_LIMIT))
+      fail("dropped block at n = 3 was not offered with tready low while owed");
+    else if (first_wait > CLASSIFY_CYCLES)
+      fail($sformatf("dropped block at n = 3 taken after %0d idle cycles with %0d beats owed, expected %0d",
+                     first_wait, first_offer_owed, CLASSIFY_CYCLES));
+    send(10, 4);
+    wait_quiet(20);
+
+    $display("case: two-beat dropped block on a stream at f = 400 taken unseen while owed");
+    send(11, 400);
+    owe_sector(1, 20);
+    send_block(make_block(11, 64, -1, 0, 0, 13'h0040));
+    $display("two-beat dropped block at f = 400 offered with %0d beats owed, first beat after %0d idle cycles, second %0d cycles later",
+             first_offer_owed, first_wait, last_taken_cycle - first_taken_cycle);
+    if (!first_offer_ready || first_wait != 0 || first_offer_owed <= longint'(OWED_LIMIT))
+      fail("two-beat dropped block at f = 400 was not taken unseen while owed");
+    else if (last_taken_cycle - first_taken_cycle > 2)
+      fail($sformatf("second beat of a dropped block taken %0d cycles after its first beat, expected 2",
+                     last_taken_cycle - first_taken_cycle));
+    send(11, 48);
+    wait_quiet(20);
+
+    $display("case: dropped block between two blocks of one stream, while owed");
+    owe_sector(1, 20);
+    send(12, 64);
+    previous_tlast = last_taken_cycle;
+    send_block(make_block(12, 64, -1, 0, 0, 13'h0001));
+    if (first_taken_cycle - first_wait - previous_tlast != 1)
+      fail("dropped block not offered in the cycle after the tlast of its stream's block");
+    send(12, 64);
+    $display("block behind a dropped block of its own stream taken after %0d idle cycles", first_wait);
+    wait_cycles(8);
+    check_stream(12);
+    command(OP_FLUSH, 12);
+    wait_quiet(20);
+
+    $display("case: one-beat dropped block on a clear stream while owed, with tready low");
+    send(14, 420);
+    owe_risky(1, 20);
+    send_block(make_block(13, 4, -1, 0, 0, 13'h0080));
+    previous_tlast = last_taken_cycle;
+    if (first_offer_ready || first_offer_owed <= longint'(OWED_LIMIT))
+      fail("one-beat dropped block on a clear stream was not offered with tready low while owed");
+    else if (first_wait != 1)
+      fail($sformatf("one-beat dropped block on a clear stream taken after %0d idle cycles, expected 1", first_wait));
+    send(15, 4);
+    if (first_taken_cycle - previous_tlast < 2)
+      fail("a first beat was taken in the cycle after a one-beat dropped block");
+    wait_quiet(20);
+
+    // The scheduler sees a sent beat a cycle late, so the owed count is taken
+    // below 10 here to be sure of an unseen first beat.
+    $display("case: dropped block on a stream at (440, 1) taken unseen while e <= 10, then the closing block");
+    send(16, 440);
+    owe_risky(1, 8);
+    send_block(make_block(16, 20, -1, 0, 0, 13'h1000));
+    if (!first_offer_ready || first_wait != 0)
+      fail($sformatf("dropped block with %0d beats owed not taken at once (tready %0d, %0d idle cycles)",
+                     first_offer_owed, first_offer_ready, first_wait));
+    send(16, 20);
+    $display("closing block behind the dropped block offered with %0d beats owed, taken after %0d idle cycles",
+             first_offer_owed, first_wait);
+    if (first_wait > CLASSIFY_CYCLES)
+      fail($sformatf("closing block behind a dropped block waited %0d cycles, as if the dropped block had been counted",
+                     first_wait));
+    wait_quiet(20);
+
+    $display("case: one-beat closing blocks right behind a three-beat dropped block, with 10 beats owed");
+    send(17, 447);
+    send(19, 4);
+    send(19, 4);
+    send(19, 4);
+    owe_risky(1, 10);
+    send_block(make_block(18, 96, -1, 0, 0, 13'h0008));
+    previous_tlast = last_taken_cycle;
+    send(17, 1);
+    $display("stream at f = 447: closing block taken %0d cycles after the dropped block's tlast", first_taken_cycle - previous_tlast);
+    wait_quiet(20);
+    owe_risky(1, 10);
+    send_block(make_block(18, 96, -1, 0, 0, 13'h0008));
+    previous_tlast = last_taken_cycle;
+    send(19, 4);
+    $display("stream at (12, 3): closing block taken %0d cycles after the dropped block's tlast", first_taken_cycle - previous_tlast);
+    wait_quiet(20);
 
     // ROW 0 OF A CLOSING SECTOR BEHIND THREE BANK 0 ACCESSES
     // Stream 29 at f = 128 and n = 3 closes its sector with a 6-byte block on
@@ -2005,10 +2171,13 @@
     send(30, 38);
     wait_quiet(20);
 
-    // READOUT AHEAD OF THE COUNT
-    // The lane sends rows 0 to 11 while the closing second beat is held back at
-    // the source, so the owed count goes below zero for a while. This case comes
-    // last and with a short limit, because a hang here ends the run.
+  endtask
+
+  // LATENCY RUN, READOUT AHEAD OF THE COUNT
+  // The lane sends rows 0 to 11 while the closing second beat is held back at
+  // the source, so the owed count goes below zero for a while. This case comes
+  // last and with a short limit, because a hang here ends the run.
+  task automatic run_latency_cut_through();
     $display("case: cut-through readout with the closing beat held back 20 cycles");
     beat_wait_limit = 500;
     send(4, 384);
@@ -2395,6 +2564,266 @@
       send_drawn(0, 8, 1500, 10);
   endtask
 
+  // ERRORS RUN, RESERVED DESCRIPTOR BITS
+  task automatic run_errors_reserved();
+    ingress_block block;
+    logic [31:0] data;
+    int dropped;
+    int waits [2];
+    longint previous_tlast;
+    logic [31:0] count_before;
+    logic [31:0] seen;
+    string reads;
+    string clears;
+
+    // One-beat blocks of 20 bytes on stream 3 at (100, 1) with nothing owed,
+    // each taken in the cycle it is offered and counted exactly once
+    $display("case: reserved descriptor bits one at a time and all together");
+    wait_quiet(20);
+    clear_counters();
+    setup_random(0, 10);
+    send(3, 100);
+    expect_count(ADDR_ERR_DESC, 0, "(before the reserved bits)");
+    for (int index = 0; index <= 13; index++) begin
+      block = make_block(3, 20, -1, 0, 0, (index == 13) ? 13'h1FFF : 13'h0001 << index);
+      send_block(block);
+      if (!first_offer_ready || first_wait != 0)
+        fail($sformatf("block with reserved bits %04h offered with tready %0d, taken after %0d idle cycles, expected at once",
+                       block.descriptor[127:115], first_offer_ready, first_wait));
+      wait_cycles(8);
+      expect_count(ADDR_ERR_DESC, index + 1, $sformatf("(reserved bits %04h)", block.descriptor[127:115]));
+    end
+    check_stream(3);
+    expect_count(ADDR_ERR_GUARD, 0, "(after the reserved bits)");
+    expect_count(ADDR_ERR_LENGTH, 0, "(after the reserved bits)");
+
+    // A clean descriptor, and a body beat carrying every reserved bit
+    send(3, 20);
+    body_user_reserved = 1;
+    send(3, 64);
+    body_user_reserved = 0;
+    wait_cycles(8);
+    check_stream(3);
+    expect_count(ADDR_ERR_DESC, 14, "(after clean blocks)");
+    write_register(ADDR_ERR_DESC, 32'h0);
+    expect_count(ADDR_ERR_DESC, 0, "(cleared after the reserved bits)");
+
+    // Reserved bits with a second descriptor error, and with length and guard errors
+    $display("case: reserved bits together with other errors");
+    command(OP_DISABLE, 9);
+    send_block(make_block(3, 0, 40, 0, 0, 13'h0800));
+    send_block(make_block(3, 5000, 64, 0, 0, 13'h0002));
+    send_block(make_block(9, 64, -1, 0, 0, 13'h0004));
+    dropped = 3;
+    if (num_streams < 64) begin
+      send_block(make_block(num_streams + 2, 64, -1, 0, 0, 13'h0010));
+      dropped++;
+    end
+    send_block(make_block(3, 300, 100, 1, 0, 13'h0040));
+    send_block(make_block(3, 100, 200, 1, 0, 13'h0100));
+    dropped += 2;
+
+    // Six beats of a long dropped block with a bad guard go one a cycle,
+    // with nothing owed and no stream close to a sector end. Stream 3 is
+    // first closed on its fourth slot.
+    send(3, 4);
+    wait_quiet(20);
+    if (model.close_risk())
+      fail("a stream is at n = 3 or f >= 416 before the six-beat dropped block");
+    send_block(make_block(3, 100, 192, 1, 0, 13'h0200));
+    dropped++;
+    if (last_taken_cycle - first_taken_cycle != 5)
+      fail($sformatf("six beats of a dropped block took %0d cycles (offered with tready %0d, %0d idle cycles before the first)",
+                     last_taken_cycle - first_taken_cycle + 1, first_offer_ready, first_wait));
+    wait_cycles(8);
+    expect_count(ADDR_ERR_DESC, dropped, "(reserved bits with other errors)");
+    expect_count(ADDR_ERR_GUARD, 0, "(dropped blocks with a bad guard)");
+    expect_count(ADDR_ERR_LENGTH, 0, "(dropped short and long blocks)");
+    check_stream(3);
+    check_stream(9);
+
+    // The count waits for the tlast beat, held back here for 50 cycles.
+    $display("case: ERR_DESC while the tlast beat of a dropped block is held back");
+    write_register(ADDR_ERR_DESC, 32'h0);
+    pause_beat = 5;
+    pause_cycles = 50;
+    fork
+      send_block(make_block(3, 180, -1, 0, 0, 13'h0020));
+      begin
+        wait (pause_active == 1);
+        read_register(ADDR_ERR_DESC, data);
+        if (data !== 32'h0)
+          fail($sformatf("ERR_DESC reads %0d before the tlast beat of a dropped block, expected 0", data));
+        if (!pause_active)
+          fail("ERR_DESC was not read while the tlast beat was held back");
+      end
+    join
+    wait_cycles(8);
+    expect_count(ADDR_ERR_DESC, 1, "(after the held tlast beat)");
+
+    // Reads and clears started 0 to 11 cycles ahead of a one-beat dropped
+    // block. A read gives the count before or after it, and a clear leaves 0 or 1.
+    reads = "";
+    clears = "";
+    for (int offset = 0; offset < 24; offset++) begin
+      count_before = model.descriptor_errors;
+      fork
+        begin
+          wait_cycles(offset / 2);
+          send_block(make_block(3, 4, -1, 0, 0, 13'h1000));
+        end
+        if (offset % 2 == 0)
+          read_register(ADDR_ERR_DESC, seen);
+        else
+          write_register(ADDR_ERR_DESC, 32'h0);
+      join
+      wait_cycles(8);
+      if (offset % 2 == 0) begin
+        if (seen !== count_before && seen !== count_before + 1)
+          fail($sformatf("ERR_DESC read alongside a dropped block gave %0d, expected %0d or %0d", seen, count_before, count_before + 1));
+        reads = {reads, (seen === count_before) ? " before" : " after"};
+      end else begin
+        read_register(ADDR_ERR_DESC, seen);
+        if (seen !== 32'h0 && seen !== 32'h1)
+          fail($sformatf("ERR_DESC cleared alongside a dropped block ended at %0d, expected 0 or 1", seen));
+        model.descriptor_errors = seen;
+        clears = {clears, $sformatf(" %0d", seen)};
+      end
+    end
+    $display("ERR_DESC read started 0 to 11 cycles ahead of a dropped block:%s", reads);
+    $display("ERR_DESC after a clear started 0 to 11 cycles ahead of a dropped block:%s", clears);
+    write_register(ADDR_ERR_DESC, 32'h0);
+    expect_count(ADDR_ERR_DESC, 0, "(cleared after the offsets)");
+
+    // ID at byte offsets, after writes of all ones
+    write_register(ADDR_ID, 32'hFFFF_FFFF);
+    write_register(12'h003, 32'hFFFF_FFFF);
+    check_register(ADDR_ID, "(ID after a write of all ones)");
+    check_register(12'h001, "(ID, bit 0 set)");
+    check_register(12'h002, "(ID, bit 1 set)");
+    read_register(ADDR_ID, data);
+    if (num_streams == 64 && data !== 32'hCB01_0140)
+      fail($sformatf("ID reads %08h at 64 streams, expected CB010140", data));
+
+    // A dropped block right behind a block of its own stream, and one more
+    // block after it. The flushed sector is compared with the model's, which
+    // never placed the dropped block.
+    $display("case: dropped block between two blocks of one stream");
+    setup_drawn(4);
+    send(4, 64);
+    previous_tlast = last_taken_cycle;
+    send_block(make_block(4, 64, -1, 0, 0, 13'h0001));
+    if (first_taken_cycle - first_wait - previous_tlast != 1)
+      fail("dropped block not offered in the cycle after the tlast of its stream's block");
+    send(4, 64);
+    wait_cycles(8);
+    check_stream(4);
+    command(OP_FLUSH, 4);
+    wait_quiet(20);
+    expect_count(ADDR_ERR_DESC, 1, "(dropped between two blocks)");
+
+    // The worked example of stream 5, with a dropped block of 4096 bytes and
+    // one of 20 bytes at (440, 1) and one of 4 bytes at (20, 3)
+    $display("case: worked example with dropped blocks at (440, 1) and (20, 3)");
+    setup_stream(5, 32'h0000_1000, 16'h1234);
+    send(5, 440);
+    send_block(make_block(5, 4096, -1, 0, 0, 13'h0400));
+    send_block(make_block(5, 20, -1, 0, 0, 13'h1000));
+    wait_cycles(8);
+    check_stream(5);
+    send(5, 20);
+    send(5, 4);
+    send(5, 4);
+    send_block(make_block(5, 4, -1, 0, 0, 13'h0002));
+    wait_cycles(8);
+    check_stream(5);
+    send(5, 4);
+    send(5, 30);
+    command(OP_FLUSH, 5);
+    wait_quiet(20);
+    expect_count(ADDR_ERR_DESC, 4, "(worked example)");
+    check_stream(5);
+
+    // Dropped blocks around a flush of their own stream. The first waits for
+    // the flush handed over before it, the second and third come before the
+    // flush that follows them, at (200, 2) and at (0, 0).
+    $display("case: dropped blocks around flushes of their stream");
+    setup_stream(2, 32'h0000_0010, 16'h2222);
+    send(2, 100);
+    send(2, 100);
+    command(OP_FLUSH, 2);
+    send_block(make_block(2, 20, -1, 0, 0, 13'h0008));
+    send(2, 4);
+    wait_cycles(8);
+    check_stream(2);
+    command(OP_FLUSH, 2);
+    send(2, 100);
+    send(2, 100);
+    send_block(make_block(2, 20, -1, 0, 0, 13'h0008));
+    command(OP_FLUSH, 2);
+    send_block(make_block(2, 20, -1, 0, 0, 13'h0008));
+    command(OP_FLUSH, 2);
+    wait_quiet(20);
+    check_stream(2);
+
+    // DISABLE and SETUP handed over while a dropped block waits for its third beat
+    $display("case: DISABLE and SETUP while a dropped block is in flight");
+    for (int operation = 0; operation < 2; operation++) begin
+      pause_beat = 2;
+      pause_cycles = 200;
+      fork
+        send_block(make_block(2, 128, -1, 0, 0, 13'h0004));
+        begin
+          wait (pause_active == 1);
+          if (operation == 0)
+            command(OP_DISABLE, 2);
+          else
+            setup_stream(2, 32'h0000_0200, 16'h3333);
+          if (!pause_active)
+            fail("command answered after the dropped block had ended");
+        end
+      join
+      wait_command_taken();
+      check_stream(2);
+    end
+    send(2, 40);
+    command(OP_FLUSH, 2);
+    wait_quiet(20);
+    expect_count(ADDR_ERR_DESC, 9, "(around commands)");
+
+    // Zero-fill hold after a one-beat block with L = 1000, dropped and good.
+    // The specification leaves the hold after a dropped block open, so the
+    // wait of the next first beat is recorded only.
+    $display("case: one-beat blocks with L = 1000, dropped and good, then a block on another stream");
+    setup_drawn(1);
+    setup_drawn(6);
+    wait_quiet(20);
+    for (int twin = 0; twin < 2; twin++) begin
+      send_block(make_block(1, 1000, 32, 0, 0, (twin == 0) ? 13'h0800 : 13'h0000));
+      send(6, 4);
+      waits[twin] = first_wait;
+      wait_quiet(20);
+    end
+    $display("RECORD first beat after a one-beat dropped block with L = 1000 taken after %0d idle cycles, after its good twin %0d",
+             waits[0], waits[1]);
+    check_counters();
+  endtask
+
+  // ERRORS RUN, ADDRESSES NEXT TO ID
+  // Every read differs from ID in exactly one bit of the word address, so an
+  // ID decode that ignores a bit answers ID at one of them.
+  task automatic run_errors_id_neighbours();
+    logic [11:0] address;
+
+    $display("case: reads one word-address bit away from ID");
+    wait_quiet(20);
+    check_register(ADDR_ID, "(ID before its neighbours)");
+    for (int index = 0; index < 10; index++) begin
+      address = 12'(4 << index);
+      check_register(address, $sformatf("(word address bit %0d away from ID)", index));
+    end
+  endtask
+
   // RUN: CORE RESET
   task automatic run_reset_core();
     int response;
@@ -2402,6 +2831,8 @@
     logic [31:0] data;
     logic [31:0] old_lba;
     bit finished;
+    ingress_block block;
+    ingress_block tail;
 
     setup_random(0, 8);
     fork
@@ -2546,6 +2977,85 @@
     for (int s = 0; s < 8; s++)
       check_stream(s);
 
+    // DROPPED BLOCKS AND ID ACROSS A CORE RESET
+    // A four-beat block with a reserved bit is cut after two beats, and the
+    // source then sends its last two beats. The first of them is taken as a
+    // first beat on a disabled stream, so both are dropped with one count.
+    $display("case: core reset inside a dropped block, then its last two beats");
+    setup_random(0, 8);
+    send(2, 100);
+    block = make_block(2, 128, -1, 0, 0, 13'h0100);
+    pause_beat = 2;
+    pause_cycles = 4;
+    fork
+      send_block(block);
+      begin
+        wait (pause_active == 1);
+        core_reset_pulse();
+      end
+    join
+    after_reset();
+    check_register(ADDR_STATUS, "(after a reset inside a dropped block)");
+    check_counters();
+    check_stream(2);
+    tail = new();
+    tail.data.push_back(block.data[2]);
+    tail.data.push_back(block.data[3]);
+    tail.last_keep = block.last_keep;
+    for (int w = 3; w >= 0; w--)
+      tail.descriptor[32 * w +: 32] = draw();
+    send_block(tail);
+    wait_cycles(8);
+    expect_count(ADDR_ERR_DESC, 1, "(tail of a block cut by a core reset)");
+    write_register(ADDR_STATUS, 32'h1);
+
+    // The tlast of a dropped block is taken one cycle before the reset is
+    // sampled, so its count is cleared with the rest.
+    $display("case: core reset right after the tlast of a dropped block");
+    setup_random(0, 8);
+    send_block(make_block(3, 4, -1, 0, 0, 13'h0400));
+    core_reset_pulse();
+    after_reset();
+    expect_count(ADDR_ERR_DESC, 0, "(reset right after a dropped block)");
+    write_register(ADDR_STATUS, 32'h1);
+
+    // An ID read offered during a core reset waits for it and is answered OKAY.
+    $display("case: ID read offered during a core reset");
+    fork
+      core_reset_pulse();
+      begin
+        wait_cycles(2);
+        lite_read(ADDR_ID, data, response);
+      end
+    join
+    after_reset();
+    if (response != int'(OKAY) || data !== expected_read(ADDR_ID))
+      fail($sformatf("ID read offered in a core reset answered %0d with %08h, expected OKAY with %08h",
+                     response, data, expected_read(ADDR_ID)));
+    write_register(ADDR_STATUS, 32'h1);
+
+    // An ID read accepted one lite_clk cycle before the core reset is sampled.
+    // The documents allow SLVERR with 0 or OKAY with the ID, so the answer is
+    // recorded and only a third outcome fails.
+    $display("case: ID read accepted just before a core reset");
+    read_outcome_free = 1;
+    finished = 0;
+    fork
+      begin
+        lite_read(ADDR_ID, data, response);
+        finished = 1;
+      end
+    join_none
+    wait (read_address_done == 1);
+    core_reset_pulse();
+    wait (finished == 1);
+    read_outcome_free = 0;
+    after_reset();
+    $display("RECORD ID read accepted one lite_clk cycle before a core reset: response %0d, data %08h", response, data);
+    if (!((response == int'(SLVERR) && data === 32'h0) || (response == int'(OKAY) && data === expected_read(ADDR_ID))))
+      fail($sformatf("ID read cut by a core reset answered %0d with %08h", response, data));
+    write_register(ADDR_STATUS, 32'h1);
+
     // Traffic after the resets
     setup_random(0, 8);
     for (int i = 0; i < 40; i++)
@@ -2639,6 +3149,26 @@
     stop_traffic();
     wait_quiet(60);
     check_counters();
+
+    // A lite reset while a dropped block waits for its fourth beat
+    $display("case: lite reset inside a dropped block");
+    write_register(ADDR_ERR_DESC, 32'h0);
+    pause_beat = 3;
+    pause_cycles = 30;
+    fork
+      send_block(make_block(2, 160, -1, 0, 0, 13'h0080));
+      begin
+        wait (pause_active == 1);
+        lite_reset_pulse();
+        lite_tick();
+      end
+    join
+    wait_cycles(8);
+    expect_count(ADDR_ERR_DESC, 1, "(dropped block across a lite reset)");
+    check_register(ADDR_ID, "(after a lite reset inside a dropped block)");
+    for (int s = 0; s < 8; s++)
+      check_stream(s);
+
     for (int k = 0; k < 6; k++) begin
       send(base + k, 500);
       command(OP_FLUSH, base + k);
@@ -2689,6 +3219,7 @@
       check_register(ADDR_SETUP_APPTAG, "(after both resets)");
       check_register(ADDR_STREAM_SEL, "(after both resets)");
       check_register(ADDR_STREAM_STATE, "(stream 0 after both resets)");
+      check_register(ADDR_ID, "(after both resets)");
       check_stream(num_streams - 1);
       check_counters();
       write_register(ADDR_STATUS, 32'h1);
@@ -2862,6 +3393,7 @@
   endtask
 
   bit setup_done;
+  int run_part = 0;                  // later parts of a run wait for the earlier ones
 
   initial begin
     logic [31:0] id;
@@ -2879,8 +3411,8 @@
     power_up(test_name inside {"workload", "small_blocks", "backpressure", "latency", "one_stream", "flush", "errors"});
     read_register(ADDR_ID, id);
     num_streams = int'(id[7:0]);
-    if (id[31:8] !== {ID_CODE, 8'h00} || !(num_streams inside {32, 48, 64})) begin
-      fail($sformatf("ID reads %08h, expected CB0100 and a legal stream count", id));
+    if (id[31:8] !== {ID_CODE, REVISION} || !(num_streams inside {32, 48, 64})) begin
+      fail($sformatf("ID reads %08h, expected %04h%02h and a legal stream count", id, ID_CODE, REVISION));
       num_streams = 64;
     end
     $display("%0d streams", num_streams);
@@ -2927,7 +3459,7 @@
     wait (setup_done);
     if (test_name == "latency") begin
       run_latency();
-      finish_run();
+      run_part = 1;
     end
   end
 
@@ -2951,7 +3483,7 @@
     wait (setup_done);
     if (test_name == "errors") begin
       run_errors();
-      finish_run();
+      run_part = 1;
     end
   end
 
@@ -2986,5 +3518,44 @@
       finish_run();
     end
   end
+
+  // LATER PARTS OF RUNS
+  // Each waits for the run_part value that the part before it sets, and the
+  // run finishes after the last one.
+  initial begin
+    wait (setup_done);
+    if (test_name == "latency") begin
+      wait (run_part == 1);
+      run_latency_dropped();
+      run_part = 2;
+    end
+  end
+
+  initial begin
+    wait (setup_done);
+    if (test_name == "latency") begin
+      wait (run_part == 2);
+      run_latency_cut_through();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (setup_done);
+    if (test_name == "errors") begin
+      wait (run_part == 1);
+      run_errors_reserved();
+      run_part = 2;
+    end
+  end
+
+  initial begin
+    wait (setup_done);
+    if (test_name == "errors") begin
+      wait (run_part == 2);
+      run_errors_id_neighbours();
+      finish_run();
+    end
+  end
 
 endmodule
