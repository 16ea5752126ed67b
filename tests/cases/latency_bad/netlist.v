module cbp_packer (clk, lite_clk, rst_n, lite_rst_n, s_axis_tready, m_axis_tvalid, m_axis_tlast,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
    s_axil_rdata, s_axil_rresp, m_axis_tdata, m_axis_tuser, scan_out);
 input clk;
 input lite_clk;
 input rst_n;
 input lite_rst_n;
 output s_axis_tready;
 output m_axis_tvalid;
 output m_axis_tlast;
 output s_axil_awready;
 output s_axil_wready;
 output s_axil_bvalid;
 output [1:0] s_axil_bresp;
 output s_axil_arready;
 output s_axil_rvalid;
 output [31:0] s_axil_rdata;
 output [1:0] s_axil_rresp;
 output [255:0] m_axis_tdata;
 output [63:0] m_axis_tuser;
 output [15:0] scan_out;

 wire tie_low;

 // CONTROL PORT THAT NEVER ANSWERS
 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 assign s_axis_tready = tie_low;
 assign m_axis_tvalid = tie_low;
 assign m_axis_tlast = tie_low;
 assign s_axil_awready = tie_low;
 assign s_axil_wready = tie_low;
 assign s_axil_bvalid = tie_low;
 assign s_axil_bresp = {2{tie_low}};
 assign s_axil_arready = tie_low;
 assign s_axil_rvalid = tie_low;
 assign s_axil_rdata = {32{tie_low}};
 assign s_axil_rresp = {2{tie_low}};
 assign m_axis_tdata = {256{tie_low}};
 assign m_axis_tuser = {64{tie_low}};
 assign scan_out = {16{tie_low}};
endmodule
