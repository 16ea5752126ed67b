// Drives the latency model's input checkers with one broken rule, chosen by plusarg.
module latency_env_check_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '1;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] s_axis_tuser = '0;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_op = 2'd0;
  logic [5:0]   cmd_stream = 6'd0;
  logic [31:0]  cmd_lba = '0;
  logic [15:0]  cmd_apptag = '0;
  logic         cmd_taken = 1'b0;
  logic         event_space = 1'b1;
  logic [1:0]   phase = 2'd0;
  logic         trailer_valid = 1'b0;
  logic         m_axis_tready = 1'b1;
  logic         egress_empty = 1'b1;
  logic         beat_valid = 1'b0;
  logic         beat_sent;

  latency_core_env_check u_core_check (.*);
  latency_combiner_env_check u_combiner_check (.clk, .rst, .phase, .trailer_valid);
  latency_egress_env_check u_egress_check (.clk, .rst, .m_axis_tready, .egress_empty, .beat_valid, .beat_sent);

  always #5 clk = ~clk;

  // The egress answers every offered beat three cycles later, as it does with m_axis_tready high.
  logic [2:0] offered = '0;
  logic       early = 1'b0;

  always @(posedge clk) begin
    offered <= {offered[1:0], beat_valid};
  end

  assign beat_sent = offered[2] ^ early;

  string violation;

  initial begin
    if (!$value$plusargs("violation=%s", violation)) begin
      violation = "none";
    end
    repeat (2) @(negedge clk);
    rst = 1'b0;

    // A beat waits one cycle for tready and is taken, a command is taken, and a sector's
    // two trailer beats pass with a finished trailer.
    s_axis_tvalid = 1'b1;
    s_axis_tuser[114:109] = 6'd29;
    cmd_valid = 1'b1;
    cmd_op = 2'd2;
    cmd_stream = 6'd21;
    beat_valid = 1'b1;
    @(negedge clk);
    beat_valid = 1'b0;
    if (violation == "hold") begin
      s_axis_tuser[114:109] = 6'd30;
    end
    if (violation == "command") begin
      cmd_stream = 6'd22;
    end
    s_axis_tready = 1'b1;
    cmd_taken = 1'b1;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tready = 1'b0;
    cmd_taken = 1'b0;
    cmd_valid = violation == "withdraw";
    phase = 2'd1;
    trailer_valid = violation != "trailer";
    event_space = violation != "space";
    @(negedge clk);
    cmd_valid = 1'b0;
    phase = 2'd2;
    @(negedge clk);
    phase = 2'd0;
    trailer_valid = 1'b0;
    event_space = 1'b1;
    @(negedge clk);

    // A beat reported sent that was not offered three cycles before.
    early = violation == "sent";
    @(negedge clk);
    early = 1'b0;
    repeat (4) @(negedge clk);
    $display("END OF FAULT RUN");
    $finish;
  end

endmodule
