// Ingress port: three-entry beat queue with tready from a flop.
module cbp_ingress_port #(
  parameter int NUM_STREAMS = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_pin,
  input  logic         test_enable,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [127:0] s_axis_tuser,

  input  logic         pace_ok,
  input  logic         pace_roomy,        // the next beat taken may use the third entry
  input  logic         port_safe_ok,      // a waiting first beat may be taken if it cannot complete a sector
  input  logic [NUM_STREAMS-1:0] stream_risky,
  input  logic [2:0]   queued_unstarted,
  input  logic         port_first,        // kind of the beat offered now
  input  logic         port_maybe,        // beat offered now may complete a sector
  input  logic         descriptor_enable,
  input  logic         fix_first,         // classification of the first beat taken last cycle
  input  logic         fix_maybe,
  input  logic         pop,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [31:0]  head_keep,
  output logic         head_last,
  output logic [127:0] head_user,
  output logic [NUM_STREAMS-1:0] head_stream_hot,   // stream of the head, one bit a stream
  output logic         head_first,
  output logic         head_maybe,
  output logic [1:0]   first_count,
  output logic [2:0]   queued_first,      // first beats in entries 0 to 2
  output logic [17:0]  queued_stream,     // their stream numbers
  output logic [1:0]   recent,            // entry that took the last push
  output logic [1:0]   maybe_count,
  output logic         pushed,
  output logic         pushed_last,

  output logic         descriptor_valid,
  output logic [127:0] descriptor,
  output logic [NUM_STREAMS-1:0] descriptor_stream_hot
);

  localparam int DEPTH = 3;

  // STREAM DECODE
  // Each entry keeps its stream number in one-hot form, so the scheduler
  // selects the stream flops with an AND-OR instead of a wide multiplexer.
  logic [NUM_STREAMS-1:0] port_stream_hot;
  logic                   port_clear;

  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      port_stream_hot[stream] = s_axis_tuser[114:109] == 6'(stream);
    end
  end

  // QUEUE CONTROL
  // Entry 0 is the head, so the scheduler reads it straight from flops. A
  // pop moves every entry forward, and a push fills the lowest free entry.
  // The third entry lets a block's first beat wait through its decode cycle
  // while the port goes on taking beats.
  logic [1:0]       count;
  logic [2:0]       count_after;
  logic [1:0]       count_next;
  logic [1:0]       push_entry;
  logic             push;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_first;
  logic [DEPTH-1:0] entry_maybe;
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] take;

  assign push = s_axis_tvalid & s_axis_tready;
  assign count = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);
  assign count_after = 3'(count) + 3'(s_axis_tready) - 3'(pop);
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign push_entry = count - {1'b0, pop};

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      shift[entry] = pop & (entry < DEPTH - 1) & (2'(entry + 1) < count);
      take[entry] = push & (push_entry == 2'(entry));
    end
  end

  // tready falls at the first edge that samples the reset pin, before the
  // reset has passed its pipeline.
  always_ff @(posedge clk) begin
    if (rst | ~rst_n_pin) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (pace_ok & (count_after <= (pace_roomy ? 3'(DEPTH - 1) : 3'(DEPTH - 2))))
                     | (port_safe_ok & port_clear & ~entry_valid[DEPTH-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      recent <= '0;
      pushed <= 1'b0;
      pushed_last <= 1'b0;
    end else begin
      pushed <= push;
      pushed_last <= s_axis_tlast;
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_valid[entry] <= 2'(entry) < count_next;
      end
      if (push) begin
        recent <= push_entry;
      end else if (pop & (recent != 2'd0)) begin
        recent <= recent - 2'd1;
      end
    end
  end

  always_comb begin
    first_count = '0;
    maybe_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      first_count = first_count + 2'(entry_valid[entry] & entry_first[entry]);
      maybe_count = maybe_count + 2'(entry_valid[entry] & entry_maybe[entry]);
    end
  end

  // ENTRIES
  // The classification of a first beat taken unseen lands in the entry that
  // holds it after this cycle's move.
  logic [255:0] entry_data [DEPTH];
  logic [31:0]  entry_keep [DEPTH];
  logic [127:0] entry_user [DEPTH];
  logic [NUM_STREAMS-1:0] entry_hot [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         fix_here;
    logic         fix_next;
    logic         entry_clk;
    logic [255:0] data;
    logic [31:0]  keep;
    logic [127:0] user;
    logic [NUM_STREAMS-1:0] hot;

    assign fix_here = fix_first & (recent == 2'(entry));
    if (entry < DEPTH - 1) begin : g_follow
      assign fix_next = fix_first & (recent == 2'(entry + 1));
    end else begin : g_last
      assign fix_next = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (shift[entry]) begin
        entry_last[entry] <= entry_last[(entry + 1) % DEPTH];
        entry_first[entry] <= entry_first[(entry + 1) % DEPTH];
        entry_maybe[entry] <= fix_next ? fix_maybe : entry_maybe[(entry + 1) % DEPTH];
      end else if (take[entry]) begin
        entry_last[entry] <= s_axis_tlast;
        entry_first[entry] <= port_first;
        entry_maybe[entry] <= port_maybe;
      end else if (fix_here) begin
        entry_maybe[entry] <= fix_maybe;
      end
    end

    cbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift[entry] | take[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= shift[entry] ? entry_data[(entry + 1) % DEPTH] : s_axis_tdata;
      keep <= shift[entry] ? entry_keep[(entry + 1) % DEPTH] : s_axis_tkeep;
      user <= shift[entry] ? entry_user[(entry + 1) % DEPTH] : s_axis_tuser;
      hot <= shift[entry] ? entry_hot[(entry + 1) % DEPTH] : port_stream_hot;
    end

    assign entry_data[entry] = data;
    assign entry_keep[entry] = keep;
    assign entry_user[entry] = user;
    assign entry_hot[entry] = hot;
    assign queued_stream[6*entry +: 6] = user[114:109];
  end

  assign queued_first = entry_valid & entry_first;
  assign head_valid = entry_valid[0];
  assign head_data = entry_data[0];
  assign head_keep = entry_keep[0];
  assign head_user = entry_user[0];
  assign head_stream_hot = entry_hot[0];
  assign head_last = entry_last[0];
  assign head_first = entry_first[0];
  assign head_maybe = entry_maybe[0];

  // PORT CLASSIFICATION
  // A waiting first beat cannot complete a sector when its stream holds less
  // than 416 bytes and fewer than three slots. A block of the same stream
  // that waits unstarted leaves the stream flops stale, so the beat is then
  // not clear. The streams that are not clear are registered a cycle ahead,
  // so that only the stream select follows tuser. A stream turns risky only
  // at a block start, and that block was waiting in the cycle before, so the
  // register needs beside the risky and waiting streams only the stream of a
  // first beat taken in that cycle.
  logic [NUM_STREAMS-1:0] waiting_hot;
  logic [NUM_STREAMS-1:0] unclear;
  logic [63:0]            unclear_by_number;

  always_comb begin
    waiting_hot = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      waiting_hot = waiting_hot | ({NUM_STREAMS{queued_unstarted[entry]}} & entry_hot[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unclear <= '0;
    end else begin
      unclear <= stream_risky | waiting_hot | ({NUM_STREAMS{push & port_first}} & port_stream_hot);
    end
  end

  assign unclear_by_number = 64'(unclear);
  assign port_clear = ~unclear_by_number[s_axis_tuser[114:109]];

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push & (count == 2'(DEPTH)) & ~pop));
      assert (!(pop & ~entry_valid[0]));
    end
  end

  // DESCRIPTOR REGISTER
  logic descriptor_load;
  logic descriptor_clk;

  assign descriptor_load = s_axis_tvalid & descriptor_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= descriptor_load;
    end
  end

  cbp_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_load),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor <= s_axis_tuser;
    descriptor_stream_hot <= port_stream_hot;
  end

endmodule
