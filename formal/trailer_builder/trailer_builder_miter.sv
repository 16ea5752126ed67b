// Trailer builder and a mutated copy on the same inputs, clocked from the solver steps.
module trailer_builder_miter (
  input         any_rst,
  input         any_event_valid,
  input  [1:0]  any_event_kind,
  input  [5:0]  any_event_stream,
  input  [31:0] any_event_tag,
  input  [63:0] any_event_tuple,
  input  [2:0]  any_event_slots,
  input         any_event_close_piece,
  input  [15:0] any_event_close_offset,
  input  [15:0] any_event_close_length,
  input         any_event_write,
  input  [1:0]  any_event_write_slot,
  input  [15:0] any_event_write_offset,
  input  [15:0] any_event_write_length,
  input         any_trailer_pop
);

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg [3:0] cycle = 4'd0;

  always @($global_clock)
    clk <= !clk;

  always @(posedge clk)
    if (cycle != 4'd15)
      cycle <= cycle + 4'd1;

  // Inputs change on the falling edge only, so every flop and gate latch
  // sees them settled before the rising edge.
  reg         rst;
  reg         event_valid;
  reg [1:0]   event_kind;
  reg [5:0]   event_stream;
  reg [31:0]  event_tag;
  reg [63:0]  event_tuple;
  reg [2:0]   event_slots;
  reg         event_close_piece;
  reg [15:0]  event_close_offset;
  reg [15:0]  event_close_length;
  reg         event_write;
  reg [1:0]   event_write_slot;
  reg [15:0]  event_write_offset;
  reg [15:0]  event_write_length;
  reg         trailer_pop;

  // Deeper runs use four streams, which keeps four rows of each memory.
`ifdef FEW_STREAMS
  wire [5:0] stream_in = {4'd0, any_event_stream[1:0]};
`else
  wire [5:0] stream_in = any_event_stream;
`endif

  always @(negedge clk) begin
    rst                <= any_rst;
    event_valid        <= any_event_valid;
    event_kind         <= any_event_kind;
    event_stream       <= stream_in;
    event_tag          <= any_event_tag;
    event_tuple        <= any_event_tuple;
    event_slots        <= any_event_slots;
    event_close_piece  <= any_event_close_piece;
    event_close_offset <= any_event_close_offset;
    event_close_length <= any_event_close_length;
    event_write        <= any_event_write;
    event_write_slot   <= any_event_write_slot;
    event_write_offset <= any_event_write_offset;
    event_write_length <= any_event_write_length;
    trailer_pop        <= any_trailer_pop;
  end

  // Reset is forced through the first rising edge, as the reset pipe holds
  // it, and free after that.
  wire unit_rst = rst || cycle == 4'd0;

  // DESIGNS
  wire         original_event_space,   mutant_event_space;
  wire         original_trailer_valid, mutant_trailer_valid;
  wire [255:0] original_trailer_low,   mutant_trailer_low;
  wire [255:0] original_trailer_high,  mutant_trailer_high;
  wire [31:0]  original_trailer_lba,   mutant_trailer_lba;
  wire [15:0]  original_trailer_apptag, mutant_trailer_apptag;

  cbp_trailer_builder original (
    .clk (clk), .rst (unit_rst), .test_enable (1'b0),
    .event_valid (event_valid), .event_kind (event_kind), .event_stream (event_stream),
    .event_tag (event_tag), .event_tuple (event_tuple), .event_slots (event_slots),
    .event_close_piece (event_close_piece), .event_close_offset (event_close_offset),
    .event_close_length (event_close_length), .event_write (event_write),
    .event_write_slot (event_write_slot), .event_write_offset (event_write_offset),
    .event_write_length (event_write_length), .event_space (original_event_space),
    .trailer_valid (original_trailer_valid), .trailer_low (original_trailer_low),
    .trailer_high (original_trailer_high), .trailer_lba (original_trailer_lba),
    .trailer_apptag (original_trailer_apptag), .trailer_pop (trailer_pop)
  );

  cbp_trailer_builder_mutant mutant (
    .clk (clk), .rst (unit_rst), .test_enable (1'b0),
    .event_valid (event_valid), .event_kind (event_kind), .event_stream (event_stream),
    .event_tag (event_tag), .event_tuple (event_tuple), .event_slots (event_slots),
    .event_close_piece (event_close_piece), .event_close_offset (event_close_offset),
    .event_close_length (event_close_length), .event_write (event_write),
    .event_write_slot (event_write_slot), .event_write_offset (event_write_offset),
    .event_write_length (event_write_length), .event_space (mutant_event_space),
    .trailer_valid (mutant_trailer_valid), .trailer_low (mutant_trailer_low),
    .trailer_high (mutant_trailer_high), .trailer_lba (mutant_trailer_lba),
    .trailer_apptag (mutant_trailer_apptag), .trailer_pop (trailer_pop)
  );

  // ENVIRONMENT
  // Checked on the settled half of the cycle, where inputs and state belong
  // to the same rising edge.
  wire settled = !clk && cycle != 4'd0;

`ifdef ENV_HANDSHAKE
  // The scheduler raises event_valid only with event_space and never sends
  // kind 3, and the sector combiner pops only a valid trailer.
  always @*
    if (settled && !rst) begin
      assume (!event_valid || original_event_space);
      assume (!event_valid || event_kind != 2'd3);
      assume (!trailer_pop || original_trailer_valid);
    end
`endif

`ifdef ENV_RATE
  // Every close owes a trailer until the sector combiner pops it, and pacing
  // keeps at most two owed.
  reg [2:0] trailers_owed = 3'd0;

  always @(posedge clk)
    if (rst)
      trailers_owed <= 3'd0;
    else
      trailers_owed <= trailers_owed + (event_valid && event_kind == 2'd1) - trailer_pop;

  always @*
    if (settled && !rst)
      assume (trailers_owed + (event_valid && event_kind == 2'd1) <= 3'd2);

  // EVENT SPACING
  // The rules below follow from the scheduler, in the order of the assumes:
  // - a slot event is a block's last beat, and the next block needs a decode cycle
  // - a SETUP or a flush close (no closing piece) runs in STATE_IDLE with the
  //   ingress queue empty, so the next cycle is at best a block decode
  // - a flush close also follows a cycle with first beats held, so no beat
  //   event comes in the two cycles after it. A command can arrive after the
  //   tready flop has taken a first beat, so a beat event two cycles after a
  //   SETUP is possible
  // - the slot right after a close starts the next sector, so it is slot 0
  // - pacing never counts closes in adjacent cycles
  // - a new command needs a fresh request from the lite side, so SETUPs come
  //   at least four cycles apart
  // - a flush starts at an owed count of 10 or less and adds 16, so the next
  //   close waits for at least five beats to leave
  // - a SETUP runs only with no flush pending, and new flush bits wait one idle
  //   cycle, so no flush close follows a SETUP directly
  // - a flush waits two cycles after a block start, so a flush close right after
  //   a slot event follows a block of two beats or more, with no event in the two
  //   cycles before that slot
  // - flush_any follows the flush bits a cycle late and holds commands off, so
  //   no SETUP comes in the cycle right after a flush close
  wire      beat_event = event_valid && (event_kind == 2'd0 || (event_kind == 2'd1 && event_close_piece));
  reg       last_slot = 1'b0;
  reg       last_close = 1'b0;
  reg [2:0] recent_event = 3'd0;
  reg [2:0] recent_setup = 3'd0;
  reg [4:0] recent_flush = 5'd0;

  always @(posedge clk) begin
    last_slot <= !rst && event_valid && event_kind == 2'd0;
    last_close <= !rst && event_valid && event_kind == 2'd1;
    recent_event <= {recent_event[1:0], !rst && event_valid};
    recent_setup <= {recent_setup[1:0], !rst && event_valid && event_kind == 2'd2};
    recent_flush <= {recent_flush[3:0], !rst && event_valid && event_kind == 2'd1 && !event_close_piece};
  end

  always @*
    if (settled && !rst) begin
      assume (!(last_slot && beat_event));
      assume (!(recent_setup[0] && beat_event));
      assume (!(recent_flush[1:0] != 2'd0 && beat_event));
      assume (!(last_close && event_valid && event_kind == 2'd0 && event_write_slot[0]));
      assume (!(last_close && event_valid && event_kind == 2'd1));
      assume (!(recent_setup != 3'd0 && event_valid && event_kind == 2'd2));
      assume (!(recent_flush != 5'd0 && event_valid && event_kind == 2'd1));
      assume (!(recent_setup[0] && event_valid && event_kind == 2'd1 && !event_close_piece));
      assume (!(last_slot && recent_event[2:1] != 2'd0 && event_valid && event_kind == 2'd1 && !event_close_piece));
      assume (!(recent_flush[0] && event_valid && event_kind == 2'd2));
    end

  wire [2:0] original_queue_count;

  always @*
    if (cycle != 4'd0)
      cover (original_queue_count == 3'd3);
`endif

`ifdef ENV_SLOT_ORDER
  // Slot 1 of a stream is written after its slot 0 before a close takes
  // slot 1 from the trailer memory. A reset leaves every stream owing slot 1,
  // because the queue may lose a slot write that was already taken.
  reg  [63:0] slot_one_owed = {64{1'b1}};
  wire        slot_event = event_valid && event_kind == 2'd0;
  wire        close_event = event_valid && event_kind == 2'd1;
  wire        close_reads_slot_one = close_event &&
                (event_slots >= 3'd3 || (event_slots == 3'd2 && !event_close_piece));

  always @(posedge clk)
    if (rst)
      slot_one_owed <= {64{1'b1}};
    else begin
      if (slot_event && event_write_slot == 2'd0)
        slot_one_owed[event_stream] <= 1'b1;
      if ((slot_event && event_write_slot == 2'd1) || (close_event && event_write))
        slot_one_owed[event_stream] <= 1'b0;
    end

  always @*
    if (settled && !rst && close_reads_slot_one)
      assume (!slot_one_owed[event_stream]);
`endif

  // OUTPUT COMPARE
  wire outputs_differ =
    original_event_space   != mutant_event_space   ||
    original_trailer_valid != mutant_trailer_valid ||
    original_trailer_low   != mutant_trailer_low   ||
    original_trailer_high  != mutant_trailer_high  ||
    original_trailer_lba   != mutant_trailer_lba   ||
    original_trailer_apptag != mutant_trailer_apptag;

  // The queue run checks the depth of the original event queue instead,
  // because entry 2 is read only at a depth of three or more.
`ifdef QUEUE_CHECK
  always @*
    if (cycle != 4'd0)
      assert (original_queue_count <= 3'd2);
`else
  always @*
    if (cycle != 4'd0) begin
      cover (outputs_differ);
      assert (!outputs_differ);
    end
`endif

  // TRAILER REACHED
  always @*
    if (cycle != 4'd0)
      cover (original_trailer_valid);

endmodule
