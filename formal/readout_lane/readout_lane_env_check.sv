// Simulation checks of the readout lane's inputs against the write path's rules.
module readout_lane_env_check (
  input logic        clk,
  input logic        rst,
  input logic        push,
  input logic        push_hold,
  input logic        release_hold,
  input logic [5:0]  push_stream,
  input logic        push_parity,
  input logic [3:0]  push_rows,
  input logic        space,
  input logic        token_write,
  input logic [5:0]  token_stream,
  input logic        token_parity,
  input logic [13:0] token_row_hot,
  input logic        left_pending,
  input logic [5:0]  left_stream,
  input logic        left_parity,
  input logic [13:0] left_row_hot,
  input logic        left_move,
  input logic [5:0]  left_new_stream,
  input logic        left_new_parity,
  input logic [3:0]  read_banks,
  input logic        store_write,
  input logic [3:0]  store_banks,
  input logic [5:0]  store_stream,
  input logic        store_parity,
  input logic [3:0]  store_row,
  input logic [1:0]  busy,
  input logic [11:0] busy_stream,
  input logic [1:0]  busy_parity,
  input logic [7:0]  busy_rows,
  input logic [7:0]  done_rows,
  input logic [1:0]  sector_valid,
  input logic [2:0]  sector_ahead [2]
);

  // HISTORY
  logic       started;
  logic       token_write_last;
  logic [5:0] token_stream_last;
  logic       token_parity_last;
  logic [13:0] token_row_hot_last;
  logic       left_move_last;
  logic [5:0] left_new_stream_last;
  logic       left_new_parity_last;
  logic [5:0] left_stream_last;
  logic       left_parity_last;
  logic [13:0] left_row_hot_last;
  logic       left_pending_last;
  logic       held_sector;
  logic [5:0] held_stream;
  logic       held_parity;
  logic [1:0] held_before;
  logic [5:0] held_stream_before [2];
  logic       held_parity_before [2];
  logic       release_last;
  logic [5:0] release_stream;
  logic       release_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      held_sector <= 1'b0;
      release_last <= 1'b0;
    end else begin
      started <= 1'b1;
      if (push & push_hold) begin
        held_sector <= 1'b1;
        held_stream <= push_stream;
        held_parity <= push_parity;
      end else if (release_hold) begin
        held_sector <= 1'b0;
      end
      release_last <= release_hold & held_sector;
    end
    release_stream <= held_stream;
    release_parity <= held_parity;
    held_before <= {held_before[0], held_sector & ~rst};
    held_stream_before <= '{held_stream, held_stream_before[0]};
    held_parity_before <= '{held_parity, held_parity_before[0]};
    token_write_last <= token_write & ~rst;
    token_stream_last <= token_stream;
    token_parity_last <= token_parity;
    token_row_hot_last <= token_row_hot;
    left_move_last <= left_move;
    left_new_stream_last <= left_new_stream;
    left_new_parity_last <= left_new_parity;
    left_stream_last <= left_stream;
    left_parity_last <= left_parity;
    left_row_hot_last <= left_row_hot;
    left_pending_last <= left_pending;
  end

  // WRITE PATH
  always_ff @(posedge clk) begin
    if (!rst && started) begin
      assert (store_write == token_write_last)
        else $error("lane input: store write without a write token before it");
      assert (store_banks == (store_write ? (4'd1 << store_row[1:0]) : 4'd0))
        else $error("lane input: store bank is not the bank of the stored row");
      if (store_write) begin
        assert ((store_stream == token_stream_last) && (store_parity == token_parity_last) && ((14'd1 << store_row) == token_row_hot_last))
          else $error("lane input: stored row differs from the token before it");
      end
      if (token_write) begin
        assert ($onehot(token_row_hot))
          else $error("lane input: token row is not one-hot");
      end
      assert ($onehot0(read_banks) && ((read_banks & store_banks) == 4'd0) && !((read_banks != 4'd0) && token_write))
        else $error("lane input: partial-row read collides with a write");
    end
  end

  // SECTOR PUSH AND HOLD
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !space))
        else $error("lane input: push without space");
      assert (push_rows <= 4'd14)
        else $error("lane input: more than 14 rows");
      assert (!(push && push_hold && held_sector))
        else $error("lane input: second held sector");
      if (store_write && held_before[1]) begin
        assert (!((held_stream_before[1] == store_stream) && (held_parity_before[1] != store_parity)))
          else $error("lane input: next sector written before the held sector is released");
      end
      if (release_last) begin
        assert (token_write && (token_stream == release_stream) && (token_parity == release_parity))
          else $error("lane input: release without the closing beat");
      end
    end
  end

  // LEFTOVER
  always_ff @(posedge clk) begin
    if (!rst && started) begin
      if (left_move_last) begin
        assert ((left_stream == left_new_stream_last) && (left_parity == left_new_parity_last))
          else $error("lane input: leftover differs from its announced stream");
        assert (token_write && (token_stream == left_stream)
                && (token_row_hot[13] ? ((left_row_hot == 14'd1) && (left_parity != token_parity))
                                      : ((left_row_hot == (token_row_hot << 1)) && (left_parity == token_parity))))
          else $error("lane input: leftover is not the row after its beat");
      end else begin
        // The leftover fields have no reset and stay X until the first beat in a four-state
        // simulator, so the hold is compared with === to let an X field count as held.
        assert ((left_stream === left_stream_last) && (left_parity === left_parity_last) && (left_row_hot === left_row_hot_last) && !(left_pending && !left_pending_last))
          else $error("lane input: leftover changed without a beat");
      end
    end
  end

  // NEXT SECTOR ORDER
  logic [5:0] order_stream [2];
  logic       order_parity [2];
  logic [4:0] order_next [2];
  logic [1:0] order_valid;
  logic       order_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= '0;
      order_pick <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (token_write && order_valid[slot] && (token_stream == order_stream[slot]) && (token_parity == order_parity[slot])) begin
          assert (5'($clog2(token_row_hot)) <= order_next[slot])
            else $error("lane input: row %0d of the next sector of stream %0d written before row %0d", $clog2(token_row_hot), token_stream, order_next[slot]);
          if (5'($clog2(token_row_hot)) == order_next[slot]) begin
            order_next[slot] <= order_next[slot] + 5'd1;
          end
        end
      end
      if (push) begin
        order_valid[order_pick] <= 1'b1;
        order_stream[order_pick] <= push_stream;
        order_parity[order_pick] <= ~push_parity;
        order_next[order_pick] <= 5'd0;
        order_pick <= ~order_pick;
      end
    end
  end

  // LANE LEAD
  // A row of a stream's next sector lands only on a row that the lane has
  // already read, so the capture path is never used.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int entry = 0; entry < 2; entry++) begin
        logic [4:0] beyond;
        logic       read_ahead;
        beyond = 5'(store_row) - 5'(done_rows[4*entry +: 4]);
        read_ahead = (beyond >= 5'd1) && (beyond <= 5'd3) && sector_ahead[entry][2'(beyond - 5'd1)];
        if (store_write && sector_valid[entry] && (store_stream == busy_stream[6*entry +: 6]) && (store_parity != busy_parity[entry])
            && (store_row < busy_rows[4*entry +: 4]) && (store_row >= done_rows[4*entry +: 4]) && !read_ahead) begin
          assert (1'b0)
            else $error("lane input: next sector row %0d of stream %0d written before the lane read it", store_row, store_stream);
        end
      end
    end
  end

endmodule

bind cbp_readout_lane readout_lane_env_check u_env_check (
  .clk, .rst, .push, .push_hold, .release_hold, .push_stream, .push_parity, .push_rows, .space,
  .token_write, .token_stream, .token_parity, .token_row_hot, .left_pending, .left_stream, .left_parity,
  .left_row_hot, .left_move, .left_new_stream, .left_new_parity, .read_banks, .store_write, .store_banks,
  .store_stream, .store_parity, .store_row, .busy, .busy_stream, .busy_parity, .busy_rows, .done_rows,
  .sector_valid, .sector_ahead
);
