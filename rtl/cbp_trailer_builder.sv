// Trailer builder: trailer slots, closing trailers and the stream context.
module cbp_trailer_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // EVENTS FROM THE SCHEDULER
  input  logic         event_valid,
  input  logic [1:0]   event_kind,         // 0 slot, 1 close, 2 setup
  input  logic [5:0]   event_stream,
  input  logic [31:0]  event_tag,          // setup: LBA
  input  logic [63:0]  event_tuple,        // setup: application tag in bits 15:0
  input  logic [2:0]   event_slots,
  input  logic         event_close_piece,
  input  logic [15:0]  event_close_offset,
  input  logic [15:0]  event_close_length,
  input  logic         event_write,
  input  logic [1:0]   event_write_slot,
  input  logic [15:0]  event_write_offset,
  input  logic [15:0]  event_write_length,
  output logic         event_space,

  // FINISHED TRAILERS
  output logic         trailer_valid,
  output logic [255:0] trailer_low,        // beat 14
  output logic [255:0] trailer_high,       // beat 15
  output logic [31:0]  trailer_lba,
  output logic [15:0]  trailer_apptag,
  input  logic         trailer_pop
);

  localparam int EVENT_DEPTH = 4;

  localparam logic [1:0] EVENT_SLOT = 2'd0;
  localparam logic [1:0] EVENT_CLOSE = 2'd1;
  localparam logic [1:0] EVENT_SETUP = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  stream;
    logic [31:0] tag;
    logic [63:0] tuple;
    logic [2:0]  slots;
    logic        close_piece;
    logic [15:0] close_offset;
    logic [15:0] close_length;
    logic        write;
    logic [1:0]  write_slot;
    logic [15:0] write_offset;
    logic [15:0] write_length;
  } event_t;

  // EVENT QUEUE
  // Entry 0 is the head, so the macro controls start from flops. A pop moves
  // every entry forward, and a new event fills the first free entry.
  event_t     queue [EVENT_DEPTH];
  event_t     incoming;
  logic [2:0] queue_count;
  logic [2:0] queue_fill;
  logic       queue_pop;
  event_t     head;

  assign event_space = queue_count < 3'(EVENT_DEPTH);
  assign head = queue[0];
  assign queue_fill = queue_count - 3'(queue_pop);

  assign incoming = '{
    kind:         event_kind,
    stream:       event_stream,
    tag:          event_tag,
    tuple:        event_tuple,
    slots:        event_slots,
    close_piece:  event_close_piece,
    close_offset: event_close_offset,
    close_length: event_close_length,
    write:        event_write,
    write_slot:   event_write_slot,
    write_offset: event_write_offset,
    write_length: event_write_length
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_fill + 3'(event_valid);
    end
  end

  for (genvar slot = 0; slot < EVENT_DEPTH; slot++) begin : g_queue
    logic   shift;
    logic   load;
    logic   slot_clk;
    event_t stored;

    if (slot < EVENT_DEPTH - 1) begin : g_shift
      assign shift = queue_pop & (3'(slot + 1) < queue_count);
    end else begin : g_last
      assign shift = 1'b0;
    end
    assign load = shift | (event_valid & (queue_fill == 3'(slot)));

    cbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= shift ? queue[(slot + 1) % EVENT_DEPTH] : incoming;
    end

    assign queue[slot] = stored;
  end

  // SLOT WORDS
  logic [127:0] close_word;
  logic [127:0] write_word;

  assign close_word = {head.tuple, head.close_length, head.close_offset, head.tag};
  assign write_word = {head.tuple, head.write_length, head.write_offset, head.tag};

  // SEQUENCE
  // Odd slots and closes read the trailer rows in a first cycle and finish
  // in a second one.
  logic         second;
  logic         queue_busy;
  logic         trailer_space;
  logic [1:0]   trailer_count;
  logic         close_single;
  logic [1:0]   trailer_select;
  logic [1:0]   trailer_write;
  logic [255:0] trailer_data [2];
  logic         context_select;
  logic         context_write;
  logic [27:0]  context_low_data;
  logic [27:0]  context_high_data;
  logic [27:0]  context_low_read;
  logic [27:0]  context_high_read;
  logic [255:0] row_read [2];
  logic         trailer_push;
  logic [31:0]  closing_lba;

  assign queue_busy = queue_count != 3'd0;
  assign trailer_space = trailer_count < 2'd2;
  assign close_single = (head.slots == 3'd1) & head.close_piece;
  assign closing_lba = {context_high_read[3:0], context_low_read};

  // LBA + 1 in two halves with a selected carry, to keep the increment
  // between the context read and the write-back short.
  logic [31:0] next_lba;
  logic [15:0] low_increment;
  logic [15:0] high_increment;

  assign low_increment = closing_lba[15:0] + 16'd1;
  assign high_increment = closing_lba[31:16] + 16'd1;
  assign next_lba = {(&closing_lba[15:0]) ? high_increment : closing_lba[31:16], low_increment};

  always_comb begin
    queue_pop = 1'b0;
    trailer_select = '0;
    trailer_write = '0;
    trailer_data[0] = {128'd0, write_word};
    trailer_data[1] = {128'd0, write_word};
    context_select = 1'b0;
    context_write = 1'b0;
    context_low_data = head.tag[27:0];
    context_high_data = {8'd0, head.tuple[15:0], head.tag[31:28]};
    trailer_push = 1'b0;
    if (queue_busy) begin
      case (head.kind)
        EVENT_SETUP: begin
          context_select = 1'b1;
          context_write = 1'b1;
          queue_pop = 1'b1;
        end
        EVENT_SLOT: begin
          if (!head.write_slot[0]) begin
            trailer_select[head.write_slot[1]] = 1'b1;
            trailer_write[head.write_slot[1]] = 1'b1;
            queue_pop = 1'b1;
          end else if (!second) begin
            trailer_select[head.write_slot[1]] = 1'b1;
          end else begin
            trailer_select[head.write_slot[1]] = 1'b1;
            trailer_write[head.write_slot[1]] = 1'b1;
            trailer_data[head.write_slot[1]] = {write_word, row_read[head.write_slot[1]][127:0]};
            queue_pop = 1'b1;
          end
        end
        default: begin
          if (!second) begin
            if (trailer_space) begin
              trailer_select = close_single ? 2'b00 : 2'b11;
              context_select = 1'b1;
            end
          end else begin
            trailer_push = 1'b1;
            context_select = 1'b1;
            context_write = 1'b1;
            context_low_data = next_lba[27:0];
            context_high_data = {context_high_read[27:4], next_lba[31:28]};
            if (head.write) begin
              trailer_select[0] = 1'b1;
              trailer_write[0] = 1'b1;
            end
            queue_pop = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
    end else begin
      second <= queue_busy & ~queue_pop & ((head.kind == EVENT_SLOT) | ((head.kind == EVENT_CLOSE) & trailer_space));
    end
  end

  // MACROS
  for (genvar half = 0; half < 2; half++) begin : g_trailer
    cbp_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (trailer_select[half]),
      .we    (trailer_write[half]),
      .addr  (head.stream),
      .wdata (trailer_data[half]),
      .rdata (row_read[half])
    );
  end

  cbp_sram_64x28 u_context_low (
    .clk   (clk),
    .ce    (context_select),
    .we    (context_write),
    .addr  (head.stream),
    .wdata (context_low_data),
    .rdata (context_low_read)
  );

  cbp_sram_64x28 u_context_high (
    .clk   (clk),
    .ce    (context_select),
    .we    (context_write),
    .addr  (head.stream),
    .wdata (context_high_data),
    .rdata (context_high_read)
  );

  // CLOSING TRAILER
  logic [127:0] slot_word [4];

  always_comb begin
    slot_word[0] = row_read[0][127:0];
    slot_word[1] = row_read[0][255:128];
    slot_word[2] = row_read[1][127:0];
    slot_word[3] = row_read[1][255:128];
    for (int slot = 0; slot < 4; slot++) begin
      if (3'(slot) >= head.slots) begin
        slot_word[slot] = '0;
      end else if (head.close_piece & (3'(slot) + 3'd1 == head.slots)) begin
        slot_word[slot] = close_word;
      end
    end
  end

  // TRAILER QUEUE
  logic         trailer_slot_write;
  logic         trailer_slot_read;
  logic [1:0]   entry_valid;
  logic [255:0] entry_low [2];
  logic [255:0] entry_high [2];
  logic [31:0]  entry_lba [2];
  logic [15:0]  entry_apptag [2];

  assign trailer_count = 2'(entry_valid[0]) + 2'(entry_valid[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      trailer_slot_write <= 1'b0;
      trailer_slot_read <= 1'b0;
      entry_valid <= '0;
    end else begin
      if (trailer_push) begin
        trailer_slot_write <= ~trailer_slot_write;
        entry_valid[trailer_slot_write] <= 1'b1;
      end
      if (trailer_pop) begin
        trailer_slot_read <= ~trailer_slot_read;
        entry_valid[trailer_slot_read] <= 1'b0;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_trailer_entry
    logic entry_clk;

    cbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (trailer_push & (trailer_slot_write == 1'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [255:0] low;
    logic [255:0] high;
    logic [31:0]  lba;
    logic [15:0]  apptag;

    always_ff @(posedge entry_clk) begin
      low <= {slot_word[1], slot_word[0]};
      high <= {slot_word[3], slot_word[2]};
      lba <= closing_lba;
      apptag <= context_high_read[19:4];
    end

    assign entry_low[entry] = low;
    assign entry_high[entry] = high;
    assign entry_lba[entry] = lba;
    assign entry_apptag[entry] = apptag;
  end

  assign trailer_valid = entry_valid[trailer_slot_read];
  assign trailer_low = entry_low[trailer_slot_read];
  assign trailer_high = entry_high[trailer_slot_read];
  assign trailer_lba = entry_lba[trailer_slot_read];
  assign trailer_apptag = entry_apptag[trailer_slot_read];

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(event_valid & ~event_space));
      assert (!(trailer_push & (trailer_count == 2'd2)));
    end
  end

endmodule
