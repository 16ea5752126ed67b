// Readout lane: reads closing sectors from the store in row order and pads them.
module cbp_readout_lane #(
  parameter int NUM_STREAMS = 48
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_enable,

  // NEW SECTOR
  input  logic                            push,
  input  logic                            push_hold,      // rows from push_hold_row on are not yet written
  input  logic                            release_hold,
  input  logic [5:0]                      push_stream,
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

  // WRITES IN FLIGHT
  input  logic                            token_write,
  input  logic [5:0]                      token_stream,
  input  logic                            token_parity,
  input  logic [3:0]                      token_row,
  input  logic                            left_pending,
  input  logic [5:0]                      left_stream,
  input  logic                            left_parity,
  input  logic [3:0]                      left_row,
  input  logic                            read_access,
  input  logic [1:0]                      read_bank,
  input  logic                            store_write,
  input  logic [1:0]                      store_bank,
  input  logic [255:0]                    store_data,
  input  logic [5:0]                      store_stream,
  input  logic                            store_parity,
  input  logic [3:0]                      store_row,

  // STORE ACCESS
  output logic [1:0]                      lane_read,
  output logic [3:0]                      lane_bank,
  output logic [15:0]                     lane_address,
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
  logic       reading;
  logic       read_entry;
  logic [5:0] read_stream;
  logic       read_parity;
  logic [3:0] read_rows;
  logic [3:0] read_row;
  logic [2:0] read_ahead;
  logic       read_hold;
  logic [3:0] read_hold_row;
  logic [3:0] read_sequence;         // buffer sequence number of read_row
  logic [3:0] out_sequence;
  logic [3:0] eligible;
  logic [3:0] snoop_hit;
  logic       snoop;
  logic [1:0] snoop_offset;
  logic [3:0] taken;
  logic [1:0] port_offset [2];
  logic [2:0] advance;
  logic [3:0] read_next;
  logic [2:0] ahead_next;

  function automatic logic [1:0] row_bank(input logic [3:0] row);
    row_bank = 2'(row % 4'(BANKS));
  endfunction

  function automatic logic [7:0] row_address(input logic [5:0] stream, input logic [3:0] row);
    row_address = 8'(stream) * 8'(ROWS_PER_BANK) + 8'(row / 4'(BANKS));
  endfunction

  always_comb begin
    read_entry = 1'b0;
    reading = sector_valid[0] & (sector_read[0] < sector_rows[0]);
    if (!reading & sector_valid[1] & (sector_read[1] < sector_rows[1])) begin
      read_entry = 1'b1;
      reading = 1'b1;
    end
    read_stream = sector_stream[read_entry];
    read_parity = sector_parity[read_entry];
    read_rows = sector_rows[read_entry];
    read_row = sector_read[read_entry];
    read_ahead = sector_ahead[read_entry];
    read_hold = sector_hold[read_entry];
    read_hold_row = sector_hold_row[read_entry];

    // A row is eligible once no write to it waits in the token register or
    // in the leftover, its bank is free of the write path and its buffer
    // slot is free.
    for (int offset = 0; offset < 4; offset++) begin
      logic [4:0] row_wide;
      logic [3:0] row;
      logic       issued;
      logic       pending;
      row_wide = 5'(read_row) + 5'(offset);
      row = row_wide[3:0];
      issued = (offset > 0) ? read_ahead[offset - 1] : 1'b0;
      pending = (token_write & (token_stream == read_stream) & (token_parity == read_parity) & (token_row == row))
              | (left_pending & (left_stream == read_stream) & (left_parity == read_parity) & (left_row == row));
      snoop_hit[offset] = reading & ~issued & (row_wide < 5'(read_rows)) & store_write & (store_stream == read_stream) & (store_parity == read_parity) & (store_row == row)
                        & (4'(read_sequence + 4'(offset) - out_sequence) < 4'(DEPTH));
      eligible[offset] = reading & ~issued & (row_wide < 5'(read_rows)) & ~pending & ~(read_hold & (row >= read_hold_row))
                       & ~(store_write & (store_bank == row_bank(row)))
                       & ~(read_access & (read_bank == row_bank(row)))
                       & (4'(read_sequence + 4'(offset) - out_sequence) < 4'(DEPTH));
    end

    snoop = |snoop_hit;
    snoop_offset = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (snoop_hit[offset]) begin
        snoop_offset = 2'(offset);
      end
    end

    lane_read = '0;
    port_offset[0] = '0;
    port_offset[1] = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[offset]) begin
        port_offset[0] = 2'(offset);
        lane_read[0] = 1'b1;
      end
    end
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[offset] & lane_read[0] & (2'(offset) > port_offset[0]) & (row_bank(read_row + 4'(offset)) != row_bank(read_row + 4'(port_offset[0])))) begin
        port_offset[1] = 2'(offset);
        lane_read[1] = 1'b1;
      end
    end

    lane_bank = {row_bank(read_row + 4'(port_offset[1])), row_bank(read_row + 4'(port_offset[0]))};
    lane_address = {row_address(read_stream, read_row + 4'(port_offset[1])), row_address(read_stream, read_row + 4'(port_offset[0]))};

    taken = {read_ahead, 1'b0};
    if (lane_read[0]) begin
      taken[port_offset[0]] = 1'b1;
    end
    if (lane_read[1]) begin
      taken[port_offset[1]] = 1'b1;
    end
    if (snoop) begin
      taken[snoop_offset] = 1'b1;
    end
    advance = '0;
    for (int offset = 0; offset < 4; offset++) begin
      if (taken[offset] & (advance == 3'(offset))) begin
        advance = 3'(offset + 1);
      end
    end
    read_next = read_row + 4'(advance);
    ahead_next = 3'(taken >> (advance + 3'd1));
    if (advance == 3'd0) begin
      ahead_next = taken[3:1];
    end

    for (int entry = 0; entry < 2; entry++) begin
      done_rows[4*entry +: 4] = (reading & (read_entry == 1'(entry))) ? read_next : sector_read[entry];
    end
  end

  // ROW BUFFER
  logic [255:0]     buffer_data [DEPTH];
  logic [DEPTH-1:0] buffer_ready;
  logic [1:0]       return_valid;
  logic [2:0]       return_slot [2];
  logic [1:0]       return_bank [2];
  logic [2:0]       snoop_slot;
  logic             buffer_pop;

  assign snoop_slot = 3'(read_sequence + 4'(snoop_offset));

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= lane_read;
    end
  end

  always_ff @(posedge clk) begin
    return_slot[0] <= 3'(read_sequence + 4'(port_offset[0]));
    return_slot[1] <= 3'(read_sequence + 4'(port_offset[1]));
    return_bank[0] <= lane_bank[1:0];
    return_bank[1] <= lane_bank[3:2];
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_buffer
    logic         load_snoop;
    logic [1:0]   load_return;
    logic         slot_clk;
    logic [255:0] slot_in;
    logic [255:0] data;

    assign load_snoop = snoop & (snoop_slot == 3'(slot));
    assign load_return[0] = return_valid[0] & (return_slot[0] == 3'(slot));
    assign load_return[1] = return_valid[1] & (return_slot[1] == 3'(slot));

    always_comb begin
      slot_in = store_data;
      if (load_return[0]) begin
        slot_in = bank_read_data[256*return_bank[0] +: 256];
      end else if (load_return[1]) begin
        slot_in = bank_read_data[256*return_bank[1] +: 256];
      end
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
  logic [1:0]   bypass_return;
  logic         bypass_snoop;
  logic         head_available;
  logic [255:0] head_data;

  assign bypass_return[0] = return_valid[0] & (return_slot[0] == out_sequence[2:0]);
  assign bypass_return[1] = return_valid[1] & (return_slot[1] == out_sequence[2:0]);
  assign bypass_snoop = snoop & (snoop_slot == out_sequence[2:0]) & ~buffer_ready[out_sequence[2:0]];
  assign head_available = buffer_ready[out_sequence[2:0]] | (|bypass_return) | bypass_snoop;

  always_comb begin
    head_data = buffer_data[out_sequence[2:0]];
    if (bypass_return[0]) begin
      head_data = bank_read_data[256*return_bank[0] +: 256];
    end else if (bypass_return[1]) begin
      head_data = bank_read_data[256*return_bank[1] +: 256];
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
  always_ff @(posedge clk) begin
    if (rst) begin
      sector_valid <= '0;
      sector_hold <= '0;
    end else begin
      if (release_hold) begin
        sector_hold <= '0;
      end
      if (reading) begin
        sector_read[read_entry] <= read_next;
        sector_ahead[read_entry] <= ahead_next;
      end
      if (retire) begin
        sector_valid[0] <= sector_valid[1];
        sector_stream[0] <= sector_stream[1];
        sector_parity[0] <= sector_parity[1];
        sector_rows[0] <= sector_rows[1];
        sector_tail[0] <= sector_tail[1];
        sector_read[0] <= (reading & read_entry) ? read_next : sector_read[1];
        sector_ahead[0] <= (reading & read_entry) ? ahead_next : sector_ahead[1];
        sector_hold[0] <= sector_hold[1] & ~release_hold;
        sector_hold_row[0] <= sector_hold_row[1];
        sector_hold[1] <= 1'b0;
        sector_valid[1] <= 1'b0;
      end
      if (push) begin
        if (retire ? ~sector_valid[1] : ~sector_valid[0]) begin
          sector_valid[0] <= 1'b1;
          sector_stream[0] <= push_stream;
          sector_parity[0] <= push_parity;
          sector_rows[0] <= push_rows;
          sector_tail[0] <= push_tail;
          sector_read[0] <= '0;
          sector_ahead[0] <= '0;
          sector_hold[0] <= push_hold;
          sector_hold_row[0] <= push_hold_row;
        end else begin
          sector_valid[1] <= 1'b1;
          sector_stream[1] <= push_stream;
          sector_parity[1] <= push_parity;
          sector_rows[1] <= push_rows;
          sector_tail[1] <= push_tail;
          sector_read[1] <= '0;
          sector_ahead[1] <= '0;
          sector_hold[1] <= push_hold;
          sector_hold_row[1] <= push_hold_row;
        end
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push & sector_valid[1] & ~retire));
      assert (4'(read_sequence - out_sequence) <= 4'(DEPTH));
    end
  end

endmodule
