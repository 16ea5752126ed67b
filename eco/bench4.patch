--- a/tb/cbp_packer_tb.sv
+++ b/tb/cbp_packer_tb.sv
@@ -1,4 +1,6 @@
-module cbp_packer_tb;
+module cbp_packer_tb #(
+  parameter int NUM_STREAMS = 64
+);
   import cbp_model_pkg::*;
   timeunit 1ns;
   timeprecision 1ps;
@@ -29,7 +31,7 @@
   localparam logic [11:0] ADDR_ERR_DESC = 12'h024;
   localparam logic [11:0] ADDR_ERR_LENGTH = 12'h028;
   localparam logic [15:0] ID_CODE = 16'hCB01;
-  localparam logic [7:0] REVISION = 8'h03;
+  localparam logic [7:0] REVISION = 8'h04;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
@@ -121,7 +123,7 @@
 
   // BENCH STATE
   cbp_model model;
-  int num_streams = 0;               // from the ID register, which must give 32, 48 or 64
+  int num_streams = NUM_STREAMS;     // 32, 48 or 64, which the ID register must give
   string test_name = "";
   int errors = 0;
   longint cycle = 0;                 // clk edges so far
@@ -815,6 +817,7 @@
     end
 
     // A core reset cuts every transfer whose response is not yet presented.
