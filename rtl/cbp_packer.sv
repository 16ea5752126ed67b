// Compressed-block sector packer, top level.
module cbp_packer #(
  parameter int NUM_STREAMS = 64
) (
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  // INGRESS
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [127:0] s_axis_tuser,

  // EGRESS
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [63:0]  m_axis_tuser,

  // CONTROL
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst;
  logic lite_rst;

  cbp_reset_pipe u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (core_rst)
  );

  cbp_reset_pipe u_lite_reset (
    .clk       (lite_clk),
    .rst_n_pin (lite_rst_n),
    .rst       (lite_rst)
  );

  // CONTROL
  logic        req;
  logic        req_write;
  logic [3:0]  req_address;
  logic [13:0] req_data;
  logic [31:0] setup_lba;
  logic [15:0] setup_apptag;
  logic        ack;
  logic [31:0] ack_data;
  logic        cmd_busy;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [5:0]  cmd_stream;
  logic [31:0] cmd_lba;
  logic [15:0] cmd_apptag;
  logic        cmd_taken;
  logic        err_guard_inc;
  logic        err_desc_inc;
  logic        err_length_inc;
  logic [5:0]  stream_sel;
  logic [17:0] stream_state;

  cbp_ctrl_lite #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_ctrl_lite (
    .lite_clk       (lite_clk),
    .lite_rst       (lite_rst),
    .lite_rst_n_pin (lite_rst_n),
    .core_rst       (core_rst),
    .core_rst_n_pin (rst_n),
    .test_enable    (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .req            (req),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_data       (req_data),
    .setup_lba      (setup_lba),
    .setup_apptag   (setup_apptag),
    .stream_sel     (stream_sel),
    .ack            (ack),
    .ack_data       (ack_data),
    .cmd_busy       (cmd_busy)
  );

  cbp_ctrl_regs u_ctrl_regs (
    .clk            (clk),
    .core_rst       (core_rst),
    .test_enable    (scan_en),
    .req            (req),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_data       (req_data),
    .setup_lba      (setup_lba),
    .setup_apptag   (setup_apptag),
    .ack            (ack),
    .ack_data       (ack_data),
    .cmd_busy       (cmd_busy),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_stream     (cmd_stream),
    .cmd_lba        (cmd_lba),
    .cmd_apptag     (cmd_apptag),
    .cmd_taken      (cmd_taken),
    .err_guard_inc  (err_guard_inc),
    .err_desc_inc   (err_desc_inc),
    .err_length_inc (err_length_inc),
    .stream_state   (stream_state)
  );

  // CORE
  logic        beat_valid;
  logic [255:0] beat_data;
  logic        beat_last;
  logic [63:0] beat_pi;
  logic        beat_sent;

  cbp_core #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_core (
    .clk            (clk),
    .rst            (core_rst),
    .rst_n_pin      (rst_n),
    .test_enable    (scan_en),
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
    .stream_sel     (stream_sel),
    .stream_state   (stream_state)
  );

  // EGRESS
  cbp_egress u_egress (
    .clk            (clk),
    .core_rst       (core_rst),
    .core_rst_n_pin (rst_n),
    .test_enable    (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_pi        (beat_pi),
    .beat_sent      (beat_sent),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
