// Readout lane: reads closing sectors from the store in row order and pads them.
module cbp_readout_lane #(
  parameter int NUM_STREAMS = 64
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_enable,

  // NEW SECTOR
  input  logic                            push,
  input  logic                            push_hold,      // rows from push_hold_row on are not yet written
  input  logic                            release_hold,
  input  logic [5:0]                      push_stream,
  input  logic [7:0]                      push_base,      // store address of row 0
  input  logic                            push_parity,
  input  logic [3:0]                      push_rows,
  input  logic [3:0]                      push_hold_row,
  input  logic [4:0]                      push_tail,
  output logic                            space,

  // SECTORS HELD, FOR THE ROW HAZARD
  output logic [1:0]                      busy,
  output logic [11:0]                     busy_stream,
  output logic [1:0]                      busy_parity,
  output logic [7:0]                      busy_rows,
  output logic [7:0]                      done_rows,
  output logic                            window_valid,   // an entry is being read
  output logic                            window_entry,
  output logic [3:0]                      window_row,     // its first unread row
  output logic [3:0]                      window_space,   // rows at offsets 0 to 3 have a buffer slot

  // WRITES IN FLIGHT
  input  logic                            token_write,
  input  logic [5:0]                      token_stream,
  input  logic                            token_parity,
  input  logic [13:0]                     token_row_hot,
  input  logic                            left_pending,
  input  logic [5:0]                      left_stream,
  input  logic                            left_parity,
  input  logic [13:0]                     left_row_hot,
  input  logic                            left_move,
  input  logic [5:0]                      left_new_stream,
  input  logic                            left_new_parity,
  input  logic [NUM_STREAMS/16-1:0]       read_banks,
  input  logic                            store_write,
  input  logic [NUM_STREAMS/16-1:0]       store_banks,
  input  logic [255:0]                    store_data,
  input  logic [5:0]                      store_stream,
  input  logic                            store_parity,
  input  logic [3:0]                      store_row,

  // STORE ACCESS
  output logic [NUM_STREAMS/16-1:0]       lane_access,     // one bit a bank
  output logic [8*(NUM_STREAMS/16)-1:0]   lane_address,    // one address a bank
  input  logic [256*(NUM_STREAMS/16)-1:0] bank_read_data,

  // LANE REGISTER
  output logic                            out_valid,
  output logic [1:0]                      out_tag,        // {last row, first row}
  output logic [255:0]                    out_data
);

  localparam int BANKS = NUM_STREAMS / 16;
  localparam int ROWS_PER_BANK = cbp_pkg::rows_per_bank(BANKS);
  localparam int DEPTH = 8;

  // SECTOR QUEUE
  logic [1:0] sector_valid;
  logic [5:0] sector_stream [2];
  logic       sector_parity [2];
  logic [3:0] sector_rows [2];
  logic [4:0] sector_tail [2];
  logic [7:0] sector_base [2];       // store address of row 0
  logic [3:0] sector_read [2];       // rows below this one are read or captured
  logic [2:0] sector_ahead [2];      // rows read beyond it, one bit a row
  logic [1:0] sector_hold;
  logic [3:0] sector_hold_row [2];

  assign space = ~sector_valid[1];

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      busy[entry] = sector_valid[entry];
      busy_stream[6*entry +: 6] = sector_stream[entry];
      busy_parity[entry] = sector_parity[entry];
      busy_rows[4*entry +: 4] = sector_rows[entry];
    end
  end

  // READ SCHEDULE
  // The lane reads two rows a cycle in banks the write path leaves free. It
  // may take a row up to three places ahead of the first unread one, so a
  // bank held by the write path for several cycles delays only that row.
  // The sector being read, its rows and their addresses are prepared in the
  // cycle before (the view), so that only the checks against the write path
  // and the choice of ports lie between the flops and the store macros.
  logic       reading;
  logic       read_entry;
  logic       read_hold;
  logic [3:0] read_sequence;         // buffer sequence number of the first unread row
  logic [3:0] out_sequence;
  logic [3:0] eligible;
  logic [3:0] snoop_hit;
  logic [3:0] capture_hit;
  logic       capture;
  logic [1:0] capture_offset;
  logic       snoop;
  logic [1:0] snoop_offset;
  logic [3:0] taken;
  logic [1:0] port_offset [2];
  logic [1:0] port_bank [2];
  logic [1:0] lane_read;
  logic [2:0] advance;
  logic [4:0] advance_hot;           // one-hot form of the advance
  logic [3:0] read_next;
  logic [2:0] ahead_next;
  logic [3:0] select [2];

  logic [1:0] entry_open;
  logic [5:0] view_stream;
  logic       view_parity;
  logic [3:0] view_row;
  logic [15:0] view_row_hot;         // view_row as one bit of sixteen
  logic [2:0] view_ahead;
  logic [BANKS-1:0] view_first_bank; // bank of the first unread row, one bit a bank
  logic [7:0] view_first_address;    // its address
  logic [3:0] view_rows_left;        // unread rows of the sector
  logic [4:0] view_hold_gap;         // held row less the first unread row, signed
  logic [3:0] view_space;            // the row's buffer slot is free
  logic [1:0] view_bank [4];
  logic [BANKS-1:0] view_bank_hot [4];
  logic [3:0] view_same_bank [4];    // bit j: the row at offset j shares the bank
  logic [7:0] view_address [4];
  logic [3:0] view_in_sector;        // the row is below the sector's row count
  logic [3:0] view_above_hold;       // the row is at or beyond the held row

  function automatic logic [1:0] row_bank(input logic [3:0] row);
    row_bank = 2'(row % 4'(BANKS));
  endfunction


  assign reading = |entry_open;
  assign read_entry = ~entry_open[0];
  assign read_hold = sector_hold[read_entry];

  // Rows at the four offsets, from the first unread row.
  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      logic [2:0] step_up;
      step_up = '0;
      view_bank[offset] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        view_bank_hot[offset][(bank + offset) % BANKS] = view_first_bank[bank];
        if (view_first_bank[bank]) begin
          view_bank[offset] = view_bank[offset] | 2'((bank + offset) % BANKS);
          step_up = step_up | 3'((bank + offset) / BANKS);
        end
      end
      for (int other = 0; other < 4; other++) begin
        view_same_bank[offset][other] = ((offset - other) % BANKS) == 0;
      end
      view_address[offset] = view_first_address + 8'(step_up);
    end
  end

  always_comb begin
    // A row is eligible once no write to it waits in the token register or
    // in the leftover, its bank is free of the write path and its buffer
    // slot is free.
    for (int offset = 0; offset < 4; offset++) begin
      logic issued;
      logic pending;
      logic same_token;
      logic same_left;
      logic same_merge;
      issued = (offset > 0) ? view_ahead[offset - 1] : 1'b0;
      same_token = (token_stream == view_stream) & (token_parity == view_parity) & (|(16'(token_row_hot) & (view_row_hot << offset)));
      same_left = left_view_same & (|(16'(left_row_hot) & (view_row_hot << offset)));
      same_merge = (store_stream == view_stream) & (|((16'd1 << store_row) & (view_row_hot << offset)));
      pending = (token_write & same_token) | (left_pending & same_left);
      snoop_hit[offset] = reading & ~issued & view_in_sector[offset] & store_write & same_merge & (store_parity == view_parity) & view_space[offset];
      capture_hit[offset] = reading & ~issued & view_in_sector[offset] & store_write & same_merge & (store_parity != view_parity) & view_space[offset];
      eligible[offset] = reading & ~issued & view_in_sector[offset] & ~pending & ~(read_hold & view_above_hold[offset])
                       & ~(|(store_banks & view_bank_hot[offset]))
                       & ~(|(read_banks & view_bank_hot[offset]))
                       & view_space[offset];
    end

    snoop = |snoop_hit;
    snoop_offset = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (snoop_hit[offset]) begin
        snoop_offset = 2'(offset);
      end
    end

    // A write of the next sector's row returns the old word from its bank,
    // which is the row the lane still needs, so the lane takes it from there.
    capture = |capture_hit;
    capture_offset = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (capture_hit[offset]) begin
        capture_offset = 2'(offset);
      end
    end

    // Port 0 takes the first eligible row, port 1 the next one in another bank.
    select[0] = '0;
    select[1] = '0;
    for (int offset = 0; offset < 4; offset++) begin
      select[0][offset] = eligible[offset] & ~(|(eligible & ((4'd1 << offset) - 4'd1)));
    end
    for (int offset = 1; offset < 4; offset++) begin
      logic other_bank;
      logic lower_taken;
      other_bank = 1'b1;
      for (int first = 0; first < offset; first++) begin
        if (select[0][first] & view_same_bank[offset][first]) begin
          other_bank = 1'b0;
        end
      end
      lower_taken = 1'b0;
      for (int below = 1; below < offset; below++) begin
        if (select[1][below]) begin
          lower_taken = 1'b1;
        end
      end
      select[1][offset] = eligible[offset] & (|(select[0] & ((4'd1 << offset) - 4'd1))) & other_bank & ~lower_taken;
    end

    // The store sees one request a bank, made straight from the offsets.
    lane_read = {|select[1], |select[0]};
    port_offset[0] = '0;
    port_offset[1] = '0;
    port_bank[0] = '0;
    port_bank[1] = '0;
    for (int offset = 0; offset < 4; offset++) begin
      if (select[0][offset]) begin
        port_offset[0] = 2'(offset);
        port_bank[0] = view_bank[offset];
      end
      if (select[1][offset]) begin
        port_offset[1] = 2'(offset);
        port_bank[1] = view_bank[offset];
      end
    end
    lane_access = '0;
    lane_address = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int offset = 0; offset < 4; offset++) begin
        if ((select[0][offset] | select[1][offset]) & view_bank_hot[offset][bank]) begin
          lane_access[bank] = 1'b1;
          lane_address[8*bank +: 8] = lane_address[8*bank +: 8] | view_address[offset];
        end
      end
    end

    taken = {view_ahead, 1'b0};
    if (lane_read[0]) begin
      taken[port_offset[0]] = 1'b1;
    end
    if (lane_read[1]) begin
      taken[port_offset[1]] = 1'b1;
    end
    if (snoop) begin
      taken[snoop_offset] = 1'b1;
    end
    if (capture) begin
      taken[capture_offset] = 1'b1;
    end
    // The first unread row moves past the rows taken without a gap. Every
    // result of the advance is an AND-OR of values made from flops.
    for (int step = 0; step < 5; step++) begin
      logic run;
      run = 1'b1;
      for (int offset = 0; offset < step; offset++) begin
        run = run & taken[offset];
      end
      advance_hot[step] = run & ((step == 4) | ~taken[step % 4]);
    end
    advance = '0;
    read_next = '0;
    ahead_next = '0;
    for (int step = 0; step < 5; step++) begin
      advance = advance | ({3{advance_hot[step]}} & 3'(step));
      read_next = read_next | ({4{advance_hot[step]}} & (view_row + 4'(step)));
      ahead_next = ahead_next | ({3{advance_hot[step]}} & 3'(taken >> (step + 1)));
    end

    // The hazard check sees the rows read before this cycle only, which
    // keeps the lane's read schedule off the scheduler's issue path.
    for (int entry = 0; entry < 2; entry++) begin
      done_rows[4*entry +: 4] = sector_read[entry];
    end
  end

  assign window_valid = reading;
  assign window_entry = read_entry;
  assign window_row = view_row;
  assign window_space = view_space & view_in_sector;

  // ROW BUFFER
  logic [255:0]     buffer_data [DEPTH];
  logic [DEPTH-1:0] buffer_ready;
  logic [2:0]       return_valid;       // ports 0 and 1, then a capture
  logic [2:0]       return_slot [3];
  logic [1:0]       return_bank [3];
  logic [1:0]       capture_bank;
  logic             buffer_pop;

  // Buffer slot of each offset, from flops, so that a snooped row reaches
  // its slot and the bypass without the offset encoder. At most one offset
  // can hit, because the merge register holds one row.
  logic [3:0] offset_at_slot [DEPTH];
  logic [3:0] offset_at_head;

  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        offset_at_slot[slot][offset] = 3'(read_sequence + 4'(offset)) == 3'(slot);
      end
      offset_at_head[offset] = 3'(read_sequence + 4'(offset)) == out_sequence[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {capture, lane_read};
    end
  end

  always_ff @(posedge clk) begin
    return_slot[0] <= 3'(read_sequence + 4'(port_offset[0]));
    return_slot[1] <= 3'(read_sequence + 4'(port_offset[1]));
    return_bank[0] <= port_bank[0];
    return_bank[1] <= port_bank[1];
    return_slot[2] <= 3'(read_sequence + 4'(capture_offset));
    return_bank[2] <= capture_bank;
  end

  always_comb begin
    capture_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (store_banks[bank]) begin
        capture_bank = 2'(bank);
      end
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_buffer
    logic         load_snoop;
    logic [2:0]   load_return;
    logic         slot_clk;
    logic [255:0] slot_in;
    logic [255:0] data;

    assign load_snoop = |(snoop_hit & offset_at_slot[slot]);
    assign load_return[0] = return_valid[0] & (return_slot[0] == 3'(slot));
    assign load_return[1] = return_valid[1] & (return_slot[1] == 3'(slot));
    assign load_return[2] = return_valid[2] & (return_slot[2] == 3'(slot));

    // The bank is chosen first, so each slot has one wide multiplexer.
    logic [1:0] slot_bank;

    always_comb begin
      slot_bank = return_bank[2];
      if (load_return[0]) begin
        slot_bank = return_bank[0];
      end else if (load_return[1]) begin
        slot_bank = return_bank[1];
      end
      slot_in = (|load_return) ? bank_read_data[256*slot_bank +: 256] : store_data;
    end

    cbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_snoop | (|load_return)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= slot_in;
    end

    assign buffer_data[slot] = data;

    // A row that is emitted in the cycle its data arrives is not kept.
    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_ready[slot] <= 1'b0;
      end else if (buffer_pop & (out_sequence[2:0] == 3'(slot))) begin
        buffer_ready[slot] <= 1'b0;
      end else if (load_snoop | (|load_return)) begin
        buffer_ready[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sequence <= '0;
      out_sequence <= '0;
    end else begin
      read_sequence <= read_sequence + 4'(advance);
      out_sequence <= out_sequence + 4'(buffer_pop);
    end
  end

  // OUTPUT SCHEDULE
  logic [3:0] out_row;
  logic [1:0] gap;
  logic       emit;
  logic       retire;
  logic       payload_row;
  logic [255:0] row_data;

  // ROW BYPASS
  // A row arriving from the store or the merge register for the buffer head
  // goes straight to the lane register.
  logic [2:0]   bypass_return;
  logic         bypass_snoop;
  logic         head_available;
  logic [255:0] head_data;

  assign bypass_return[0] = return_valid[0] & (return_slot[0] == out_sequence[2:0]);
  assign bypass_return[1] = return_valid[1] & (return_slot[1] == out_sequence[2:0]);
  assign bypass_return[2] = return_valid[2] & (return_slot[2] == out_sequence[2:0]);
  assign bypass_snoop = (|(snoop_hit & offset_at_head)) & ~buffer_ready[out_sequence[2:0]];
  assign head_available = buffer_ready[out_sequence[2:0]] | (|bypass_return) | bypass_snoop;

  logic [1:0] head_bank;

  always_comb begin
    head_bank = return_bank[2];
    if (bypass_return[0]) begin
      head_bank = return_bank[0];
    end else if (bypass_return[1]) begin
      head_bank = return_bank[1];
    end
    head_data = buffer_data[out_sequence[2:0]];
    if (|bypass_return) begin
      head_data = bank_read_data[256*head_bank +: 256];
    end else if (bypass_snoop) begin
      head_data = store_data;
    end
  end

  assign payload_row = out_row < sector_rows[0];
  assign emit = sector_valid[0] & (gap == 2'd0) & (~payload_row | head_available);
  assign buffer_pop = emit & payload_row;
  assign retire = sector_valid[0] & (gap == 2'd1);

  always_comb begin
    row_data = '0;
    if (payload_row) begin
      row_data = head_data;
      if ((out_row + 4'd1 == sector_rows[0]) & (sector_tail[0] != 5'd0)) begin
        for (int lane = 0; lane < 32; lane++) begin
          if (5'(lane) >= sector_tail[0]) begin
            row_data[8*lane +: 8] = 8'h00;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_row <= '0;
      gap <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit;
      if (emit) begin
        out_row <= out_row + 4'd1;
        if (out_row == 4'd13) begin
          out_row <= '0;
          gap <= 2'd2;
        end
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  logic out_clk;

  cbp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= row_data;
    out_tag <= {out_row == 4'd13, out_row == 4'd0};
  end

  // QUEUE UPDATE
  logic [1:0] valid_next;
  logic [1:0] hold_next;
  logic [5:0] stream_next [2];
  logic       parity_next [2];
  logic [3:0] rows_next [2];
  logic [4:0] tail_next [2];
  logic [7:0] base_next [2];
  logic [3:0] read_after [2];
  logic [2:0] ahead_after [2];
  logic [3:0] hold_row_next [2];


  always_comb begin
    valid_next = sector_valid;
    hold_next = release_hold ? 2'b00 : sector_hold;
    for (int entry = 0; entry < 2; entry++) begin
      stream_next[entry] = sector_stream[entry];
      parity_next[entry] = sector_parity[entry];
      rows_next[entry] = sector_rows[entry];
      tail_next[entry] = sector_tail[entry];
      base_next[entry] = sector_base[entry];
      read_after[entry] = sector_read[entry];
      ahead_after[entry] = sector_ahead[entry];
      hold_row_next[entry] = sector_hold_row[entry];
    end
    if (reading) begin
      read_after[read_entry] = read_next;
      ahead_after[read_entry] = ahead_next;
    end
    if (retire) begin
      valid_next[0] = sector_valid[1];
      stream_next[0] = sector_stream[1];
      parity_next[0] = sector_parity[1];
      rows_next[0] = sector_rows[1];
      tail_next[0] = sector_tail[1];
      base_next[0] = sector_base[1];
      read_after[0] = read_after[1];
      ahead_after[0] = ahead_after[1];
      hold_next[0] = hold_next[1];
      hold_row_next[0] = sector_hold_row[1];
      valid_next[1] = 1'b0;
      hold_next[1] = 1'b0;
    end
    if (push) begin
      if (retire ? ~sector_valid[1] : ~sector_valid[0]) begin
        valid_next[0] = 1'b1;
        stream_next[0] = push_stream;
        parity_next[0] = push_parity;
        rows_next[0] = push_rows;
        tail_next[0] = push_tail;
        base_next[0] = push_base;
        read_after[0] = '0;
        ahead_after[0] = '0;
        hold_next[0] = push_hold;
        hold_row_next[0] = push_hold_row;
      end else begin
        valid_next[1] = 1'b1;
        stream_next[1] = push_stream;
        parity_next[1] = push_parity;
        rows_next[1] = push_rows;
        tail_next[1] = push_tail;
        base_next[1] = push_base;
        read_after[1] = '0;
        ahead_after[1] = '0;
        hold_next[1] = push_hold;
        hold_row_next[1] = push_hold_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sector_valid <= '0;
      sector_hold <= '0;
    end else begin
      sector_valid <= valid_next;
      sector_hold <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      sector_stream[entry] <= stream_next[entry];
      sector_parity[entry] <= parity_next[entry];
      sector_rows[entry] <= rows_next[entry];
      sector_tail[entry] <= tail_next[entry];
      sector_base[entry] <= base_next[entry];
      sector_read[entry] <= read_after[entry];
      sector_ahead[entry] <= ahead_after[entry];
      sector_hold_row[entry] <= hold_row_next[entry];
    end
  end

  // VIEW OF THE NEXT CYCLE
  // While the sector being read stays open, the next view is the present
  // one moved on by this cycle's advance, and every possible move is made
  // from flops beforehand. Another sector is always taken up at its row 0,
  // because only the sector being read has rows read, so its view does not
  // depend on the advance. That sector is the waiting entry 1 when both
  // entries are open, and otherwise the one pushed in this cycle, so the
  // push enters the view only at its last multiplexer. The buffer check
  // uses this cycle's output sequence, so it may hold a row back one cycle
  // longer than needed.
  logic [3:0] step_space [5];
  logic [3:0] moved_space;
  logic [BANKS-1:0] moved_bank;
  logic [7:0] moved_address;
  logic [3:0] moved_rows_left;
  logic [4:0] moved_hold_gap;
  logic [3:0] moved_in_sector;
  logic [3:0] moved_above_hold;
  logic [15:0] moved_row_hot;
  logic [1:0] open_next;
  logic [1:0] open_before;           // open entries after this cycle's reads
  logic [1:0] open_kept;             // open entries after this cycle, leaving out the push
  logic       push_entry;            // entry that takes a push
  logic       waiting_open;          // entry 1 is open while entry 0 is read
  logic       stay;

  assign waiting_open = entry_open == 2'b11;

  // Each step's candidate already holds the choice between moving on and
  // taking up a fresh sector, so the advance selects only once.
  logic [4:0] stay_at;
  logic [5:0] fresh_stream;
  logic       fresh_parity;
  logic [7:0] fresh_address;
  logic [3:0] fresh_rows;
  logic [3:0] fresh_hold_row;
  logic [3:0] fresh_in_sector;
  logic [3:0] fresh_above_hold;
  logic [5:0] stream_next_view;
  logic       parity_next_view;
  logic [3:0] row_next_view;
  logic [2:0] ahead_next_view;

  always_comb begin
    fresh_stream = waiting_open ? sector_stream[1] : push_stream;
    fresh_parity = waiting_open ? sector_parity[1] : push_parity;
    fresh_address = waiting_open ? sector_base[1] : push_base;
    fresh_rows = waiting_open ? sector_rows[1] : push_rows;
    fresh_hold_row = waiting_open ? sector_hold_row[1] : push_hold_row;
    for (int offset = 0; offset < 4; offset++) begin
      fresh_in_sector[offset] = 4'(offset) < fresh_rows;
      fresh_above_hold[offset] = fresh_hold_row <= 4'(offset);
    end

    for (int step = 0; step < 5; step++) begin
      for (int offset = 0; offset < 4; offset++) begin
        step_space[step][offset] = 4'(read_sequence + 4'(step) + 4'(offset) - out_sequence) < 4'(DEPTH);
      end
      stay_at[step] = reading & (4'(step) < view_rows_left);
    end

    stay = |(advance_hot & stay_at);
    moved_space = '0;
    moved_bank = '0;
    moved_address = '0;
    moved_rows_left = '0;
    moved_hold_gap = '0;
    moved_in_sector = '0;
    moved_above_hold = '0;
    moved_row_hot = '0;
    stream_next_view = '0;
    parity_next_view = '0;
    row_next_view = '0;
    ahead_next_view = '0;
    for (int step = 0; step < 5; step++) begin
      logic [BANKS-1:0] bank_hot;
      logic [2:0]       step_up;
      logic [BANKS-1:0] bank_pick;
      logic [7:0]       address_pick;
      logic [3:0]       rows_pick;
      logic [4:0]       gap_pick;
      logic [3:0]       in_sector_pick;
      logic [3:0]       above_hold_pick;
      logic [15:0]      row_hot_pick;
      step_up = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_hot[(bank + step) % BANKS] = view_first_bank[bank];
        if (view_first_bank[bank]) begin
          step_up = step_up | 3'((bank + step) / BANKS);
        end
      end
      for (int offset = 0; offset < 4; offset++) begin
        in_sector_pick[offset] = 5'(offset + step) < 5'(view_rows_left);
        above_hold_pick[offset] = $signed(view_hold_gap) <= $signed(5'(offset + step));
      end
      bank_pick = bank_hot;
      address_pick = view_first_address + 8'(step_up);
      rows_pick = view_rows_left - 4'(step);
      gap_pick = view_hold_gap - 5'(step);
      row_hot_pick = view_row_hot << step;
      if (!stay_at[step]) begin
        bank_pick = BANKS'(1);
        address_pick = fresh_address;
        rows_pick = fresh_rows;
        gap_pick = 5'(fresh_hold_row);
        in_sector_pick = fresh_in_sector;
        above_hold_pick = fresh_above_hold;
        row_hot_pick = 16'd1;
      end
      moved_space = moved_space | ({4{advance_hot[step]}} & step_space[step]);
      moved_bank = moved_bank | ({BANKS{advance_hot[step]}} & bank_pick);
      moved_address = moved_address | ({8{advance_hot[step]}} & address_pick);
      moved_rows_left = moved_rows_left | ({4{advance_hot[step]}} & rows_pick);
      moved_hold_gap = moved_hold_gap | ({5{advance_hot[step]}} & gap_pick);
      moved_in_sector = moved_in_sector | ({4{advance_hot[step]}} & in_sector_pick);
      moved_above_hold = moved_above_hold | ({4{advance_hot[step]}} & above_hold_pick);
      moved_row_hot = moved_row_hot | ({16{advance_hot[step]}} & row_hot_pick);
      stream_next_view = stream_next_view | ({6{advance_hot[step]}} & (stay_at[step] ? view_stream : fresh_stream));
      parity_next_view = parity_next_view | (advance_hot[step] & (stay_at[step] ? view_parity : fresh_parity));
      row_next_view = row_next_view | ({4{advance_hot[step] & stay_at[step]}} & (view_row + 4'(step)));
      ahead_next_view = ahead_next_view | ({3{advance_hot[step] & stay_at[step]}} & 3'(taken >> (step + 1)));
    end

    // Only the sector being read changes its open state, and it stays open
    // exactly when the view stays with it.
    for (int entry = 0; entry < 2; entry++) begin
      open_before[entry] = (reading & (read_entry == 1'(entry))) ? stay : entry_open[entry];
    end
    open_kept[0] = retire ? open_before[1] : open_before[0];
    open_kept[1] = ~retire & open_before[1];
    push_entry = retire ? sector_valid[1] : sector_valid[0];
    for (int entry = 0; entry < 2; entry++) begin
      open_next[entry] = open_kept[entry] | (push & (push_entry == 1'(entry)) & (push_rows != 4'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_open <= '0;
    end else begin
      entry_open <= open_next;
    end
  end

  // The leftover's stream and parity are matched against the view a cycle
  // ahead, for each way either can move, to keep the compare out of the
  // read schedule.
  logic       left_view_same;
  logic [5:0] view_next_stream [3];
  logic       view_next_parity [3];
  logic [2:0] view_match_kept;
  logic [2:0] view_match_moved;

  always_comb begin
    view_next_stream[0] = view_stream;
    view_next_parity[0] = view_parity;
    view_next_stream[1] = sector_stream[1];
    view_next_parity[1] = sector_parity[1];
    view_next_stream[2] = push_stream;
    view_next_parity[2] = push_parity;
    for (int choice = 0; choice < 3; choice++) begin
      view_match_kept[choice] = (left_stream == view_next_stream[choice]) & (left_parity == view_next_parity[choice]);
      view_match_moved[choice] = (left_new_stream == view_next_stream[choice]) & (left_new_parity == view_next_parity[choice]);
    end
  end

  always_ff @(posedge clk) begin
    if (stay) begin
      left_view_same <= left_move ? view_match_moved[0] : view_match_kept[0];
    end else if (waiting_open) begin
      left_view_same <= left_move ? view_match_moved[1] : view_match_kept[1];
    end else begin
      left_view_same <= left_move ? view_match_moved[2] : view_match_kept[2];
    end
  end

  always_ff @(posedge clk) begin
    view_space <= moved_space;
    view_stream <= stream_next_view;
    view_parity <= parity_next_view;
    view_row <= row_next_view;
    view_row_hot <= moved_row_hot;
    view_ahead <= ahead_next_view;
    view_first_bank <= moved_bank;
    view_first_address <= moved_address;
    view_rows_left <= moved_rows_left;
    view_hold_gap <= moved_hold_gap;
    view_in_sector <= moved_in_sector;
    view_above_hold <= moved_above_hold;
  end

  // INVARIANTS
  // Row hazard: a row of a stream's next sector is never written while the
  // same row of the sector before it is still to be read, unless the lane
  // takes the old word returned by that write.
  logic [1:0] row_overwritten;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      logic [4:0] beyond;
      logic       read_ahead;
      beyond = 5'(store_row) - 5'(sector_read[entry]);
      read_ahead = (beyond >= 5'd1) & (beyond <= 5'd3) & sector_ahead[entry][2'(beyond - 5'd1)];
      row_overwritten[entry] = store_write & sector_valid[entry] & (store_stream == sector_stream[entry]) & (store_parity != sector_parity[entry])
                             & (store_row < sector_rows[entry]) & (store_row >= sector_read[entry]) & ~read_ahead
                             & ~(capture & reading & (read_entry == 1'(entry)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (row_overwritten == 2'b00);
      assert (!(push & sector_valid[1] & ~retire));
      assert (!(&lane_read & (port_bank[0] == port_bank[1])));
      assert (!(~stay & waiting_open & ((sector_read[1] != 4'd0) | (sector_ahead[1] != 3'd0))));
      assert (!(~stay & ~waiting_open & (open_kept != 2'b00)));
      assert (4'(read_sequence - out_sequence) <= 4'(DEPTH));
    end
  end

endmodule