+    // It also holds the readies low, so their deadline starts again at its end.
     if (core_reset_now && !core_reset_seen_lite) begin
       if ((aw_accepted || w_accepted) && s_axil_bvalid !== 1'b1)
         write_expect_slverr = 1;
@@ -822,6 +825,7 @@
         read_expect_slverr = 1;
       write_deadline = -1;
       read_deadline = -1;
+      readies_deadline = -1;
     end
 
     // WRITE RESPONSE
@@ -1709,7 +1713,8 @@
     if (test_name == "workload")
       $display("FIGURE throughput_pct %0.1f", throughput_min);
     if (latency_checked) begin
-      $display("FIGURE guard_latency_cycles %0d", max_latency);
+      if (test_name != "latency_banks")
+        $display("FIGURE guard_latency_cycles %0d", max_latency);
       if (latency_count == 0)
         fail("no guard latency was measured");
     end
@@ -2338,6 +2343,177 @@
     wait_quiet(20);
   endtask
 
+  // RUN: APPENDS BEHIND A CLOSE
+  // Stream 2 closes a sector with nothing owed, and blocks of other streams
+  // follow at once, each appending to an open sector of its own. An append
+  // reads its partial row and writes it back in the bank of that row, while
+  // the readout lane reads the closed sector's rows. At 32 streams a bank
+  // holds every second row, so the lane's rows wait behind the appends. The
+  // case runs at every size and prints the largest guard latency it saw.
+  localparam int CLOSING_STREAM = 2;
+  localparam int SECOND_STREAM = 1;  // closes a second sector among the appends
+  int append_streams [14] = '{20, 22, 8, 29, 4, 15, 27, 3, 11, 6, 13, 25, 17, 30};
+  int append_worst = 0;
+  string append_worst_case = "";
+  int append_cases = 0;
+
+  // Stream 2 is set up at f = closing_fill with one block and closed by one
+  // block of 448 - closing_fill bytes. Append i goes to stream
+  // append_streams[i] at f = 32 rows[i] + offsets[i], with sizes[i] bytes,
+  // offered gaps[i] cycles after the handshake before it. With second >= 0,
+  // stream 1 at f = 424 is closed right before append number second.
+  task automatic append_case(string name, int closing_fill, int second, int rows [$], int offsets [$], int sizes [$],
+                             int gaps [$]);
+    int sector;
+    int second_sector;
+    int latency;
+    longint closed_cycle;
+    string taken;
+
+    // OPEN SECTORS
+    command(OP_SETUP, CLOSING_STREAM);
+    send(CLOSING_STREAM, closing_fill);
+    if (second >= 0) begin
+      command(OP_SETUP, SECOND_STREAM);
+      send(SECOND_STREAM, 424);
+    end
+    foreach (rows[i]) begin
+      command(OP_SETUP, append_streams[i]);
+      send(append_streams[i], 32 * rows[i] + offsets[i]);
+    end
+    wait_quiet(20);
+
+    // CLOSE AND APPENDS
+    sector = model.next_id;
+    second_sector = -1;
+    send(CLOSING_STREAM, SECTOR_PAYLOAD - closing_fill);
+    closed_cycle = last_taken_cycle;
+    if (first_offer_owed != 0)
+      fail($sformatf("closing block of stream %0d offered with %0d beats owed, expected 0", CLOSING_STREAM, first_offer_owed));
+    if (model.next_id != sector + 1)
+      fail($sformatf("closing block of stream %0d closed %0d sectors, expected 1", CLOSING_STREAM, model.next_id - sector));
+    taken = "";
+    foreach (rows[i]) begin
+      if (i == second) begin
+        second_sector = model.next_id;
+        send(SECOND_STREAM, SECTOR_PAYLOAD - 424);
+        taken = {taken, $sformatf(" (%0d)", first_taken_cycle - closed_cycle)};
+      end
+      wait_cycles(gaps[i]);
+      send(append_streams[i], sizes[i]);
+      taken = {taken, $sformatf(" %0d", first_taken_cycle - closed_cycle)};
+    end
+    wait_quiet(20);
+
+    // LATENCY
+    append_cases++;
+    if (!sector_latency.exists(sector)) begin
+      fail($sformatf("closing sector %0d of stream %0d was not measured", sector, CLOSING_STREAM));
+      return;
+    end
+    latency = sector_latency[sector];
+    if (second_sector >= 0) begin
+      if (!sector_latency.exists(second_sector))
+        fail($sformatf("closing sector %0d of stream %0d was not measured", second_sector, SECOND_STREAM));
+      else if (sector_latency[second_sector] > latency)
+        latency = sector_latency[second_sector];
+    end
+    $display("%s: guard latency %0d cycles, blocks taken in cycles%s", name, latency, taken);
+    if (latency > append_worst) begin
+      append_worst = latency;
+      append_worst_case = name;
+    end
+  endtask
+
+  // Appends of one beat, or of two beats that span three rows from offset 31,
+  // in the rows that the pattern gives
+  task automatic append_sweep(string name, int closing_fill, int second, int count, int row_pattern, bit two_beats,
+                              int first_gap, int gap_pattern);
+    int rows [$];
+    int offsets [$];
+    int sizes [$];
+    int gaps [$];
+    string row_names [4] = '{"row 0", "row 1", "rows 0 and 1 in turn", "rows 0 to 12 in turn"};
+    string gap_name;
+
+    gap_name = $sformatf("%0d", gap_pattern);
+    if (gap_pattern == 2)
+      gap_name = "0 and 1 in turn";
+    for (int i = 0; i < count; i++) begin
+      case (row_pattern)
+        0: rows.push_back(0);
+        1: rows.push_back(1);
+        2: rows.push_back(i % 2);
+        default: rows.push_back(i % 13);
+      endcase
+      offsets.push_back(two_beats ? 31 : 2 + (7 * i) % 22);
+      sizes.push_back(two_beats ? 40 : 1 + (3 * i) % 8);
+      if (i == 0)
+        gaps.push_back(first_gap);
+      else
+        gaps.push_back(gap_pattern == 2 ? i % 2 : gap_pattern);
+    end
+    append_case($sformatf("%s, f = %0d closed, %0d into %s, gap %0d then %s", name, closing_fill, count,
+                          row_names[row_pattern], first_gap, gap_name), closing_fill, second, rows, offsets, sizes, gaps);
+  endtask
+
+  task automatic run_latency_banks();
+    int rows [$];
+    int offsets [$];
+    int sizes [$];
+    int gaps [$];
+    int closing_fills [2] = '{424, 400};
+
+    setup_drawn(CLOSING_STREAM);
+    setup_drawn(SECOND_STREAM);
+    foreach (append_streams[i])
+      setup_drawn(append_streams[i]);
+
+    $display("case: ten one-beat appends into row 0 behind a one-beat close");
+    for (int i = 0; i < 10; i++) begin
+      rows.push_back(0);
+      offsets.push_back(2 + (7 * i) % 22);
+      sizes.push_back(1 + (3 * i) % 8);
+      gaps.push_back(0);
+    end
+    append_case("ten appends into row 0", 424, -1, rows, offsets, sizes, gaps);
+
+    // The appends come back to back, which the scheduler spaces by two and
+    // then three cycles, or with one idle cycle before each or every second.
+    $display("case: one-beat appends into row 0 behind a one- or two-beat close");
+    foreach (closing_fills[c])
+      for (int count = 1; count <= 14; count++)
+        for (int gap_pattern = 0; gap_pattern < 3; gap_pattern++)
+          for (int first_gap = 0; first_gap < 4; first_gap += 2)
+            append_sweep("one-beat appends", closing_fills[c], -1, count, 0, 0, first_gap, gap_pattern);
+
+    $display("case: one-beat appends into row 1, alternating rows 0 and 1, and rows 0 to 12 in turn");
+    foreach (closing_fills[c])
+      for (int row_pattern = 1; row_pattern < 4; row_pattern++)
+        for (int count = 1; count <= 14; count++)
+          for (int gap_pattern = 0; gap_pattern < 3; gap_pattern++)
+            append_sweep("one-beat appends", closing_fills[c], -1, count, row_pattern, 0, 0, gap_pattern);
+
+    $display("case: two-beat appends over three rows from row 0 or row 1");
+    foreach (closing_fills[c])
+      for (int row_pattern = 0; row_pattern < 2; row_pattern++)
+        for (int count = 1; count <= 14; count++)
+          for (int gap_pattern = 0; gap_pattern < 3; gap_pattern++)
+            append_sweep("two-beat appends", closing_fills[c], -1, count, row_pattern, 1, 0, gap_pattern);
+
+    // A second sector closes among the appends and is offered while the
+    // first one is owed, so it waits for e <= 10.
+    $display("case: a second close among the appends");
+    for (int second = 1; second < 6; second++)
+      for (int two_beats = 0; two_beats < 2; two_beats++)
+        for (int gap_pattern = 0; gap_pattern < 3; gap_pattern++)
+          append_sweep(two_beats ? "two-beat appends and a second close" : "one-beat appends and a second close",
+                       424, second, 9, 1, two_beats, 0, gap_pattern);
+
+    $display("appends behind a close at %0d streams: %0d cases, worst guard latency %0d cycles (%s)",
+             num_streams, append_cases, append_worst, append_worst_case);
+  endtask
+
   // RUN: ONE STREAM
   task automatic run_one_stream();
     int stream;
@@ -2851,8 +3027,8 @@
     check_register(12'h001, "(ID, bit 0 set)");
     check_register(12'h002, "(ID, bit 1 set)");
     read_register(ADDR_ID, data);
-    if (num_streams == 64 && data !== 32'hCB01_0340)
-      fail($sformatf("ID reads %08h at 64 streams, expected CB010340", data));
+    if (num_streams == 64 && data !== 32'hCB01_0440)
+      fail($sformatf("ID reads %08h at 64 streams, expected CB010440", data));
 
     // A dropped block right behind a block of its own stream, and one more
     // block after it. The flushed sector is compared with the model's, which
@@ -3488,6 +3664,83 @@
     end
   endtask
 
+  // BOTH RESETS, CORE RESET AROUND THE LITE RESET'S FIRST EDGE
+  // Edge 0 is the lite_clk edge that first samples lite_rst_n low, and rst_n is
+  // sampled low at core_cycles clk edges from core_start on. The lite reset
+  // clears CORE_RESET at edge 0 alone, so the bit must read 1 afterwards
+  // unless the core reset ended by edge 0. Stream 5 holds an open sector and
+  // the lite-domain registers hold values, so that both resets are seen to act.
+  task automatic reset_overlap(int core_start, int core_cycles, int lite_cycles, output bit flag);
+    int first;
+    int last;
+    bit wanted;
+    logic [31:0] data;
+    int response;
+
+    // STATE BEFORE THE RESETS
+    setup_stream(5, draw(), 16'(draw()));
+    send(5, 100);
+    write_register(ADDR_STREAM_SEL, 5);
+    write_register(ADDR_STATUS, 32'h1);
+    check_register(ADDR_STATUS, "(CORE_RESET cleared before both resets)");
+
+    // PINS
+    // The loop starts at an even edge, so that edge 0 falls on a lite_clk edge.
+    first = (core_start < 0) ? core_start - (core_start & 1) : 0;
+    last = (core_start + core_cycles > 2 * lite_cycles) ? core_start + core_cycles : 2 * lite_cycles;
+    lite_tick();
+    clk_tick();
+    ingress_abort = 1;
+    model.reset_core();
+    staged_lba = '0;
+    staged_tag = '0;
+    selected_stream = '0;
+    for (int edge_number = first; edge_number <= last; edge_number++) begin
+      rst_n = !(edge_number >= core_start && edge_number < core_start + core_cycles);
+      lite_rst_n = !(edge_number >= 0 && edge_number < 2 * lite_cycles);
+      clk_tick();
+    end
+    wanted = (core_start + core_cycles > 0);
+    core_reset_flag = wanted;
+    after_reset();
+
+    // REGISTERS AFTER BOTH RESETS
+    lite_read(ADDR_STATUS, data, response);
+    flag = data[0];
+    if (response != int'(OKAY))
+      fail($sformatf("STATUS read after both resets answered %0d", response));
+    else if (data[0] !== wanted)
+      fail($sformatf("CORE_RESET reads %b after a core reset of %0d cycles from clk edge %0d and a lite reset of %0d lite_clk cycles from edge 0, expected %0d",
+                     data[0], core_cycles, core_start, lite_cycles, wanted));
+    else if (data !== expected_read(ADDR_STATUS))
+      fail($sformatf("STATUS after both resets (core reset from edge %0d): %08h, expected %08h", core_start, data, expected_read(ADDR_STATUS)));
+    check_register(ADDR_SETUP_LBA, "(after both resets)");
+    check_register(ADDR_SETUP_APPTAG, "(after both resets)");
+    check_register(ADDR_STREAM_SEL, "(after both resets)");
+    check_register(ADDR_STREAM_STATE, "(stream 0 after both resets)");
+    check_stream(5);
+    check_counters();
+  endtask
+
+  task automatic run_reset_both_overlap();
+    int core_lengths [4] = '{CORE_RESET_CYCLES, 12, CORE_RESET_CYCLES, 10};
+    int lite_lengths [4] = '{LITE_RESET_CYCLES, LITE_RESET_CYCLES, 6, 5};
+    string flags;
+    bit flag;
+
+    $display("case: core reset starting 12 clk edges before to 10 after the lite reset's first edge");
+    wait_quiet(20);
+    foreach (core_lengths[k]) begin
+      flags = "";
+      for (int core_start = -12; core_start <= 10; core_start++) begin
+        reset_overlap(core_start, core_lengths[k], lite_lengths[k], flag);
+        flags = {flags, flag ? "1" : "0"};
+      end
+      $display("CORE_RESET after a core reset of %0d cycles and a lite reset of %0d lite_clk cycles, starts -12 to 10: %s",
+               core_lengths[k], lite_lengths[k], flags);
+    end
+  endtask
+
   // RUN: RANDOM
   // Each phase draws a profile of its own: the streams in use, the block
   // lengths, idle gaps, the egress pattern and the share of commands. The guard
@@ -3664,18 +3917,17 @@
     // so they cannot tell the RTL from a netlist and leave scan_out unjudged.
     power_up(test_name inside {"workload", "small_blocks", "backpressure", "latency", "one_stream", "flush", "errors"});
     read_register(ADDR_ID, id);
-    num_streams = int'(id[7:0]);
-    if (id[31:8] !== {ID_CODE, REVISION} || !(num_streams inside {32, 48, 64})) begin
-      fail($sformatf("ID reads %08h, expected %04h%02h and a legal stream count", id, ID_CODE, REVISION));
-      num_streams = 64;
-    end
+    if (!(NUM_STREAMS inside {32, 48, 64}))
+      fail($sformatf("NUM_STREAMS %0d is not a legal stream count", NUM_STREAMS));
+    if (id !== {ID_CODE, REVISION, 8'(NUM_STREAMS)})
+      fail($sformatf("ID reads %08h, expected %04h%02h%02h", id, ID_CODE, REVISION, 8'(NUM_STREAMS)));
     $display("%0d streams", num_streams);
     model = new(num_streams);
     check_register(ADDR_STATUS, "(status after power-up)");
     write_register(ADDR_STATUS, 32'h1);
     check_register(ADDR_STATUS, "(status after clearing CORE_RESET)");
 
-    if (!(test_name inside {"workload", "small_blocks", "backpressure", "latency", "one_stream", "flush", "errors", "reset_core", "reset_lite", "reset_both", "random"})) begin
+    if (!(test_name inside {"workload", "small_blocks", "backpressure", "latency", "one_stream", "flush", "errors", "reset_core", "reset_lite", "reset_both", "random", "latency_banks"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -3719,6 +3971,14 @@
 
   initial begin
     wait (setup_done);
+    if (test_name == "latency_banks") begin
+      run_latency_banks();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (setup_done);
     if (test_name == "one_stream") begin
       run_one_stream();
       finish_run();
@@ -3761,7 +4021,7 @@
     wait (setup_done);
     if (test_name == "reset_both") begin
       run_reset_both();
-      finish_run();
+      run_part = 1;
     end
   end
 
@@ -3802,6 +4062,15 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (setup_done);
+    if (test_name == "reset_both") begin
+      wait (run_part == 1);
+      run_reset_both_overlap();
+      finish_run();
+    end
+  end
 
   initial begin
     wait (setup_done);
--- /dev/null
+++ b/tb/cbp_packer_tb_sized.sv
@@ -0,0 +1,7 @@
+// The bench instantiates the packer without parameters, so that it also runs
+// a netlist. For a run at another stream count this configuration gives the
+// packer the bench's NUM_STREAMS, which the simulator sets on the top.
+config cbp_packer_tb_sized;
+  design cbp_packer_tb;
+  instance cbp_packer_tb.dut use #(.NUM_STREAMS(cbp_packer_tb.NUM_STREAMS));
+endconfig
