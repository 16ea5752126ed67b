// Latency model: the packer core with its store data, trailer builder and egress abstracted.
module latency_model (
  input logic         clk,
  input logic         s_axis_tvalid,
  input logic [255:0] s_axis_tdata,
  input logic [31:0]  s_axis_tkeep,
  input logic         s_axis_tlast,
  input logic [127:0] s_axis_tuser,
  input logic         cmd_valid,
  input logic [1:0]   cmd_op,
  input logic [5:0]   cmd_stream,
  input logic [31:0]  cmd_lba,
  input logic [15:0]  cmd_apptag,
  input logic         beat_sent,
  input logic         event_space,
  input logic         trailer_valid,
  input logic         pick,
  input logic [63:0]  start_enabled,
  input logic [575:0] start_fill,
  input logic [127:0] start_slots,
  input logic [63:0]  start_parity
);

  // RESET
  // Reset is held for the first two cycles, and the inputs stay quiet for two more, so that the
  // registered flags made from the stream flops are current before the first beat.
  logic [2:0] age = '0;
  logic       rst;
  logic       quiet;

  always_ff @(posedge clk) begin
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  assign rst = age < 3'd2;
  assign quiet = age < 3'd4;

  // STREAMS IN USE
  function automatic logic in_use(input logic [5:0] stream);
    in_use = (stream == 6'd21) | (stream == 6'd29) | (stream == 6'd38) | (stream == 6'd46);
  endfunction

  always_comb begin
    if (quiet) begin
      assume (!s_axis_tvalid);
      assume (!cmd_valid);
    end
    if (s_axis_tvalid) begin
      assume (in_use(s_axis_tuser[114:109]));
    end
    if (cmd_valid) begin
      assume (in_use(cmd_stream));
    end
`ifdef NO_DROP
    // no block is dropped: every descriptor is well formed and every stream in use stays enabled
    if (s_axis_tvalid) begin
      assume ((s_axis_tuser[127:115] == '0) && (s_axis_tuser[108:96] != '0) && (s_axis_tuser[108:96] <= 13'd4096));
    end
    if (cmd_valid) begin
      assume (cmd_op != 2'd1);
    end
`endif
  end

  // START STATE
  // The stream flops of the streams in use load free values during reset that a run from reset
  // could reach: a stream holds no slot exactly when it holds no byte, and never more slots than
  // bytes. The other streams start disabled and empty.
  always_comb begin
    for (int stream = 0; stream < 64; stream++) begin
      logic [8:0] fill;
      logic [1:0] slots;
      fill = start_fill[9*stream +: 9];
      slots = start_slots[2*stream +: 2];
`ifdef START_RESET
      assume ((fill == 9'd0) && (slots == 2'd0) && !start_enabled[stream] && !start_parity[stream]);
`else
      if (in_use(6'(stream))) begin
`ifdef NO_DROP
        assume (start_enabled[stream]);
`endif
        assume (fill <= 9'd447);
        assume ((fill == 9'd0) == (slots == 2'd0));
        assume (9'(slots) <= fill);
      end else begin
        assume ((fill == 9'd0) && (slots == 2'd0) && !start_enabled[stream] && !start_parity[stream]);
      end
`endif
    end
  end

  // CORE
  logic         s_axis_tready;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [63:0]  beat_pi;
  logic         cmd_taken;
  logic         err_guard_inc;
  logic         err_desc_inc;
  logic         err_length_inc;
  logic [17:0]  stream_state;

  cbp_core #(
    .NUM_STREAMS (64)
  ) u_core (
    .clk            (clk),
    .rst            (rst),
    .rst_n_pin      (~rst),
    .test_enable    (1'b0),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_pi        (beat_pi),
    .beat_sent      (beat_sent),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_stream     (cmd_stream),
    .cmd_lba        (cmd_lba),
    .cmd_apptag     (cmd_apptag),
    .cmd_taken      (cmd_taken),
    .err_guard_inc  (err_guard_inc),
    .err_desc_inc   (err_desc_inc),
    .err_length_inc (err_length_inc),
    .stream_sel     (6'd0),
    .stream_state   (stream_state)
  );

  // EGRESS
  latency_egress_env_check u_egress_rule (
    .clk           (clk),
    .rst           (rst),
    .m_axis_tready (1'b1),
    .egress_empty  (1'b0),
    .beat_valid    (beat_valid),
    .beat_sent     (beat_sent)
  );

endmodule
