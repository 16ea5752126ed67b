// Input rules of the latency model, checked in simulation and assumed in proofs.

// INGRESS, COMMANDS AND EVENT QUEUE
module latency_core_env_check (
  input logic         clk,
  input logic         rst,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic [255:0] s_axis_tdata,
  input logic [31:0]  s_axis_tkeep,
  input logic         s_axis_tlast,
  input logic [127:0] s_axis_tuser,
  input logic         cmd_valid,
  input logic [1:0]   cmd_op,
  input logic [5:0]   cmd_stream,
  input logic [31:0]  cmd_lba,
  input logic [15:0]  cmd_apptag,
  input logic         cmd_taken,
  input logic         event_space
);

  // HISTORY
  logic         started;
  logic         offer_waiting;
  logic [255:0] offer_data;
  logic [31:0]  offer_keep;
  logic         offer_last;
  logic [127:0] offer_user;
  logic         command_waiting;
  logic         command_done;
  logic [1:0]   command_op;
  logic [5:0]   command_stream;
  logic [31:0]  command_lba;
  logic [15:0]  command_apptag;

  always_ff @(posedge clk) begin
    started <= ~rst;
    offer_waiting <= s_axis_tvalid & ~s_axis_tready;
    offer_data <= s_axis_tdata;
    offer_keep <= s_axis_tkeep;
    offer_last <= s_axis_tlast;
    offer_user <= s_axis_tuser;
    command_waiting <= cmd_valid & ~cmd_taken;
    command_done <= cmd_taken;
    command_op <= cmd_op;
    command_stream <= cmd_stream;
    command_lba <= cmd_lba;
    command_apptag <= cmd_apptag;
  end

  // RULES
  // L1: an offered beat stays offered and unchanged until its handshake.
  // L2: a command stays unchanged until taken, and is withdrawn in the cycle after.
  // L3: the trailer builder's event queue always has space.
  logic offer_held_ok;
  logic command_held_ok;
  logic command_withdrawn_ok;
  logic event_space_ok;

  assign offer_held_ok = ~(started & offer_waiting)
                       | (s_axis_tvalid & (s_axis_tdata == offer_data) & (s_axis_tkeep == offer_keep)
                          & (s_axis_tlast == offer_last) & (s_axis_tuser == offer_user));
  assign command_held_ok = ~(started & command_waiting)
                         | (cmd_valid & (cmd_op == command_op) & (cmd_stream == command_stream)
                            & (cmd_lba == command_lba) & (cmd_apptag == command_apptag));
  assign command_withdrawn_ok = ~(started & command_done) | ~cmd_valid;
  assign event_space_ok = event_space;

`ifdef LATENCY_ENV
  always_comb begin
    if (!rst) begin
      assume (offer_held_ok);
      assume (command_held_ok);
      assume (command_withdrawn_ok);
      assume (event_space_ok);
    end
  end
`else
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (offer_held_ok) else $error("latency rule L1: offered ingress beat changed or withdrawn before its handshake");
      assert (command_held_ok) else $error("latency rule L2: command changed or withdrawn before it was taken");
      assert (command_withdrawn_ok) else $error("latency rule L2: command still valid in the cycle after it was taken");
      assert (event_space_ok) else $error("latency rule L3: trailer event queue full");
    end
  end
`endif

endmodule

// TRAILER BEATS
module latency_combiner_env_check (
  input logic       clk,
  input logic       rst,
  input logic [1:0] phase,
  input logic       trailer_valid
);

  // L4: a finished trailer waits whenever the sector combiner sends beats 14 and 15.
  logic trailer_ok;

  assign trailer_ok = (phase == 2'd0) | trailer_valid;

`ifdef LATENCY_ENV
  always_comb begin
    if (!rst) begin
      assume (trailer_ok);
    end
  end
`else
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (trailer_ok) else $error("latency rule L4: trailer beat due without a finished trailer");
    end
  end
`endif

endmodule

// BEATS SENT
module latency_egress_env_check (
  input logic clk,
  input logic rst,
  input logic m_axis_tready,
  input logic egress_empty,
  input logic beat_valid,
  input logic beat_sent
);

  // L5: while m_axis_tready has been high in every cycle since reset, or since a cycle in which the
  // egress held no beat, the egress reports each beat as sent three cycles after the core offered it.
  logic [2:0] offered;
  logic       ready_run;
  int         compared;
  int         cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      offered <= '0;
      ready_run <= 1'b1;
    end else begin
      offered <= {offered[1:0], beat_valid};
      ready_run <= m_axis_tready & (ready_run | egress_empty);
    end
  end

  logic sent_ok;

  assign sent_ok = ~ready_run | (beat_sent == offered[2]);

`ifdef LATENCY_ENV
  always_comb begin
    if (!rst) begin
      assume (sent_ok);
    end
  end
`else
  initial begin
    compared = 0;
    cycles = 0;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (sent_ok) else $error("latency rule L5: beat_sent differs from the beat offered three cycles before");
      cycles <= cycles + 1;
      if (ready_run) begin
        compared <= compared + 1;
      end
    end
  end

  final $display("latency rules: beat_sent compared in %0d of %0d cycles", compared, cycles);
`endif

endmodule

bind cbp_core latency_core_env_check u_latency_check (
  .clk, .rst(rst | ~rst_n_pin), .s_axis_tvalid, .s_axis_tready, .s_axis_tdata, .s_axis_tkeep, .s_axis_tlast, .s_axis_tuser,
  .cmd_valid, .cmd_op, .cmd_stream, .cmd_lba, .cmd_apptag, .cmd_taken, .event_space
);
bind cbp_sector_combiner latency_combiner_env_check u_latency_check (.clk, .rst, .phase, .trailer_valid);

// The formal model has no egress and ties its side of the rule in the model.
`ifndef LATENCY_ENV
bind cbp_egress latency_egress_env_check u_latency_check (
  .clk, .rst(core_rst | ~core_rst_n_pin), .m_axis_tready,
  .egress_empty(buffer_idle & (ahead_count == 3'd0) & ~skid_valid & ~m_axis_tvalid), .beat_valid, .beat_sent
);
`endif
