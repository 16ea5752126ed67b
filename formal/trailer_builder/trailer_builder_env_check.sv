module trailer_builder_env_check (
  input logic       clk,
  input logic       rst,
  input logic       event_valid,
  input logic [1:0] event_kind,
  input logic [5:0] event_stream,
  input logic [2:0] event_slots,
  input logic       event_close_piece,
  input logic       event_write,
  input logic [1:0] event_write_slot,
  input logic       event_space,
  input logic       trailer_valid,
  input logic       trailer_pop
);

  logic close_event;
  logic slot_event;

  assign close_event = event_valid & (event_kind == 2'd1);
  assign slot_event = event_valid & (event_kind == 2'd0);

  // TRAILERS OWED
  logic [2:0] trailers_owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      trailers_owed <= '0;
    end else begin
      trailers_owed <= trailers_owed + 3'(close_event) - 3'(trailer_pop);
    end
  end

  // SLOT ORDER
  // A reset leaves every stream owing slot 1, because the event queue may
  // lose a slot write that was already taken.
  logic [63:0] slot_one_owed;
  logic        close_reads_slot_one;

  assign close_reads_slot_one = close_event & ((event_slots >= 3'd3) | ((event_slots == 3'd2) & ~event_close_piece));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_one_owed <= '1;
    end else begin
      if (slot_event & (event_write_slot == 2'd0)) begin
        slot_one_owed[event_stream] <= 1'b1;
      end
      if ((slot_event & (event_write_slot == 2'd1)) | (close_event & event_write)) begin
        slot_one_owed[event_stream] <= 1'b0;
      end
    end
  end

  // EVENT SPACING
  logic       setup_event;
  logic       flush_event;
  logic       beat_event;
  logic       last_slot;
  logic       last_close;
  logic [2:0] recent_event;
  logic [2:0] recent_setup;
  logic [4:0] recent_flush;

  assign setup_event = event_valid & (event_kind == 2'd2);
  assign flush_event = close_event & ~event_close_piece;
  assign beat_event = slot_event | (close_event & event_close_piece);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_slot <= 1'b0;
      last_close <= 1'b0;
      recent_event <= '0;
      recent_setup <= '0;
      recent_flush <= '0;
    end else begin
      last_slot <= slot_event;
      last_close <= close_event;
      recent_event <= {recent_event[1:0], event_valid};
      recent_setup <= {recent_setup[1:0], setup_event};
      recent_flush <= {recent_flush[3:0], flush_event};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!event_valid || event_space)
        else $error("trailer event without event_space");
      assert (!event_valid || event_kind != 2'd3)
        else $error("trailer event of kind 3");
      assert (!trailer_pop || trailer_valid)
        else $error("trailer pop without a valid trailer");
      assert (trailers_owed + 3'(close_event) <= 3'd2)
        else $error("close with two trailers owed");
      assert (!(last_slot & beat_event))
        else $error("beat event right after a slot event");
      // A command can arrive after the tready flop has taken a first beat, so a
      // SETUP is kept clear of beat events for one cycle only.
      assert (!(recent_setup[0] & beat_event))
        else $error("beat event in the cycle after a SETUP");
      assert (!((recent_flush[1:0] != 2'd0) & beat_event))
        else $error("beat event within two cycles of a flush close");
      assert (!(last_close & slot_event & event_write_slot[0]))
        else $error("odd slot right after a close");
      assert (!(last_close & close_event))
        else $error("closes in adjacent cycles");
      assert (!((recent_setup != 3'd0) & setup_event))
        else $error("SETUPs less than four cycles apart");
      assert (!((recent_flush != 5'd0) & close_event))
        else $error("close within five cycles of a flush close");
      assert (!(recent_setup[0] & flush_event))
        else $error("flush close right after a SETUP");
      assert (!(last_slot & (recent_event[2:1] != 2'd0) & flush_event))
        else $error("flush close after a slot event with events just before it");
      assert (!(recent_flush[0] & setup_event))
        else $error("SETUP right after a flush close");
      assert (!close_reads_slot_one || !slot_one_owed[event_stream])
        else $error("close of stream %0d reads slot 1 before it is written", event_stream);
    end
  end

endmodule

bind cbp_trailer_builder trailer_builder_env_check u_env_check (
  .clk               (clk),
  .rst               (rst),
  .event_valid       (event_valid),
  .event_kind        (event_kind),
  .event_stream      (event_stream),
  .event_slots       (event_slots),
  .event_close_piece (event_close_piece),
  .event_write       (event_write),
  .event_write_slot  (event_write_slot),
  .event_space       (event_space),
  .trailer_valid     (trailer_valid),
  .trailer_pop       (trailer_pop)
);
