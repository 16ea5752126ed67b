  // WRITE PATH
  // The merge register follows the token by one cycle and writes the bank of
  // the token's row (aligner, merge register; scheduler, token register).
  reg       token_write_last = 1'b0;
  reg [5:0] token_stream_last;
  reg       token_parity_last;
  reg [13:0] token_row_hot_last;

  always @(posedge clk) begin
    token_write_last <= !rst & token_write;
    token_stream_last <= token_stream;
    token_parity_last <= token_parity;
    token_row_hot_last <= token_row_hot;
  end

  always @(*) begin
    if (!rst) begin
      assume ((token_row_hot != 14'd0) && ((token_row_hot & (token_row_hot - 14'd1)) == 14'd0));
      assume ((left_row_hot != 14'd0) && ((left_row_hot & (left_row_hot - 14'd1)) == 14'd0));
      assume (store_write == token_write_last);
      assume (store_banks == (store_write ? (4'd1 << store_row[1:0]) : 4'd0));
      if (store_write) begin
        assume (store_stream == token_stream_last);
        assume (store_parity == token_parity_last);
        assume ((14'd1 << store_row) == token_row_hot_last);
      end
    end else begin
      assume (!store_write && store_banks == 4'd0 && read_banks == 4'd0 && !token_write);
    end
  end

  // PARTIAL ROW READS
  // A read token is not a write, and its bank differs from the write of the
  // token before it (scheduler, block start).
  always @(*) begin
    assume ((read_banks & (read_banks - 4'd1)) == 4'd0);
    assume ((read_banks & store_banks) == 4'd0);
    if (read_banks != 4'd0) begin
      assume (!token_write);
    end
  end

  // SECTOR PUSH
  always @(*) begin
    assume (!(push && !space[0]));
    assume (push_rows <= 4'd14);
  end

  // ROW HAZARD
  // A write of a stream's next sector lands three cycles after the scheduler
  // checked its row against the lane's outputs (scheduler, lane hazard).
  reg [1:0]  seen_busy [3];
  reg [11:0] seen_stream [3];
  reg [1:0]  seen_parity [3];
  reg [7:0]  seen_rows [3];
  reg [7:0]  seen_done [3];
  reg        seen_window_valid [3];
  reg        seen_window_entry [3];
  reg [3:0]  seen_window_row [3];
  reg [3:0]  seen_window_space [3];
  reg        seen_push [3];
  reg [5:0]  seen_push_stream [3];
  reg        seen_push_parity [3];
  reg [1:0]  seen_depth = 2'd0;

  always @(posedge clk) begin
    seen_busy[0] <= busy[0];
    seen_stream[0] <= busy_stream[0];
    seen_parity[0] <= busy_parity[0];
    seen_rows[0] <= busy_rows[0];
    seen_done[0] <= done_rows[0];
    seen_window_valid[0] <= window_valid[0];
    seen_window_entry[0] <= window_entry[0];
    seen_window_row[0] <= window_row[0];
    seen_window_space[0] <= window_space[0];
    seen_push[0] <= push & !rst;
    seen_push_stream[0] <= push_stream;
    seen_push_parity[0] <= push_parity;
    for (int age = 1; age < 3; age++) begin
      seen_busy[age] <= seen_busy[age - 1];
      seen_stream[age] <= seen_stream[age - 1];
      seen_parity[age] <= seen_parity[age - 1];
      seen_rows[age] <= seen_rows[age - 1];
      seen_done[age] <= seen_done[age - 1];
      seen_window_valid[age] <= seen_window_valid[age - 1];
      seen_window_entry[age] <= seen_window_entry[age - 1];
      seen_window_row[age] <= seen_window_row[age - 1];
      seen_window_space[age] <= seen_window_space[age - 1];
      seen_push[age] <= seen_push[age - 1];
      seen_push_stream[age] <= seen_push_stream[age - 1];
      seen_push_parity[age] <= seen_push_parity[age - 1];
    end
    if (rst) begin
      seen_depth <= 2'd0;
    end else if (seen_depth != 2'd3) begin
      seen_depth <= seen_depth + 2'd1;
    end
  end

  reg hazard_clear;

  always @(*) begin
    hazard_clear = 1'b1;
    for (int entry = 0; entry < 2; entry++) begin
      reg [3:0] offset;
      offset = store_row - seen_window_row[2];
      if (seen_busy[2][entry] && (seen_stream[2][6*entry +: 6] == store_stream) && (seen_parity[2][entry] != store_parity)
          && (store_row < seen_rows[2][4*entry +: 4]) && (store_row >= seen_done[2][4*entry +: 4])
          && !(seen_window_valid[2] && (seen_window_entry[2] == entry[0]) && (offset < 4'd4) && seen_window_space[2][offset[1:0]])) begin
        hazard_clear = 1'b0;
      end
    end
    if (seen_push[2] && (seen_push_stream[2] == store_stream) && (seen_push_parity[2] != store_parity)) begin
      hazard_clear = 1'b0;
    end
    for (int age = 0; age < 2; age++) begin
      if (seen_push[age] && (seen_push_stream[age] == store_stream) && (seen_push_parity[age] != store_parity)) begin
        hazard_clear = 1'b0;
      end
    end
    if (push && (push_stream == store_stream) && (push_parity != store_parity)) begin
      hazard_clear = 1'b0;
    end
    if (!rst && store_write) begin
      assume (seen_depth == 2'd3);
      assume (hazard_clear);
    end
  end

  // HELD SECTOR
  // An early sector is held until its closing beat issues, and the parity of
  // the stream flips with that beat, so no beat of the next sector is issued
  // before the release (scheduler, block registers). Such a beat lands two
  // cycles after its issue.
  reg       held_sector = 1'b0;
  reg [5:0] held_stream;
  reg       held_parity;
  reg [1:0] held_before = 2'b00;
  reg [5:0] held_stream_before [2];
  reg       held_parity_before [2];

  always @(posedge clk) begin
    if (rst) begin
      held_sector <= 1'b0;
    end else if (push & push_hold) begin
      held_sector <= 1'b1;
      held_stream <= push_stream;
      held_parity <= push_parity;
    end else if (release_hold) begin
      held_sector <= 1'b0;
    end
    held_before <= {held_before[0], held_sector};
    held_stream_before[0] <= held_stream;
    held_stream_before[1] <= held_stream_before[0];
    held_parity_before[0] <= held_parity;
    held_parity_before[1] <= held_parity_before[0];
  end

  always @(*) begin
    if (!rst && store_write && held_before[1] && (held_stream_before[1] == store_stream) && (held_parity_before[1] != store_parity)) begin
      assume (1'b0);
    end
    if (push & push_hold) begin
      assume (!held_sector);
    end
  end

  // The release comes with the issue of the closing beat, which is the
  // token of the next cycle (scheduler, block and fill states).
  reg       release_last = 1'b0;
  reg [5:0] release_stream;
  reg       release_parity;

  always @(posedge clk) begin
    release_last <= !rst & release_hold & held_sector;
    release_stream <= held_stream;
    release_parity <= held_parity;
  end

  always @(*) begin
    if (!rst && release_last) begin
      assume (token_write && (token_stream == release_stream) && (token_parity == release_parity));
    end
  end

  // LEFTOVER REGISTER
  // The leftover takes the block's stream and parity when a beat advances
  // and holds them otherwise. It becomes pending only with such a beat, and
  // it is the row after that beat's, which is the token of the next cycle
  // (scheduler, leftover tracking).
  reg       left_known = 1'b0;
  reg       left_move_last;
  reg [5:0] left_new_stream_last;
  reg       left_new_parity_last;
  reg [5:0] left_stream_last;
  reg       left_parity_last;
  reg [13:0] left_row_hot_last;
  reg       left_pending_last;

  always @(posedge clk) begin
    left_known <= !rst;
    left_move_last <= left_move;
    left_new_stream_last <= left_new_stream;
    left_new_parity_last <= left_new_parity;
    left_stream_last <= left_stream;
    left_parity_last <= left_parity;
    left_row_hot_last <= left_row_hot;
    left_pending_last <= left_pending;
  end

  always @(*) begin
    if (rst) begin
      assume (!left_pending);
    end else if (left_known) begin
      if (left_move_last) begin
        assume (left_stream == left_new_stream_last);
        assume (left_parity == left_new_parity_last);
        assume (token_write && (token_stream == left_stream));
        if (token_row_hot[13]) begin
          assume ((left_row_hot == 14'd1) && (left_parity != token_parity));
        end else begin
          assume ((left_row_hot == (token_row_hot << 1)) && (left_parity == token_parity));
        end
      end else begin
        assume (left_stream == left_stream_last);
        assume (left_parity == left_parity_last);
        assume (left_row_hot == left_row_hot_last);
        assume (!(left_pending & !left_pending_last));
      end
    end
  end

  // NEXT SECTOR ORDER
  // A stream's next sector starts at row 0 and its beats write one row
  // after the other, so a token never skips a row of it (scheduler, beat
  // plan).
  reg [5:0] order_stream [2];
  reg       order_parity [2];
  reg [4:0] order_next [2];
  reg       order_valid [2];
  reg       order_pick = 1'b0;

  initial begin
    order_valid[0] = 1'b0;
    order_valid[1] = 1'b0;
  end

  always @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst && token_write && order_valid[slot] && (token_stream == order_stream[slot]) && (token_parity == order_parity[slot])) begin
        for (int row = 0; row < 14; row++) begin
          if (token_row_hot[row] && (5'(row) == order_next[slot])) begin
            order_next[slot] <= order_next[slot] + 5'd1;
          end
        end
      end
    end
    if (!rst && push) begin
      order_valid[order_pick] <= 1'b1;
      order_stream[order_pick] <= push_stream;
      order_parity[order_pick] <= !push_parity;
      order_next[order_pick] <= 5'd0;
      order_pick <= !order_pick;
    end
  end

  always @(*) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst && token_write && order_valid[slot] && (token_stream == order_stream[slot]) && (token_parity == order_parity[slot])) begin
        for (int row = 0; row < 14; row++) begin
          if (token_row_hot[row]) begin
            assume (5'(row) <= order_next[slot]);
          end
        end
      end
    end
  end

`ifdef LANE_PACING
  // PACING
  // A sector is counted only while at most 10 of the beats owed for the
  // sectors before it are still to leave. The egress cannot send a beat
  // before the lane has sent it, so the lane's own beats bound the beats sent
  // (specification, Pacing). The two trailer beats are counted with row 13.
  reg [9:0] counted = 10'd0;
  reg [9:0] lane_beats = 10'd0;
  reg       held = 1'b0;
  wire      count_now = (push & !push_hold) | (release_hold & held);

  always @(posedge clk) begin
    if (!rst) begin
      counted <= counted + {9'd0, count_now};
      lane_beats <= lane_beats + ((out_valid[0] & out_tag[0][1]) ? 10'd3 : {9'd0, out_valid[0]});
      if (push & push_hold) begin
        held <= 1'b1;
      end else if (release_hold) begin
        held <= 1'b0;
      end
    end
  end

  always @(*) begin
    if (!rst && count_now) begin
      assume ($signed({2'b00, counted, 4'd0}) - $signed({6'd0, lane_beats}) <= 16'sd10);
    end
  end
`endif
