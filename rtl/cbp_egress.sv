// Egress formatter: sector buffer, read-ahead FIFO and east skid in front of m_axis.
module cbp_egress (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         core_rst_n_pin,
  input  logic         test_enable,

  // Sector beats from the core
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic [63:0]  beat_pi,
  output logic         beat_sent,

  // AXI4-Stream master
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [63:0]  m_axis_tuser
);

  localparam int PI_DEPTH = 8;

  // Behind the skid, beats are kept in arrival order in three places: the
  // read-ahead FIFO holds the oldest, then the buffer SRAMs, then one even beat
  // waiting for its odd partner. Sectors are 16 beats, so arrival parity is
  // beat parity.

  // READ-AHEAD FIFO STATE
  // Bank 0 holds even beats and bank 1 odd beats, so a pair read from the
  // buffer lands as one entry in each bank.
  logic [1:0]   ahead_valid [2];
  logic [255:0] ahead_data [2][2];
  logic [1:0]   ahead_last;          // bank 1 only, beat 15 is odd
  logic [1:0]   ahead_write_slot;
  logic [1:0]   ahead_read_slot;
  logic         ahead_head_bank;
  logic [2:0]   ahead_count;
  logic         ahead_pop;
  logic         head_last;
  logic [255:0] head_data;
  logic [63:0]  head_user;

  // BUFFER STATE
  logic         input_odd;
  logic         even_valid;
  logic [255:0] even_data;
  logic [5:0]   buffer_write_address;
  logic [5:0]   buffer_read_address;
  logic [6:0]   buffer_pairs;
  logic [63:0]  pair_last;
  logic         read_pending;
  logic         read_pending_last;
  logic [255:0] even_read_data;
  logic [255:0] odd_read_data;

  // SKID STATE
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic [63:0]  skid_user;

  // ROUTING
  // The level is the FIFO fill after this cycle's pop plus a read in flight.
  // Reads and even bypass beats are allowed up to a level of two, which leaves
  // room for a pair in the following cycle without knowing that cycle's pop.
  logic [3:0] ahead_level;
  logic       ahead_room;
  logic       buffer_idle;
  logic       bypass_write;
  logic       even_load;
  logic       pair_write;
  logic       read_issue;

  assign ahead_level = 4'(ahead_count) + (read_pending ? 4'd2 : 4'd0) - 4'(ahead_pop);
  assign ahead_room = ahead_level <= 4'd2;
  assign buffer_idle = (buffer_pairs == 7'd0) & ~read_pending & ~even_valid;

  // An odd beat whose even partner took the bypass follows it, and the level
  // rule has kept a bank 1 entry free for it.
  assign bypass_write = beat_valid & (input_odd ? ~even_valid : (buffer_idle & ahead_room));
  assign even_load = beat_valid & ~input_odd & ~bypass_write;
  assign pair_write = beat_valid & input_odd & even_valid;
  assign read_issue = ~pair_write & (buffer_pairs != 7'd0) & ahead_room;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      input_odd <= 1'b0;
      even_valid <= 1'b0;
    end else begin
      if (beat_valid) begin
        input_odd <= ~input_odd;
      end
      if (even_load) begin
        even_valid <= 1'b1;
      end else if (pair_write) begin
        even_valid <= 1'b0;
      end
    end
  end

  // EVEN BEAT STAGING
  logic even_clk;

  cbp_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_load),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= beat_data;
  end

  // BUFFER SRAMS
  // Both macros share one address, so a pair write and a pair read can never
  // share a cycle. Writes win, and a read waits for the next free cycle.
  logic [5:0] buffer_address;

  assign buffer_address = pair_write ? buffer_write_address : buffer_read_address;

  cbp_sram_64x256 u_even_sram (
    .clk   (clk),
    .ce    (pair_write | read_issue),
    .we    (pair_write),
    .addr  (buffer_address),
    .wdata (even_data),
    .rdata (even_read_data)
  );

  cbp_sram_64x256 u_odd_sram (
    .clk   (clk),
    .ce    (pair_write | read_issue),
    .we    (pair_write),
    .addr  (buffer_address),
    .wdata (beat_data),
    .rdata (odd_read_data)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_write_address <= '0;
      buffer_read_address <= '0;
      buffer_pairs <= '0;
      read_pending <= 1'b0;
    end else begin
      if (pair_write) begin
        buffer_write_address <= buffer_write_address + 6'd1;
      end
      if (read_issue) begin
        buffer_read_address <= buffer_read_address + 6'd1;
      end
      buffer_pairs <= buffer_pairs + 7'(pair_write) - 7'(read_issue);
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_write) begin
      pair_last[buffer_write_address] <= beat_last;
    end
    if (read_issue) begin
      read_pending_last <= pair_last[buffer_read_address];
    end
  end

  // READ-AHEAD FIFO
  logic [1:0] bank_write;

  assign bank_write[0] = read_pending | (bypass_write & ~input_odd);
  assign bank_write[1] = read_pending | (bypass_write & input_odd);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic         entry_clk;
      logic [255:0] entry_data;

      cbp_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_write[bank] & (ahead_write_slot[bank] == 1'(slot))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= read_pending ? (bank == 0 ? even_read_data : odd_read_data) : beat_data;
      end

      assign ahead_data[bank][slot] = entry_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ahead_valid[0] <= '0;
      ahead_valid[1] <= '0;
      ahead_write_slot <= '0;
      ahead_read_slot <= '0;
      ahead_head_bank <= 1'b0;
      ahead_count <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_write[bank]) begin
          ahead_valid[bank][ahead_write_slot[bank]] <= 1'b1;
          ahead_write_slot[bank] <= ~ahead_write_slot[bank];
        end
        if (ahead_pop && ahead_head_bank == 1'(bank)) begin
          ahead_valid[bank][ahead_read_slot[bank]] <= 1'b0;
          ahead_read_slot[bank] <= ~ahead_read_slot[bank];
        end
      end
      if (ahead_pop) begin
        ahead_head_bank <= ~ahead_head_bank;
      end
      ahead_count <= ahead_count + 3'(bank_write[0]) + 3'(bank_write[1]) - 3'(ahead_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (bank_write[1]) begin
      ahead_last[ahead_write_slot[1]] <= read_pending ? read_pending_last : beat_last;
    end
  end

  assign ahead_pop = (ahead_count != 3'd0) & ~skid_valid;

  assign head_data = ahead_data[ahead_head_bank][ahead_read_slot[ahead_head_bank]];
  assign head_last = ahead_head_bank & ahead_last[ahead_read_slot[1]];

  // PI FIFO
  logic [63:0] pi_entry [PI_DEPTH];
  logic [2:0]  pi_write_index;
  logic [2:0]  pi_read_index;
  logic [3:0]  pi_count;
  logic        pi_push;
  logic        pi_pop;

  assign pi_push = beat_valid & beat_last;
  assign pi_pop = ahead_pop & head_last;

  for (genvar entry = 0; entry < PI_DEPTH; entry++) begin : g_pi
    logic        entry_clk;
    logic [63:0] entry_pi;

    cbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (pi_push & (pi_write_index == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_pi <= beat_pi;
    end

    assign pi_entry[entry] = entry_pi;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pi_write_index <= '0;
      pi_read_index <= '0;
      pi_count <= '0;
    end else begin
      if (pi_push) begin
        pi_write_index <= pi_write_index + 3'd1;
      end
      if (pi_pop) begin
        pi_read_index <= pi_read_index + 3'd1;
      end
      pi_count <= pi_count + 4'(pi_push) - 4'(pi_pop);
    end
  end

  assign head_user = head_last ? pi_entry[pi_read_index] : 64'd0;

  // EAST SKID
  // The FIFO feeds the skid whenever its spare entry is free, so m_axis_tready
  // only decides between the output register and the spare entry.
  logic output_free;
  logic output_load;
  logic skid_load;
  logic output_clk;
  logic skid_clk;

  assign output_free = m_axis_tready | ~m_axis_tvalid;
  assign output_load = output_free & (skid_valid | ahead_pop);
  assign skid_load = ~output_free & ahead_pop;

  // tvalid and tlast fall at the first edge that samples the reset pin.
  always_ff @(posedge clk) begin
    if (core_rst || !core_rst_n_pin) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
      beat_sent <= 1'b0;
    end else begin
      if (output_free) begin
        m_axis_tvalid <= skid_valid | ahead_pop;
        skid_valid <= 1'b0;
      end else if (ahead_pop) begin
        skid_valid <= 1'b1;
      end
      if (output_load) begin
        m_axis_tlast <= skid_valid ? skid_last : head_last;
      end
      beat_sent <= m_axis_tvalid & m_axis_tready;
    end
  end

  cbp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : head_data;
    m_axis_tuser <= skid_valid ? skid_user : head_user;
  end

  cbp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
    skid_last <= head_last;
    skid_user <= head_user;
  end

  // CHECKS
  // The core paces its sectors so that fewer than 64 beats are ever in flight,
  // far below the 128 beats the buffer holds.
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(pair_write && buffer_pairs == 7'd64));
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(pi_push && !pi_pop && pi_count == 4'(PI_DEPTH)));
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(beat_valid && beat_last && !input_odd));
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(bypass_write && read_pending));
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
                   !ahead_pop || ahead_valid[ahead_head_bank][ahead_read_slot[ahead_head_bank]]);
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
                   ahead_count == 3'(ahead_valid[0][0]) + 3'(ahead_valid[0][1])
                                  + 3'(ahead_valid[1][0]) + 3'(ahead_valid[1][1]));
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
                   !(bank_write[0] && ahead_valid[0][ahead_write_slot[0]]));
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
                   !(bank_write[1] && ahead_valid[1][ahead_write_slot[1]]));

endmodule
