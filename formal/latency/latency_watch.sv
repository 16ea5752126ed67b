// Follows one accepted beat, chosen freely, and the sector it completes through the readout lane.
module latency_watch (
  input logic        clk,
  input logic        rst,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic        pop,
  input logic        event_valid,
  input logic [1:0]  event_kind,
  input logic        event_close_piece,
  input logic [5:0]  token_stream,
  input logic        token_parity,
  input logic        beat_sent,
  input logic [1:0]  lane_busy,
  input logic [11:0] lane_busy_stream,
  input logic [1:0]  lane_busy_parity,
  input logic [7:0]  lane_busy_rows,
  input logic [7:0]  lane_done_rows,
  input logic        lane_window_valid,
  input logic        lane_window_entry,
  input logic [3:0]  lane_window_row,
  input logic [3:0]  lane_window_space,
  input logic [3:0]  store_banks,
  input logic [3:0]  read_banks,
  input logic [3:0]  lane_access,
  input logic [3:0]  lane_out_row,
  input logic [1:0]  lane_gap
);

  localparam logic [1:0] WATCH_IDLE = 2'd0;
  localparam logic [1:0] WATCH_QUEUED = 2'd1;   // the beat waits in the ingress queue
  localparam logic [1:0] WATCH_SECTOR = 2'd2;   // it completed a sector, which the lane holds

  logic pick;                                    // follow the beat taken now

  assign pick = latency_model.pick;

  logic       push;
  logic       close_issue;

  assign push = s_axis_tvalid & s_axis_tready;
  assign close_issue = event_valid & (event_kind == 2'd1) & event_close_piece;

  // OWED BEATS
  // The same count as the scheduler's, from the close events and beat_sent.
  logic signed [7:0] owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
    end else begin
      owed <= owed + ((event_valid & (event_kind == 2'd1)) ? 8'sd16 : 8'sd0) - 8'(beat_sent);
    end
  end

  // FOLLOWED BEAT
  logic [1:0]        watch;
  logic [1:0]        queue_count;
  logic [1:0]        position;
  logic [4:0]        rel;                        // cycles since the handshake, saturating
  logic signed [7:0] owed_taken;
  logic              nothing_owed;               // no beat owed after the handshake cycle
  logic              sector_known;
  logic [5:0]        sector_stream;
  logic              sector_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      watch <= WATCH_IDLE;
      queue_count <= '0;
      rel <= '0;
      sector_known <= 1'b0;
      nothing_owed <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      if (rel != 5'd31) begin
        rel <= rel + 5'd1;
      end
      if (rel == 5'd1) begin
        nothing_owed <= (owed_taken - 8'(beat_sent)) <= 8'sd0;
      end
      case (watch)
        WATCH_IDLE: begin
          if (push & pick) begin
            watch <= WATCH_QUEUED;
            position <= queue_count - 2'(pop);
            rel <= 5'd1;
            owed_taken <= owed - 8'(beat_sent);
            sector_known <= 1'b0;
          end
        end
        WATCH_QUEUED: begin
          if (pop) begin
            if (position == 2'd0) begin
              watch <= close_issue ? WATCH_SECTOR : WATCH_IDLE;
            end else begin
              position <= position - 2'd1;
            end
          end
        end
        default: begin
          if (!sector_known) begin
            sector_known <= 1'b1;
            sector_stream <= token_stream;
            sector_parity <= token_parity;
          end else if (!(|lane_match)) begin
            watch <= WATCH_IDLE;
          end
        end
      endcase
    end
  end

  // SECTOR IN THE LANE
  // The completing beat's token names the sector in the cycle after its issue.
  logic [5:0] stream_now;
  logic       parity_now;
  logic [1:0] lane_match;
  logic       entry;
  logic [3:0] done;
  logic [3:0] rows;
  logic [3:0] emitted;                           // rows the lane has sent on
  logic [3:0] due;                               // rows it must have sent by now

  assign stream_now = sector_known ? sector_stream : token_stream;
  assign parity_now = sector_known ? sector_parity : token_parity;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      lane_match[index] = lane_busy[index] & (lane_busy_stream[6*index +: 6] == stream_now)
                        & (lane_busy_parity[index] == parity_now);
    end
  end

  assign entry = lane_match[1];
  assign done = lane_done_rows[4*entry +: 4];
  assign rows = lane_busy_rows[4*entry +: 4];
  assign emitted = entry ? 4'd0 : ((lane_gap != 2'd0) ? 4'd14 : lane_out_row);

  // Row k leaves the lane by cycle 6 + k, so that beat 0 reaches the port by cycle 11 (a row sent
  // in cycle t is at the port in t + 5) and beat 15 by cycle 26.
  always_comb begin
    due = '0;
    if (rel >= 5'd20) begin
      due = 4'd14;
    end else if (rel >= 5'd7) begin
      due = 4'(rel - 5'd6);
    end
  end

  logic followed;
  logic row0_waiting;
  logic row0_late;

  assign followed = (watch == WATCH_SECTOR) & nothing_owed;
  assign row0_waiting = followed & (|lane_match) & (done == 4'd0) & (rows != 4'd0);
  assign row0_late = followed & (|lane_match) & (emitted == 4'd0);

  // ROW 0 AND ITS BANK
  // Cycles in a row in which row 0 is the lane's first unread row, has its buffer slot, and bank 0
  // is taken by the write path.
  logic       bank_wait;
  logic [3:0] bank_run;

  assign bank_wait = row0_waiting & lane_window_valid & (lane_window_entry == entry) & (lane_window_row == 4'd0)
                   & lane_window_space[0] & (store_banks[0] | read_banks[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_run <= '0;
    end else if (bank_wait) begin
      bank_run <= (bank_run == 4'd15) ? bank_run : bank_run + 4'd1;
    end else begin
      bank_run <= '0;
    end
  end

  // BANK USE, KEPT FOR THE TRACES
  (* keep *) logic [3:0] bank_write;
  (* keep *) logic [3:0] bank_read;
  (* keep *) logic [3:0] bank_lane;

  assign bank_write = store_banks;
  assign bank_read = read_banks;
  assign bank_lane = lane_access;

  // PROPERTIES
  always_ff @(posedge clk) begin
    if (!rst) begin
`ifdef COVER_X12
      cover (row0_late & (rel == 5'd7));               // beat 0 at the port in cycle 12 or later
`endif
`ifdef COVER_X13
      cover (row0_late & (rel == 5'd8));
`endif
`ifdef COVER_RUN3
      cover (bank_wait & (bank_run == 4'd2));          // third use of bank 0 in a row
`endif
`ifdef COVER_RUN4
      cover (bank_wait & (bank_run == 4'd3));
`endif
`ifdef NEVER_X12
      assert (!(row0_late & (rel == 5'd7)));
`endif
`ifdef NEVER_X13
      assert (!(row0_late & (rel == 5'd8)));
`endif
`ifdef NEVER_READ7
      assert (!(row0_waiting & (rel == 5'd7)));
`endif
`ifdef NEVER_RUN4
      assert (!(bank_wait & (bank_run == 4'd3)));
`endif
`ifdef WATCH_DEADLINE
      if ((watch == WATCH_SECTOR) & !sector_known) begin
        assert (|lane_match);
      end
      if (followed & (|lane_match)) begin
        assert (emitted >= due);
      end
`endif
    end
  end

endmodule

bind cbp_core latency_watch u_latency_watch (
  .clk, .rst, .s_axis_tvalid, .s_axis_tready, .pop, .event_valid, .event_kind, .event_close_piece,
  .token_stream, .token_parity, .beat_sent, .lane_busy, .lane_busy_stream, .lane_busy_parity, .lane_busy_rows,
  .lane_done_rows, .lane_window_valid, .lane_window_entry, .lane_window_row, .lane_window_space,
  .store_banks, .read_banks(token_read_banks), .lane_access,
  .lane_out_row(u_lane.out_row), .lane_gap(u_lane.gap)
);

// NEW HOLD OF THE PARTIAL-ROW READ
// A block start whose partial-row read is refused while the lane's first unread row is row 0, with
// the token's bank free and no leftover of a closing sector to write first.
`ifdef COVER_HOLD
module latency_hold_watch (
  input logic       clk,
  input logic       rst,
  input logic [2:0] state,
  input logic       head_valid,
  input logic       decode_error,
  input logic       decode_read,
  input logic       start_block,
  input logic       read_token_busy,
  input logic       left_urgent,
  input logic       left_blocked,
  input logic       lane_window_valid,
  input logic [3:0] lane_window_row,
  input logic [3:0] lane_window_space
);

  logic lane_row0;

  assign lane_row0 = lane_window_valid & lane_window_space[0] & (lane_window_row == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst) begin
      cover ((state == 3'd0) & head_valid & ~decode_error & decode_read & ~start_block & ~read_token_busy
             & ~(left_urgent & ~left_blocked) & lane_row0);
    end
  end

endmodule

bind cbp_scheduler latency_hold_watch u_latency_hold (.*);
`endif
