// Stream scheduler: pacing, block planning, store tokens and commands.
module cbp_scheduler #(
  parameter int NUM_STREAMS = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // INGRESS QUEUE
  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [31:0]  head_keep,
  input  logic         head_last,
  input  logic [127:0] head_user,
  input  logic [NUM_STREAMS-1:0] head_stream_hot,
  input  logic         head_first,
  input  logic         head_maybe,
  input  logic [1:0]   queue_first_count,
  input  logic [2:0]   queued_first,
  input  logic [17:0]  queued_stream,
  input  logic [1:0]   queue_recent,
  input  logic [1:0]   queue_maybe_count,
  input  logic         pushed,
  input  logic         pushed_last,
  input  logic         offer_valid,
  input  logic         offer_last,
  input  logic         tready,
  input  logic         descriptor_valid,
  input  logic [127:0] descriptor,
  input  logic [NUM_STREAMS-1:0] descriptor_stream_hot,
  output logic         pop,
  output logic         pace_ok,
  output logic         pace_roomy,
  output logic         port_safe_ok,
  output logic [NUM_STREAMS-1:0] stream_risky,      // a first beat on the stream may complete a sector
  output logic [2:0]   queued_unstarted,  // entries 0 to 2 hold a block that has not started
  output logic         port_first,
  output logic         port_maybe,
  output logic         descriptor_enable,
  output logic         fix_first,
  output logic         fix_maybe,

  // STORE TOKEN, HELD FOR THE ALIGNER
  output logic         token_valid,
  output logic         token_read,
  output logic [1:0]   token_bank,
  output logic [7:0]   token_address,
  output logic [NUM_STREAMS/16-1:0] token_read_banks,   // bank of a partial-row read, one bit a bank
  output logic [NUM_STREAMS/16-1:0] lane_read_banks,    // copy for the readout lane
  output logic [5:0]   token_stream,
  output logic         token_parity,
  output logic [3:0]   token_row,
  output logic [13:0]  token_row_hot,
  output logic [4:0]   token_rotation,
  output logic [1:0]   token_base,
  output logic         token_keep_left,
  output logic [255:0] token_data,
  output logic         token_check,
  output logic         token_block_first,
  output logic         token_block_last,
  output logic [15:0]  token_guard,
  output logic [4:0]   token_pad,

  // LEFTOVER ROW NOT YET IN THE STORE
  output logic         left_pending,
  output logic [5:0]   left_stream,
  output logic         left_parity,
  output logic [13:0]  left_row_hot,
  output logic         left_move,          // the leftover moves to the block's stream
  output logic [5:0]   left_new_stream,
  output logic         left_new_parity,

  // READOUT LANE
  output logic         lane_push,
  output logic         lane_hold,
  output logic         lane_release,
  output logic [5:0]   lane_stream,
  output logic [7:0]   lane_base,
  output logic         lane_parity,
  output logic [3:0]   lane_rows,
  output logic [3:0]   lane_hold_row,
  output logic [4:0]   lane_tail,
  input  logic         lane_space,
  input  logic [1:0]   lane_busy,
  input  logic [11:0]  lane_busy_stream,
  input  logic [1:0]   lane_busy_parity,
  input  logic [7:0]   lane_busy_rows,
  input  logic [7:0]   lane_done_rows,
  input  logic         lane_window_valid,
  input  logic         lane_window_entry,
  input  logic [3:0]   lane_window_row,
  input  logic [3:0]   lane_window_space,

  // TRAILER EVENTS
  output logic         event_valid,
  output logic [1:0]   event_kind,
  output logic [5:0]   event_stream,
  output logic [31:0]  event_tag,
  output logic [63:0]  event_tuple,
  output logic [2:0]   event_slots,
  output logic         event_close_piece,
  output logic [15:0]  event_close_offset,
  output logic [15:0]  event_close_length,
  output logic         event_write,
  output logic [1:0]   event_write_slot,
  output logic [15:0]  event_write_offset,
  output logic [15:0]  event_write_length,
  input  logic         event_space,

  // OWED BEATS
  input  logic         beat_sent,

  // COMMANDS AND STATUS
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [5:0]   cmd_stream,
  input  logic [31:0]  cmd_lba,
  input  logic [15:0]  cmd_apptag,
  output logic         cmd_taken,
  output logic         err_desc_inc,
  output logic         err_length_inc,
  input  logic [5:0]   stream_sel,
  output logic [17:0]  stream_state
);

  localparam int BANKS = NUM_STREAMS / 16;

  localparam logic [1:0] BASE_NONE = 2'd0;
  localparam logic [1:0] BASE_LEFT = 2'd1;
  localparam logic [1:0] BASE_READ = 2'd2;

  localparam logic [1:0] EVENT_SLOT = 2'd0;
  localparam logic [1:0] EVENT_CLOSE = 2'd1;
  localparam logic [1:0] EVENT_SETUP = 2'd2;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_GAP = 3'd1;
  localparam logic [2:0] STATE_BLOCK = 3'd2;
  localparam logic [2:0] STATE_FILL = 3'd3;
  localparam logic [2:0] STATE_DROP = 3'd4;
  localparam logic [2:0] STATE_DRAIN = 3'd5;

  localparam logic [1:0] MODE_FIRST = 2'd0;
  localparam logic [1:0] MODE_BODY = 2'd1;
  localparam logic [1:0] MODE_LOST = 2'd2;
  localparam logic [1:0] MODE_EXCESS = 2'd3;   // beats beyond L, or of a dropped block

  typedef struct packed {
    logic        error;
    logic        slot_close;
    logic [3:0]  first_complete;
    logic [4:0]  complete_byte;
    logic [12:0] length;
    logic [6:0]  last;
  } plan_t;

  // HELPERS
  function automatic plan_t classify(input logic [127:0] user, input logic [8:0] fill, input logic [1:0] slots, input logic enabled);
    plan_t       plan;
    logic [12:0] length;
    logic [5:0]  stream;
    logic [13:0] total;
    length = user[108:96];
    stream = user[114:109];
    total = 14'(fill) + 14'(length);
    plan.error = (length == 13'd0) | (length > 13'd4096) | (32'(stream) >= NUM_STREAMS) | (|user[127:115]) | ~enabled;
    plan.slot_close = (slots == 2'd3) & (total < 14'd448);
    plan.first_complete = 4'd13 - fill[8:5];
    plan.complete_byte = 5'd31 - fill[4:0];
    plan.length = length;
    plan.last = 7'((length - 13'd1) >> 5);
    classify = plan;
  endfunction

  // A beat completes a sector when it holds the plan's first completing
  // byte, or the one 448 bytes after it, within the block's length, or when
  // it is the last beat of a block that closes on slot 3. For the beat step
  // places after the port's beat, the distances are kept in flops beside the
  // port index, so no adder lies on the path.
  function automatic logic completes_ahead(input plan_t plan, input logic signed [7:0] distance, input logic signed [14:0] headroom, input logic signed [7:0] to_last, input int step);
    logic on_boundary;
    on_boundary = 1'b0;
    for (int sector = 0; sector < 10; sector++) begin
      if (distance == 8'(14 * sector - step)) begin
        on_boundary = 1'b1;
      end
    end
    completes_ahead = ~plan.error & ((on_boundary & (headroom > 15'(32 * step))) | (plan.slot_close & (to_last == 8'(step))));
  endfunction

  // The same for the first four beats of a block, where at most the first
  // completion can fall, so no distance or remainder is needed.
  function automatic logic completes_early(input plan_t plan, input logic [1:0] index);
    logic reached;
    reached = (plan.length > 13'd127) | ({index, plan.complete_byte} < 7'(plan.length));
    completes_early = ~plan.error & (((plan.first_complete == 4'(index)) & reached) | (plan.slot_close & (plan.last == 7'(index))));
  endfunction

  function automatic logic [7:0] store_address(input logic [5:0] stream, input logic [3:0] row);
    store_address = 8'(stream) * 8'(cbp_pkg::rows_per_bank(BANKS)) + 8'(row / 4'(BANKS));
  endfunction

  // STREAM STATE
  logic [NUM_STREAMS-1:0] stream_enabled;
  logic [NUM_STREAMS-1:0] stream_flush;
  logic [NUM_STREAMS-1:0] stream_parity;
  logic [8:0]             stream_fill [NUM_STREAMS];
  logic [1:0]             stream_slots [NUM_STREAMS];

  // The stream flops are selected by one-hot stream numbers from the
  // ingress port, with an AND-OR over the streams.
  logic [12:0] stream_word [NUM_STREAMS];    // {enabled, parity, slots, fill}

  function automatic logic [12:0] pick_stream(input logic [NUM_STREAMS-1:0] hot);
    logic [12:0] word;
    word = '0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      word = word | ({13{hot[stream]}} & stream_word[stream]);
    end
    pick_stream = word;
  endfunction

  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      stream_word[stream] = {stream_enabled[stream], stream_parity[stream], stream_slots[stream], stream_fill[stream]};
    end
  end

  logic [5:0] selected;

  logic       selected_ok;

  assign selected_ok = 32'(stream_sel) < NUM_STREAMS;
  assign selected = selected_ok ? stream_sel : 6'd0;
  assign stream_state = selected_ok ? {stream_slots[selected], 3'b000, stream_fill[selected], 2'b00, stream_flush[selected], stream_enabled[selected]} : '0;

  // ISSUE STATE
  logic [2:0]  state;
  logic [5:0]  block_stream;
  logic [7:0]  block_base;
  logic [12:0] block_length;
  logic [31:0] block_tag;
  logic [63:0] block_tuple;
  logic [4:0]  block_rotation;
  logic [6:0]  block_index;
  logic [3:0]  block_row;          // row of the beat to issue
  logic [3:0]  left_row;
  logic        block_parity;
  logic [1:0]  block_slot;
  logic [12:0] block_piece_start;
  logic [1:0]  block_first_base;

  logic        left_valid;
  logic        left_continues;     // the leftover row is where its stream's open sector goes on
  logic [8:0]  block_new_fill;
  logic        block_new_parity;
  logic        left_dirty;
  logic        left_urgent;
  logic [4:0]  left_rotation;

  logic signed [6:0] owed;         // -14 to 26

  // PORT CLASSIFICATION
  logic [1:0]  port_mode;
  logic [6:0]  port_index;
  logic signed [7:0]  port_distance;   // port_index less the plan's first completing beat
  logic signed [14:0] port_headroom;   // block bytes beyond the port beat's completing byte
  logic signed [7:0]  port_to_last;    // beats from the port beat to the block's last beat
  logic signed [14:0] descriptor_headroom;
  logic signed [14:0] port_first_headroom;
  plan_t       port_plan;
  logic        port_first_known;
  logic [1:0]  mode_now;
  logic [6:0]  index_now;
  plan_t       plan_now;
  logic        first_known_now;
  plan_t       descriptor_plan;
  logic        stream_flops_current;
  logic [5:0]  descriptor_stream;

  assign descriptor_stream = descriptor[114:109];

  always_comb begin
    logic [12:0] word;
    word = pick_stream(descriptor_stream_hot);
    descriptor_plan = classify(descriptor, word[8:0], word[10:9], word[12]);
  end

  // Classifying from the descriptor register needs every earlier block on
  // the same stream to have updated the stream flops, and nothing else may
  // change them in this cycle. A block start is excluded because the block
  // is still counted as waiting. Commands are excluded in every cycle that
  // could run one, to keep their decode off the ready path.
  logic       command_possible;
  logic       start_block;
  logic       head_started;
  logic [1:0] unstarted_first;
  logic       flush_any;           // a flush was pending in the cycle before

  assign command_possible = (state == STATE_IDLE) & ~head_valid & ~left_urgent & (flush_any | (cmd_valid & ~cmd_taken & (cmd_op != 2'd2)));

  assign unstarted_first = queue_first_count - {1'b0, head_started & head_first};

  // A block waiting unstarted in the queue will change only its own
  // stream's flops, so a descriptor on another stream may be classified.
  logic [2:0] same_stream_waiting;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      same_stream_waiting[entry] = queued_first[entry] & (queued_stream[6*entry +: 6] == descriptor_stream)
                                 & ~((entry == 0) & head_started)
                                 & ~(pushed & (queue_recent == 2'(entry)));
    end
  end

  // The port mode describes the beat offered now. A beat taken last cycle
  // moves it on, and the taken beat's own tlast marks the block boundary, so
  // short and long blocks and dropped blocks never lose it.
  logic classified;

  always_comb begin
    mode_now = port_mode;
    index_now = port_index;
    plan_now = port_plan;
    first_known_now = 1'b0;
    stream_flops_current = 1'b0;
    classified = 1'b0;
    if (port_mode == MODE_FIRST) begin
      stream_flops_current = ~(|same_stream_waiting) & ~command_possible;
      classified = pushed & ~port_first_known & stream_flops_current & descriptor_valid;
      first_known_now = ~pushed & stream_flops_current & descriptor_valid;
      if (classified | first_known_now) begin
        plan_now = descriptor_plan;
      end
    end
    if (pushed) begin
      index_now = port_index + 7'd1;
      if (pushed_last) begin
        mode_now = MODE_FIRST;
      end else begin
        case (port_mode)
          MODE_FIRST: begin
            if (port_first_known | classified) begin
              mode_now = (plan_now.error | (plan_now.last == 7'd0)) ? MODE_EXCESS : MODE_BODY;
            end else begin
              mode_now = MODE_LOST;
            end
          end
          MODE_BODY: begin
            if (port_index == port_plan.last) begin
              mode_now = MODE_EXCESS;
            end
          end
          default: begin
          end
        endcase
      end
    end
    if (mode_now == MODE_FIRST) begin
      index_now = '0;
    end
  end

  // A first beat taken unseen is counted as completing until it is
  // classified in the next cycle.
  logic clear_maybe;

  logic close_risk;

  // The distances for the next cycle are chosen among values made from
  // flops, because the choice itself comes late.
  assign descriptor_headroom = 15'(descriptor_plan.length) - 15'(descriptor_plan.complete_byte);
  assign port_first_headroom = 15'(port_plan.length) - 15'(port_plan.complete_byte);

  // The beats of a newly classified descriptor and of the port plan are
  // judged side by side, and the classification picks one at the end. The
  // port plan's beats are judged a cycle ahead, when the plan is stored.
  logic [2:0] descriptor_completes;   // beats 0 to 2 of the descriptor's block
  logic [2:0] port_steps;              // beats 0 to 2 from port_index complete a sector
  logic [3:0] port_ahead;              // the same for beats 0 to 3, made from the plan in flops
  logic       port_completes_now;
  logic       port_completes_next;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      descriptor_completes[index] = completes_early(descriptor_plan, 2'(index));
    end
    for (int step = 0; step < 4; step++) begin
      port_ahead[step] = completes_ahead(port_plan, port_distance, port_headroom, port_to_last, step);
    end
    port_completes_now = pushed ? port_steps[1] : port_steps[0];
    port_completes_next = (index_now != port_plan.last) & (pushed ? port_steps[2] : port_steps[1]);
  end

  assign fix_first = classified;
  assign fix_maybe = descriptor_completes[0];
  assign clear_maybe = fix_first & ~fix_maybe;

  // Kind of the beat offered now, and of the beat after it when the one
  // offered now is taken without tlast. A tlast before the planned last beat
  // starts a zero fill, which must come before any later block's sector.
  logic maybe_next;
  logic short_end;                  // a tlast now would end a short block

  always_comb begin
    descriptor_enable = 1'b0;
    port_first = 1'b0;
    port_maybe = 1'b1;
    maybe_next = 1'b1;
    short_end = 1'b1;
    case (mode_now)
      MODE_FIRST: begin
        descriptor_enable = 1'b1;
        port_first = 1'b1;
        if (first_known_now) begin
          port_maybe = descriptor_completes[0];
          maybe_next = ~descriptor_plan.error & (descriptor_plan.last != 7'd0) & descriptor_completes[1];
          short_end = ~descriptor_plan.error & (descriptor_plan.last != 7'd0);
        end else begin
          port_maybe = close_risk;
        end
      end
      MODE_BODY: begin
        if (classified) begin
          port_maybe = descriptor_completes[1];
          maybe_next = (descriptor_plan.last != 7'd1) & descriptor_completes[2];
          short_end = descriptor_plan.last != 7'd1;
        end else begin
          port_maybe = port_completes_now;
          maybe_next = port_completes_next;
          short_end = index_now != port_plan.last;
        end
      end
      MODE_EXCESS: begin
        port_maybe = 1'b0;
        maybe_next = 1'b0;
        short_end = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // OWED BEATS AND PACING
  // The beat offered in the next cycle is the one after the current beat if
  // the current one is taken now, and the current one otherwise. Both cases
  // must keep the owed count within the pacing rule. The offered tlast picks
  // between the two kinds of following beat at the end of the path.
  // A beat that may complete a sector is counted as 16 owed beats from its
  // acceptance, so the bound of 10 can hold only while nothing else that may
  // complete is queued or counted in this cycle. The bound then reduces to
  // flags and one signed compare of the owed count. The count goes below zero
  // when the readout lane sends rows of a sector whose closing beat has not
  // arrived yet, by up to 14 rows.
  logic       count_sector;
  logic signed [6:0] owed_next;
  logic       owed_low;
  logic       pop_maybe;
  logic       none_kept;
  logic       owed_held_ok;
  logic       owed_taken_ok;
  logic       internal_ready;
  logic       internal_wait;
  logic       first_gate;
  logic       taken_body_ok;
  logic       taken_last_ok;
  logic       held_ok;

  assign owed_next = owed - 7'(beat_sent) + (count_sector ? 7'sd16 : 7'sd0);
  assign owed_low = (owed <= 7'sd10) | ((owed == 7'sd11) & beat_sent);
  assign pop_maybe = pop & head_maybe;

  always_comb begin
    case (queue_maybe_count)
      2'd0: none_kept = 1'b1;
      2'd1: none_kept = pop_maybe ^ clear_maybe;
      2'd2: none_kept = pop_maybe & clear_maybe;
      default: none_kept = 1'b0;
    endcase
  end

  assign owed_held_ok = owed_low & none_kept & ~count_sector & ~internal_wait;
  assign owed_taken_ok = owed_held_ok & ~port_maybe;

  // A sector closed from inside (zero fill or flush) is counted only in a
  // cycle without tready, so no accepted beat can be counted with it. The
  // beats waiting in the queue come after it, so they are not counted here.
  assign internal_ready = (owed <= 7'sd10) & ~tready;

  // After a tlast that may end a short block, no first beat is taken until
  // the scheduler has caught up, so the zero fill is counted ahead of it.
  logic fill_coming;

  assign first_gate = ~cmd_valid & ~flush_any & ~internal_wait & ~fill_coming;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_coming <= 1'b0;
    end else if (tready & offer_valid & offer_last & short_end) begin
      fill_coming <= 1'b1;
    end else if ((state == STATE_IDLE) & ~head_valid & ~pushed) begin
      fill_coming <= 1'b0;
    end else if (classified & pushed_last & (descriptor_plan.error | (descriptor_plan.last == 7'd0))) begin
      fill_coming <= 1'b0;
    end
  end

  // A beat that may complete a sector also waits until no other block's
  // first beat is queued, so that its sector starts within the latency
  // budget. The port's own first beat is not counted for its body beats.
  logic       own_first_queued;
  logic [1:0] other_firsts;
  logic [1:0] other_firsts_body;

  assign other_firsts = (mode_now == MODE_FIRST) ? queue_first_count : (queue_first_count - {1'b0, own_first_queued});
  assign other_firsts_body = port_first ? queue_first_count : other_firsts;

  assign held_ok = (~port_maybe | (owed_held_ok & (other_firsts == 2'd0))) & (~port_first | first_gate);
  assign taken_body_ok = ~maybe_next | (owed_taken_ok & (other_firsts_body == 2'd0));
  assign taken_last_ok = owed_taken_ok & (queue_first_count == 2'd0) & ~port_first & first_gate & ~short_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_first_queued <= 1'b0;
    end else if (pushed & (port_mode == MODE_FIRST)) begin
      own_first_queued <= 1'b1;
    end else if (pop & head_first & (queue_first_count == 2'd1)) begin
      own_first_queued <= 1'b0;
    end
  end

  assign pace_ok = held_ok & (~(tready & offer_valid) | (offer_last ? taken_last_ok : taken_body_ok));

  // Only a beat that cannot complete a sector may wait behind two others,
  // so a completing beat is still decoded within the latency budget.
  assign pace_roomy = (tready & offer_valid) ? ~(offer_last ? close_risk : maybe_next) : ~port_maybe;

  // Both sides of the late classification are made from flops, so the
  // classification selects only once.
  logic               descriptor_body;
  logic signed [7:0]  descriptor_distance;
  logic signed [14:0] descriptor_headroom_next;
  logic signed [7:0]  descriptor_to_last;
  logic signed [7:0]  kept_distance;
  logic signed [14:0] kept_headroom;
  logic signed [7:0]  kept_to_last;

  always_comb begin
    descriptor_body = pushed & ~pushed_last;
    descriptor_distance = descriptor_body ? 8'd1 - 8'(descriptor_plan.first_complete) : -8'(descriptor_plan.first_complete);
    descriptor_headroom_next = descriptor_body ? descriptor_headroom - 15'sd32 : descriptor_headroom;
    descriptor_to_last = descriptor_body ? 8'(descriptor_plan.last) - 8'd1 : 8'(descriptor_plan.last);
    kept_distance = port_distance;
    kept_headroom = port_headroom;
    kept_to_last = port_to_last;
    if (pushed ? pushed_last : (port_mode == MODE_FIRST)) begin
      kept_distance = -8'(port_plan.first_complete);
      kept_headroom = port_first_headroom;
      kept_to_last = 8'(port_plan.last);
    end else if (pushed) begin
      kept_distance = port_distance + 8'sd1;
      kept_headroom = port_headroom - 15'sd32;
      kept_to_last = port_to_last - 8'sd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_mode <= MODE_FIRST;
      port_index <= '0;
      port_distance <= '0;
      port_headroom <= '0;
      port_to_last <= '0;
      port_first_known <= 1'b0;
      port_plan <= '0;
      port_steps <= '0;
    end else begin
      port_mode <= mode_now;
      port_index <= index_now;
      if (classified | first_known_now) begin
        port_distance <= descriptor_distance;
        port_headroom <= descriptor_headroom_next;
        port_to_last <= descriptor_to_last;
      end else begin
        port_distance <= kept_distance;
        port_headroom <= kept_headroom;
        port_to_last <= kept_to_last;
      end
      port_plan <= plan_now;
      port_first_known <= first_known_now;
      for (int step = 0; step < 3; step++) begin
        if (classified | first_known_now) begin
          port_steps[step] <= completes_early(descriptor_plan, 2'(index_now) + 2'(step));
        end else begin
          port_steps[step] <= port_ahead[step + 32'(pushed)];
        end
      end
    end
  end

  // BLOCK DECODE
  logic [5:0]  decode_stream;
  logic [12:0] decode_word;
  logic [12:0] decode_length;
  logic        decode_error;
  logic [8:0]  decode_fill;
  logic [1:0]  decode_slots;
  logic        decode_parity;
  logic        decode_continue;
  logic        decode_read;
  logic        decode_flush;
  logic [4:0]  length_sectors;       // L div 448
  logic [2:0]  length_rows;          // (L mod 448) div 64
  logic [6:0]  decode_low;
  logic [3:0]  decode_high;
  logic        decode_wrap;
  logic        decode_none;          // the block completes no sector by its length
  logic        decode_odd;           // it completes an odd number of sectors
  logic [8:0]  decode_rest;
  logic        decode_slot_close;
  logic [8:0]  decode_new_fill;
  logic [1:0]  decode_new_slots;
  logic        decode_new_parity;
  logic [9:0]  decode_first_reach;
  logic        decode_first_full;
  logic        decode_first_close;

  always_comb begin
    decode_stream = head_user[114:109];
    decode_length = head_user[108:96];
    decode_word = pick_stream(head_stream_hot);
    decode_fill = decode_word[8:0];
    decode_slots = decode_word[10:9];
    decode_parity = decode_word[11];
    decode_error = (decode_length == 13'd0) | (decode_length > 13'd4096) | (|head_user[127:115]) | ~decode_word[12];
    // The leftover's stream keeps its flops from the leftover's last beat to
    // the next block start on that stream (a flush or command in between
    // drops the leftover), so the row and parity match is made at the beat.
    decode_continue = left_valid & left_continues & (left_stream == decode_stream);
    decode_read = (decode_fill[4:0] != 5'd0) & ~decode_continue;
    decode_flush = left_dirty & ~decode_continue;
    // Sector count and rest of f + L, in units of 64 bytes (448 = 7 x 64).
    // The division of L by 448 depends on the descriptor alone, so it runs
    // beside the stream selection.
    length_sectors = 5'(decode_length[12:6] / 7'd7);
    length_rows = 3'(decode_length[12:6] % 7'd7);
    decode_low = 7'(decode_fill[5:0]) + 7'(decode_length[5:0]);
    decode_high = 4'(decode_fill[8:6]) + 4'(length_rows) + 4'(decode_low[6]);
    decode_wrap = decode_high >= 4'd7;
    decode_rest = {3'(decode_wrap ? decode_high - 4'd7 : decode_high), decode_low[5:0]};
    decode_none = (length_sectors == 5'd0) & ~decode_wrap;
    decode_odd = length_sectors[0] ^ decode_wrap;
    decode_slot_close = decode_none & (decode_slots == 2'd3);
    decode_new_fill = decode_slot_close ? 9'd0 : decode_rest;
    if (decode_slot_close) begin
      decode_new_slots = 2'd0;
    end else if (decode_none) begin
      decode_new_slots = decode_slots + 2'd1;
    end else begin
      decode_new_slots = (decode_rest != 9'd0) ? 2'd1 : 2'd0;
    end
    decode_new_parity = decode_parity ^ decode_odd ^ decode_slot_close;
    decode_first_reach = 10'(decode_fill) + ((decode_length > 13'd64) ? 10'd64 : 10'(decode_length));
    decode_first_full = decode_first_reach >= 10'd448;
    decode_first_close = decode_first_full | (decode_slot_close & (decode_length <= 13'd64));
  end

  // BEAT OF THE BLOCK
  logic [5:0]   beat_bytes;
  logic [5:0]   keep_bytes;
  logic         beat_is_last;
  logic [255:0] beat_data;
  logic         beat_complete;
  logic [5:0]   beat_remain;
  logic [3:0]   beat_row;
  logic         beat_spill;
  logic [9:0]   beat_fill_end;
  logic         beat_slot_close;

  // The sums of the beat to issue are made when the block starts or the
  // beat before it is issued, and kept in a register.
  typedef struct packed {
    logic        is_last;
    logic [5:0]  bytes;
    logic        complete;
    logic        spill;
    logic        slot_close;
    logic [5:0]  remain;
    logic [9:0]  reach;
    logic [12:0] piece_end;
    logic [12:0] remaining;
    logic [8:0]  next_position;
  } beat_t;

  // The block bytes left from this beat on are carried in the plan, so the
  // last-beat test of the next plan is a compare of a flop with a constant.
  function automatic beat_t plan_beat(input logic [6:0] index, input logic [8:0] position, input logic [12:0] remaining, input logic is_last, input logic [5:0] last_bytes, input logic [4:0] rotation, input logic [1:0] slot);
    beat_t beat;
    beat.remaining = remaining;
    beat.is_last = is_last;
    beat.bytes = is_last ? last_bytes : 6'd32;
    beat.reach = 10'(position) + 10'(beat.bytes);
    beat.complete = beat.reach >= 10'd448;
    beat.remain = 6'(10'd448 - 10'(position));
    beat.piece_end = 13'({index, 5'd0}) + 13'(beat.remain);
    beat.next_position = (position >= 9'd416) ? (position - 9'd416) : (position + 9'd32);
    beat.spill = (6'(rotation) + beat.bytes) > 6'd32;
    beat.slot_close = beat.is_last & ~beat.complete & (slot == 2'd3);
    plan_beat = beat;
  endfunction

  beat_t beat;

  always_comb begin
    beat_is_last = beat.is_last;
    beat_bytes = beat.bytes;
    keep_bytes = '0;
    for (int lane = 0; lane < 32; lane++) begin
      keep_bytes = keep_bytes + 6'(head_keep[lane]);
    end
    for (int lane = 0; lane < 32; lane++) begin
      logic byte_on;
      byte_on = (6'(lane) < beat_bytes) & ((state == STATE_BLOCK) & (~head_last | (6'(lane) < keep_bytes)));
      beat_data[8*lane +: 8] = byte_on ? head_data[8*lane +: 8] : 8'h00;
    end
    beat_complete = beat.complete;
    beat_remain = beat.remain;
    beat_row = block_row;
    beat_spill = beat.spill;
    beat_fill_end = beat.reach;
    beat_slot_close = beat.slot_close;
  end

  // LANE HAZARD
  // A row of a stream's next sector may be written only after the readout
  // lane has read the same row of the sector before it, or while that row is
  // among the next four the lane reads and has a buffer slot. The write lands
  // two cycles later, and the lane then takes the old word that the write
  // returns. The lane's read window only moves on, so the row stays in it.
  function automatic logic row_blocked(input logic [5:0] stream, input logic parity, input logic [3:0] row, input logic [1:0] busy, input logic [11:0] busy_stream, input logic [1:0] busy_parity, input logic [7:0] busy_rows, input logic [7:0] done_rows);
    logic       blocked;
    logic [3:0] offset;
    blocked = 1'b0;
    offset = row - lane_window_row;
    for (int entry = 0; entry < 2; entry++) begin
      if (busy[entry] & (busy_stream[6*entry +: 6] == stream) & (busy_parity[entry] != parity) & (row < busy_rows[4*entry +: 4]) & (row >= done_rows[4*entry +: 4])
          & ~(lane_window_valid & (lane_window_entry == 1'(entry)) & (offset < 4'd4) & lane_window_space[2'(offset)])) begin
        blocked = 1'b1;
      end
    end
    row_blocked = blocked;
  endfunction

  // The check for the leftover row is made a cycle ahead, for the leftover
  // that the next cycle holds. The lane only moves on, so a row found free
  // stays free, except against a sector that the lane takes in this cycle,
  // which counts as blocking.
  logic left_blocked;
  logic left_blocked_now;
  logic left_blocked_new;
  logic [3:0] new_left_row;
  logic new_left_parity;
  logic push_meets_left;

  assign new_left_row = (beat_row == 4'd13) ? 4'd0 : beat_row + 4'd1;
  assign new_left_parity = (beat_row == 4'd13) ? ~block_parity : block_parity;
  assign left_move = advance;
  assign left_new_stream = block_stream;
  assign left_new_parity = new_left_parity;
  assign left_blocked_now = row_blocked(left_stream, left_parity, left_row, lane_busy, lane_busy_stream, lane_busy_parity, lane_busy_rows, lane_done_rows);
  assign left_blocked_new = row_blocked(block_stream, new_left_parity, new_left_row, lane_busy, lane_busy_stream, lane_busy_parity, lane_busy_rows, lane_done_rows);
  assign push_meets_left = lane_push & (advance ? ((lane_stream == block_stream) & (lane_parity != new_left_parity))
                                                : ((lane_stream == left_stream) & (lane_parity != left_parity)));

  always_ff @(posedge clk) begin
    if (rst) begin
      left_blocked <= 1'b0;
    end else begin
      left_blocked <= (advance ? left_blocked_new : left_blocked_now) | push_meets_left;
    end
  end

  // The row of the next beat to issue is checked in the same way, for the
  // three ways the block state can move in this cycle.
  logic       beat_blocked;
  logic       beat_blocked_start;
  logic       beat_blocked_advance;
  logic       beat_blocked_stay;
  logic       advance_parity;
  logic [5:0] next_beat_stream;
  logic       next_beat_parity;
  logic       push_meets_beat;

  assign advance_parity = beat_complete ? ~block_parity : block_parity;
  assign beat_blocked_start = row_blocked(decode_stream, decode_parity, decode_fill[8:5], lane_busy, lane_busy_stream, lane_busy_parity, lane_busy_rows, lane_done_rows);
  assign beat_blocked_advance = row_blocked(block_stream, advance_parity, beat.next_position[8:5], lane_busy, lane_busy_stream, lane_busy_parity, lane_busy_rows, lane_done_rows);
  assign beat_blocked_stay = row_blocked(block_stream, block_parity, block_row, lane_busy, lane_busy_stream, lane_busy_parity, lane_busy_rows, lane_done_rows);
  assign next_beat_stream = start_block ? decode_stream : block_stream;
  assign next_beat_parity = start_block ? decode_parity : (advance ? advance_parity : block_parity);
  assign push_meets_beat = lane_push & (lane_stream == next_beat_stream) & (lane_parity != next_beat_parity);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_blocked <= 1'b0;
    end else if (start_block) begin
      beat_blocked <= beat_blocked_start | push_meets_beat;
    end else if (advance) begin
      beat_blocked <= beat_blocked_advance | push_meets_beat;
    end else begin
      beat_blocked <= beat_blocked_stay | push_meets_beat;
    end
  end

  // FLUSH SERVICE
  // The lowest pending stream is picked into a register. A cycle in which
  // the flush bits have just changed is left out, so the pick served is
  // always current, and its flush bit is still set whenever any was.
  logic [5:0] flush_lowest;
  logic [5:0] flush_stream;
  logic       flush_stale;
  logic       flush_ready;

  logic       flush_stale_more;

  assign flush_ready = ~flush_stale & ~flush_stale_more & flush_any;

  logic [NUM_STREAMS-1:0] flush_below;
  logic [NUM_STREAMS-1:0] flush_hot;
  logic [NUM_STREAMS-1:0] flush_pick;    // flush_hot of the cycle before

  always_comb begin
    flush_below = stream_flush << 1;
    for (int span = 1; span < NUM_STREAMS; span = span * 2) begin
      flush_below = flush_below | (flush_below << span);
    end
    flush_hot = stream_flush & ~flush_below;
    flush_lowest = '0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      flush_lowest = flush_lowest | ({6{flush_pick[stream]}} & 6'(stream));
    end
  end

  always_ff @(posedge clk) begin
    flush_pick <= flush_hot;
  end

  // The picked stream's state is registered with it. A block start also
  // counts as a change, so the copy is never older than the flops. The pick
  // takes two cycles, so two cycles after a change are left out.
  logic [8:0]  flush_fill;
  logic [1:0]  flush_slots;
  logic        flush_parity;
  logic [7:0]  flush_base;
  logic [12:0] flush_word;

  assign flush_word = pick_stream(flush_pick);

  always_ff @(posedge clk) begin
    flush_stream <= flush_lowest;
    flush_fill <= flush_word[8:0];
    flush_slots <= flush_word[10:9];
    flush_parity <= flush_word[11];
    flush_base <= store_address(flush_lowest, 4'd0);
  end

  // ISSUE
  typedef struct packed {
    logic         valid;
    logic         read;
    logic [5:0]   stream;
    logic         parity;
    logic [3:0]   row;
    logic [4:0]   rotation;
    logic [1:0]   base;
    logic         keep_left;
    logic         check;
    logic         block_first;
    logic         block_last;
  } token_t;

  token_t       issue;
  logic [255:0] issue_data;
  logic [2:0]   state_next;
  logic         advance;
  logic         flush_left;
  logic         close_flush;
  logic         clear_flush;
  logic         run_command;
  logic         desc_error_pulse;
  logic         length_error_pulse;
  logic         drain_extra;       // bytes beyond L were delivered
  logic         beat_hold;
  logic         lane_early;
  logic         early_push;        // the lane push of a block closing early, a cycle after its decode
  logic [3:0]   early_rows;
  logic [4:0]   early_tail;
  logic         block_lane_early;

  always_comb begin
    issue = '0;
    issue_data = '0;
    state_next = state;
    pop = 1'b0;
    start_block = 1'b0;
    advance = 1'b0;
    flush_left = 1'b0;
    close_flush = 1'b0;
    clear_flush = 1'b0;
    run_command = 1'b0;
    count_sector = 1'b0;
    desc_error_pulse = 1'b0;
    length_error_pulse = 1'b0;
    lane_push = 1'b0;
    lane_hold = 1'b0;
    lane_hold_row = decode_fill[8:5];
    lane_release = 1'b0;
    lane_early = 1'b0;
    lane_stream = block_stream;
    lane_base = block_base;
    lane_parity = block_parity;
    lane_rows = 4'd14;
    lane_tail = 5'd0;
    event_valid = 1'b0;
    event_kind = EVENT_SLOT;
    event_stream = block_stream;
    event_tag = block_tag;
    event_tuple = block_tuple;
    event_slots = 3'(block_slot) + 3'd1;
    event_close_piece = 1'b0;
    event_close_offset = 16'(block_piece_start);
    event_close_length = '0;
    event_write = 1'b0;
    event_write_slot = block_slot;
    event_write_offset = 16'(block_piece_start);
    event_write_length = '0;
    internal_wait = 1'b0;
    beat_hold = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (head_valid) begin
          // Block start: decode, then read the partial row or flush the
          // leftover of the previous block before the first beat.
          if (decode_error) begin
            pop = 1'b1;
            if (head_last) begin
              desc_error_pulse = 1'b1;
            end else begin
              state_next = STATE_DROP;
            end
          end else if (decode_read) begin
            // The partial-row read takes the store in the token's own stage,
            // beside the write of the token before it, so the two must use
            // different banks.
            if (!(token_valid & ~token_read & (token_bank == 2'(decode_fill[8:5] % 4'(BANKS))))) begin
              start_block = 1'b1;
              issue.valid = 1'b1;
              issue.read = 1'b1;
              issue.stream = decode_stream;
              issue.parity = decode_parity;
              issue.row = decode_fill[8:5];
              state_next = decode_flush ? STATE_GAP : STATE_BLOCK;
            end
          end else if (!(decode_flush & left_blocked)) begin
            start_block = 1'b1;
            flush_left = decode_flush;
            state_next = STATE_BLOCK;
          end
        end else if (left_urgent) begin
          if (!left_blocked) begin
            flush_left = 1'b1;
          end
        end else if (flush_any) begin
          if (flush_ready) begin
            if (flush_slots == 2'd0) begin
              clear_flush = 1'b1;
            end else if (left_dirty & (left_stream == flush_stream)) begin
              if (!left_blocked) begin
                flush_left = 1'b1;
              end
            end else begin
              internal_wait = 1'b1;
              if (internal_ready & lane_space & event_space) begin
                close_flush = 1'b1;
                count_sector = 1'b1;
                lane_push = 1'b1;
                lane_stream = flush_stream;
                lane_base = flush_base;
                lane_parity = flush_parity;
                lane_rows = 4'((flush_fill + 9'd31) >> 5);
                lane_tail = flush_fill[4:0];
                event_valid = 1'b1;
                event_kind = EVENT_CLOSE;
                event_stream = flush_stream;
                event_slots = 3'(flush_slots);
              end
            end
          end
        end else if (cmd_valid & ~cmd_taken & (cmd_op != 2'd2)) begin
          if ((cmd_op != 2'd0) | event_space) begin
            run_command = 1'b1;
            if ((cmd_op == 2'd0) & (32'(cmd_stream) < NUM_STREAMS)) begin
              event_valid = 1'b1;
              event_kind = EVENT_SETUP;
              event_stream = cmd_stream;
              event_tag = cmd_lba;
              event_tuple = {48'd0, cmd_apptag};
            end
          end
        end
      end

      STATE_GAP: begin
        // The leftover of the previous block is written between the partial
        // row read and the first beat, while the aligner still holds it.
        if (!left_blocked) begin
          flush_left = 1'b1;
          state_next = STATE_BLOCK;
        end
      end

      STATE_BLOCK, STATE_FILL: begin
        beat_hold = beat_blocked;
        if ((beat_complete | beat_slot_close) & ~lane_space & ~(block_lane_early & (block_index <= 7'd1))) begin
          beat_hold = 1'b1;
        end
        if ((beat_complete | beat_is_last) & ~event_space) begin
          beat_hold = 1'b1;
        end
        if (state == STATE_FILL & (beat_complete | beat_slot_close)) begin
          internal_wait = 1'b1;
          if (!internal_ready) begin
            beat_hold = 1'b1;
          end
        end
        if (state == STATE_BLOCK & ~head_valid) begin
          beat_hold = 1'b1;
        end
        if (!beat_hold) begin
          advance = 1'b1;
          pop = state == STATE_BLOCK;
          issue.valid = 1'b1;
          issue.stream = block_stream;
          issue.parity = block_parity;
          issue.row = beat_row;
          issue.rotation = block_rotation;
          issue.base = (block_index == 7'd0) ? block_first_base : BASE_LEFT;
          issue.keep_left = 1'b1;
          issue.check = 1'b1;
          issue.block_first = block_index == 7'd0;
          issue.block_last = beat_is_last;
          issue_data = beat_data;
          count_sector = beat_complete | beat_slot_close;

          // Trailer slot and close of this beat's pieces.
          if (beat_complete) begin
            event_valid = 1'b1;
            event_kind = EVENT_CLOSE;
            event_close_piece = 1'b1;
            event_close_length = 16'(beat.piece_end - block_piece_start);
            lane_push = 1'b1;
            if (block_lane_early & (block_index <= 7'd1)) begin
              lane_push = 1'b0;
              lane_release = 1'b1;
            end
            if (beat_is_last & (beat_bytes > beat_remain)) begin
              event_write = 1'b1;
              event_write_slot = 2'd0;
              event_write_offset = 16'(beat.piece_end);
              event_write_length = 16'(6'(beat_bytes - beat_remain));
            end
          end else if (beat_is_last) begin
            event_valid = 1'b1;
            if (block_slot == 2'd3) begin
              event_kind = EVENT_CLOSE;
              event_slots = 3'd4;
              event_close_piece = 1'b1;
              event_close_length = 16'(block_length - block_piece_start);
              lane_push = 1'b1;
              lane_rows = 4'((beat_fill_end + 10'd31) >> 5);
              lane_tail = beat_fill_end[4:0];
              if (block_lane_early & (block_index <= 7'd1)) begin
                lane_push = 1'b0;
                lane_release = 1'b1;
              end
            end else begin
              event_write = 1'b1;
              event_close_length = '0;
              event_write_length = 16'(block_length - block_piece_start);
            end
          end

          if (state == STATE_BLOCK) begin
            if (beat_is_last) begin
              if (!head_last) begin
                state_next = STATE_DRAIN;
              end else begin
                state_next = STATE_IDLE;
                length_error_pulse = keep_bytes != beat_bytes;
              end
            end else if (head_last) begin
              state_next = STATE_FILL;
            end
          end else if (beat_is_last) begin
            state_next = STATE_IDLE;
            length_error_pulse = 1'b1;
          end
        end
      end

      STATE_DROP, STATE_DRAIN: begin
        // Dropped beats never use the store, so the last row of a sector that
        // has just closed is written now rather than after the drop, which
        // the readout lane would wait for.
        if (left_urgent & ~left_blocked) begin
          flush_left = 1'b1;
        end
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            state_next = STATE_IDLE;
            desc_error_pulse = state == STATE_DROP;
            length_error_pulse = (state == STATE_DRAIN) & (drain_extra | (keep_bytes != 6'd0));
          end
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    // A block that closes a sector with its first or second beat starts the
    // readout lane in the cycle after its decode, from the block registers,
    // to keep the decode off the lane's inputs. The lane holds back the rows
    // from the block's first row on until the closing beat is issued, which
    // can be in that same cycle.
    lane_early = start_block & decode_first_close & lane_space;
    if (early_push) begin
      lane_push = 1'b1;
      lane_hold = ~lane_release;
      lane_hold_row = block_row;
      lane_stream = block_stream;
      lane_base = block_base;
      lane_parity = block_parity;
      lane_rows = early_rows;
      lane_tail = early_tail;
    end

    if (flush_left) begin
      issue.valid = 1'b1;
      issue.stream = left_stream;
      issue.parity = left_parity;
      issue.row = left_row;
      issue.rotation = left_rotation;
      issue.base = BASE_LEFT;
    end
  end

  // CLOSE RISK
  // A first beat can complete a sector only on a stream with 416 bytes or
  // more, or with three slots taken. While no stream is in that state, a
  // first beat is known not to complete before its descriptor is read. The
  // flag is registered, so a cycle after any change of the stream flops, and
  // every cycle with a block that has not started yet, counts as risky.
  logic close_risk_flops;
  logic stream_flops_changed;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_risk_flops <= 1'b0;
      stream_flops_changed <= 1'b0;
    end else begin
      close_risk_flops <= 1'b0;
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        if (stream_enabled[stream] & ((stream_fill[stream] >= 9'd416) | (stream_slots[stream] == 2'd3))) begin
          close_risk_flops <= 1'b1;
        end
      end
      stream_flops_changed <= start_block | close_flush | run_command;
    end
  end

  assign close_risk = close_risk_flops | stream_flops_changed | (unstarted_first != 2'd0);

  // PORT CLASSIFICATION OF A WAITING FIRST BEAT
  // The ingress port takes a first beat that waits with tready low in the
  // next cycle, even while e > 10, when its stream is neither risky nor
  // behind an unstarted block of its own. Commands and flushes, the only
  // other writers of the stream flops, hold first beats anyway and never
  // make a stream risky. The block length is left out to keep the port path
  // to a select, so a first beat on a risky stream waits for the descriptor.
  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      stream_risky[stream] = (stream_fill[stream] >= 9'd416) | (stream_slots[stream] == 2'd3);
    end
    for (int entry = 0; entry < 3; entry++) begin
      queued_unstarted[entry] = queued_first[entry] & ~((entry == 0) & head_started);
    end
  end

  assign port_safe_ok = (pushed ? pushed_last : (port_mode == MODE_FIRST)) & offer_valid & ~tready
                      & ~cmd_valid & ~flush_any & ~fill_coming & (state != STATE_FILL);

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      stream_enabled <= '0;
      stream_flush <= '0;
      left_valid <= 1'b0;
      left_dirty <= 1'b0;
      left_urgent <= 1'b0;
      flush_stale <= 1'b0;
      flush_stale_more <= 1'b0;
      flush_any <= 1'b0;
      owed <= '0;
      cmd_taken <= 1'b0;
      err_desc_inc <= 1'b0;
      err_length_inc <= 1'b0;
      block_index <= '0;
      head_started <= 1'b0;
      drain_extra <= 1'b0;
      early_push <= 1'b0;
    end else begin
      early_push <= lane_early;
      state <= state_next;
      owed <= owed_next;
      err_desc_inc <= desc_error_pulse;
      err_length_inc <= length_error_pulse;
      cmd_taken <= 1'b0;
      flush_stale <= clear_flush | close_flush | run_command | start_block | (cmd_valid & (cmd_op == 2'd2) & ~cmd_taken);
      flush_stale_more <= flush_stale;
      flush_any <= |stream_flush;

      if (start_block) begin
        block_index <= '0;
        head_started <= 1'b1;
      end
      if (pop) begin
        head_started <= 1'b0;
      end
      if (advance) begin
        block_index <= block_index + 7'd1;
      end
      if (advance & beat_is_last) begin
        drain_extra <= beat_bytes != 6'd32;
      end else if ((state == STATE_DRAIN) & pop) begin
        drain_extra <= 1'b1;
      end

      // Leftover tracking
      if (advance) begin
        left_valid <= block_rotation != 5'd0;
        left_stream <= block_stream;
        left_parity <= new_left_parity;
        left_row <= new_left_row;
        left_row_hot <= 14'd1 << new_left_row;
        left_continues <= (new_left_row == block_new_fill[8:5]) & (new_left_parity == block_new_parity) & (block_new_fill[4:0] != 5'd0);
        left_rotation <= block_rotation;
        left_dirty <= beat_spill;
        left_urgent <= beat_spill & beat_slot_close;
      end
      if (flush_left) begin
        left_dirty <= 1'b0;
        left_urgent <= 1'b0;
      end

      // Flush service
      if (clear_flush) begin
        stream_flush[flush_stream] <= 1'b0;
      end
      if (close_flush) begin
        stream_flush[flush_stream] <= 1'b0;
        if (left_stream == flush_stream) begin
          left_valid <= 1'b0;
        end
      end

      // Commands
      if (run_command) begin
        cmd_taken <= 1'b1;
        if ((cmd_op != 2'd3) & (32'(cmd_stream) < NUM_STREAMS)) begin
          stream_enabled[cmd_stream] <= cmd_op == 2'd0;
          stream_flush[cmd_stream] <= 1'b0;
          if (left_stream == cmd_stream) begin
            left_valid <= 1'b0;
            left_dirty <= 1'b0;
            left_urgent <= 1'b0;
          end
        end
      end
      if (cmd_valid & (cmd_op == 2'd2) & ~cmd_taken) begin
        cmd_taken <= 1'b1;
        if (32'(cmd_stream) < NUM_STREAMS) begin
          stream_flush[cmd_stream] <= 1'b1;
        end
      end
    end
  end

  // STREAM FLOPS
  // Fill, slots and parity of each stream sit behind the stream's own clock
  // gate, which opens for a block start, a flush close or a command.
  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_stream
    logic       start_here;
    logic       close_here;
    logic       command_here;
    logic       stream_clk;
    logic [8:0] fill;
    logic [1:0] slots;
    logic       parity;

    assign start_here = start_block & head_stream_hot[stream];
    assign close_here = close_flush & (flush_stream == 6'(stream));
    assign command_here = run_command & (cmd_op != 2'd3) & (cmd_stream == 6'(stream));

    cbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | start_here | close_here | command_here),
      .test_enable (test_enable),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      if (rst) begin
        fill <= '0;
        slots <= '0;
        parity <= 1'b0;
      end else if (start_here) begin
        fill <= decode_new_fill;
        slots <= decode_new_slots;
        parity <= decode_new_parity;
      end else if (close_here) begin
        fill <= '0;
        slots <= '0;
        parity <= ~parity;
      end else begin
        fill <= '0;
        slots <= '0;
      end
    end

    assign stream_fill[stream] = fill;
    assign stream_slots[stream] = slots;
    assign stream_parity[stream] = parity;
  end

  logic block_clk;

  cbp_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (start_block),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_stream <= decode_stream;
    block_base <= store_address(decode_stream, 4'd0);
    block_length <= decode_length;
    block_tag <= head_user[95:64];
    block_tuple <= head_user[63:0];
    block_rotation <= decode_fill[4:0];
    block_first_base <= decode_continue ? BASE_LEFT : (decode_read ? BASE_READ : BASE_NONE);
    token_guard <= head_user[15:0];
    token_pad <= 5'(6'd32 - 6'(decode_length[4:0]));
    block_new_fill <= decode_new_fill;
    early_rows <= decode_first_full ? 4'd14 : 4'((decode_rest + 9'd31) >> 5);
    early_tail <= decode_first_full ? 5'd0 : decode_rest[4:0];
    block_new_parity <= decode_new_parity;
  end

  logic beat_clk;

  cbp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (start_block | advance),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (start_block) begin
      beat <= plan_beat(7'd0, decode_fill, decode_length, decode_length <= 13'd32, 6'(decode_length), decode_fill[4:0], decode_slots);
    end else begin
      beat <= plan_beat(block_index + 7'd1, beat.next_position, beat.remaining - 13'd32, beat.remaining <= 13'd64, 6'(beat.remaining[6:0] - 7'd32), block_rotation, beat.complete ? 2'd0 : block_slot);
    end
  end

  always_ff @(posedge beat_clk) begin
    if (start_block) begin
      block_lane_early <= lane_early;
      block_row <= decode_fill[8:5];
      block_parity <= decode_parity;
      block_slot <= decode_slots;
      block_piece_start <= '0;
    end
    if (advance) begin
      block_row <= beat.next_position[8:5];
      if (beat_complete) begin
        block_parity <= ~block_parity;
        block_slot <= 2'd0;
        block_piece_start <= beat.piece_end;
      end
    end
  end

  // TOKEN REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
      token_read_banks <= '0;
      lane_read_banks <= '0;
    end else begin
      token_valid <= issue.valid;
      for (int bank = 0; bank < BANKS; bank++) begin
        token_read_banks[bank] <= issue.valid & issue.read & (issue.row % 4'(BANKS) == 4'(bank));
        lane_read_banks[bank] <= issue.valid & issue.read & (issue.row % 4'(BANKS) == 4'(bank));
      end
    end
  end

  logic token_clk;

  cbp_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (issue.valid),
    .test_enable (test_enable),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_read <= issue.read;
    token_stream <= issue.stream;
    token_parity <= issue.parity;
    token_row <= issue.row;
    token_row_hot <= 14'd1 << issue.row;
    token_rotation <= issue.rotation;
    token_base <= issue.base;
    token_keep_left <= issue.keep_left;
    token_check <= issue.check;
    token_block_first <= issue.block_first;
    token_block_last <= issue.block_last;
    token_data <= issue_data;
  end

  // The bank and address follow from the token's stream and row, after the
  // register, to keep the multiply off the issue path.
  assign token_bank = 2'(token_row % 4'(BANKS));
  assign token_address = store_address(token_stream, token_row);

  assign left_pending = left_dirty;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (owed <= 7'sd26);
      assert (owed >= -7'sd14);
      assert (!(lane_push & ~lane_space));
      assert (!(event_valid & ~event_space));
    end
  end

endmodule
