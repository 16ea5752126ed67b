module cbp_packer (clk, lite_clk, rst_n, lite_rst_n, s_axis_tready, m_axis_tvalid, m_axis_tlast,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_araddr,
    s_axil_rvalid, s_axil_rresp);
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
 input [11:0] s_axil_araddr;
 output s_axil_rvalid;
 output [1:0] s_axil_rresp;

 wire tie_low;
 wire tready_n;
 wire lite_rst;
 wire lite_ready;

 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 assign m_axis_tvalid = tie_low;
 assign m_axis_tlast = tie_low;
 assign s_axil_awready = tie_low;
 assign s_axil_wready = tie_low;
 assign s_axil_bvalid = tie_low;
 assign s_axil_bresp = {tie_low, tie_low};
 assign s_axil_rvalid = tie_low;
 assign s_axil_rresp = {tie_low, tie_low};

 // READY FLOP WITHOUT RESET
 DFFHQNx1_ASAP7_75t_L tready_reg (.CLK(clk), .D(s_axis_tready), .QN(tready_n));
 INVx1_ASAP7_75t_L tready_out (.A(tready_n), .Y(s_axis_tready));

 // READY GATED BY AN ADDRESS BIT
 INVx1_ASAP7_75t_L lite_rst_inv (.A(lite_rst_n), .Y(lite_rst));
 DFFHQNx1_ASAP7_75t_L lite_ready_reg (.CLK(lite_clk), .D(lite_rst), .QN(lite_ready));
 AND2x2_ASAP7_75t_L arready_gate (.A(lite_ready), .B(s_axil_araddr[0]), .Y(s_axil_arready));
endmodule
