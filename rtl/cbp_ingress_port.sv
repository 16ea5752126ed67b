// Ingress port: two-entry beat queue with tready from a flop.
module cbp_ingress_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_pin,
  input  logic         test_enable,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [127:0] s_axis_tuser,

  input  logic         pace_ok,
  input  logic         port_first,        // kind of the beat offered now
  input  logic         port_maybe,        // beat offered now may complete a sector
  input  logic         port_last,         // beat offered now is the last of its block by length
  input  logic         descriptor_enable,
  input  logic         fix_first,         // classification of the first beat taken last cycle
  input  logic         fix_maybe,
  input  logic         fix_last,
  input  logic         pop,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [31:0]  head_keep,
  output logic         head_last,
  output logic [127:0] head_user,
  output logic         head_first,
  output logic         head_maybe,
  output logic         head_expect_last,
  output logic [1:0]   count,
  output logic [1:0]   first_count,
  output logic [1:0]   maybe_count,
  output logic         pushed,

  output logic         descriptor_valid,
  output logic [127:0] descriptor
);

  // QUEUE CONTROL
  logic       push;
  logic       write_slot;
  logic       read_slot;
  logic [1:0] entry_valid;
  logic [1:0] entry_first;
  logic [1:0] entry_maybe;
  logic [1:0] entry_expect_last;
  logic [1:0] entry_last;
  logic [1:0] count_after;

  assign push = s_axis_tvalid & s_axis_tready;
  assign count_after = count + {1'b0, s_axis_tready} - {1'b0, pop};

  // tready falls at the first edge that samples the reset pin, before the
  // reset has passed its pipeline.
  always_ff @(posedge clk) begin
    if (rst | ~rst_n_pin) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= pace_ok & (count_after <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      entry_valid <= '0;
      pushed <= 1'b0;
    end else begin
      pushed <= push;
      if (push) begin
        write_slot <= ~write_slot;
        entry_valid[write_slot] <= 1'b1;
      end
      if (pop) begin
        read_slot <= ~read_slot;
        entry_valid[read_slot] <= 1'b0;
      end
    end
  end

  always_comb begin
    count = 2'(entry_valid[0]) + 2'(entry_valid[1]);
    first_count = 2'(entry_valid[0] & entry_first[0]) + 2'(entry_valid[1] & entry_first[1]);
    maybe_count = 2'(entry_valid[0] & entry_maybe[0]) + 2'(entry_valid[1] & entry_maybe[1]);
  end

  // ENTRIES
  logic [255:0] entry_data [2];
  logic [31:0]  entry_keep [2];
  logic [127:0] entry_user [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = push & (write_slot == 1'(slot));

    cbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [255:0] data;
    logic [31:0]  keep;
    logic [127:0] user;

    always_ff @(posedge entry_clk) begin
      data <= s_axis_tdata;
      keep <= s_axis_tkeep;
      user <= s_axis_tuser;
    end

    assign entry_data[slot] = data;
    assign entry_keep[slot] = keep;
    assign entry_user[slot] = user;

    always_ff @(posedge clk) begin
      if (load) begin
        entry_last[slot] <= s_axis_tlast;
        entry_first[slot] <= port_first;
        entry_maybe[slot] <= port_maybe;
        entry_expect_last[slot] <= port_last;
      end else if (fix_first & (write_slot != 1'(slot))) begin
        entry_maybe[slot] <= fix_maybe;
        entry_expect_last[slot] <= fix_last;
      end
    end
  end

  assign head_valid = entry_valid[read_slot];
  assign head_data = entry_data[read_slot];
  assign head_keep = entry_keep[read_slot];
  assign head_last = entry_last[read_slot];
  assign head_user = entry_user[read_slot];
  assign head_first = entry_first[read_slot];
  assign head_maybe = entry_maybe[read_slot];
  assign head_expect_last = entry_expect_last[read_slot];

  // DESCRIPTOR REGISTER
  logic descriptor_load;
  logic descriptor_clk;

  assign descriptor_load = s_axis_tvalid & descriptor_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= descriptor_load;
    end
  end

  cbp_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_load),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor <= s_axis_tuser;
  end

endmodule
