module cbp_packer (clk, lite_clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input lite_clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire tie_low;
 wire gated_clk;
 wire chain0_a_q, chain0_b_q, chain0_c_q;
 wire chain1_a_q, chain1_b_q, chain1_c_q;
 wire chain2_a_q, chain2_b_q, chain2_b_n, chain2_c_q;
 wire chain3_a_q, chain3_b_q, chain3_c_q;

 TIELOx1_ASAP7_75t_L tie (.L(tie_low));

 // CHAIN 0, INTACT
 SDFHx1_ASAP7_75t_L chain0_a (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_a_q));
 SDFHx1_ASAP7_75t_L chain0_b (.CLK(clk), .D(chain0_a_q), .SE(scan_en), .SI(chain0_a_q), .QN(chain0_b_q));
 SDFHx2_ASAP7_75t_SL chain0_c (.CLK(clk), .D(chain0_b_q), .SE(scan_en), .SI(chain0_b_q), .QN(chain0_c_q));
 BUFx2_ASAP7_75t_L chain0_out (.A(chain0_c_q), .Y(scan_out[0]));

 // CHAIN 1, SECOND FLOP FED FROM THE PORT
 SDFHx1_ASAP7_75t_L chain1_a (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_a_q));
 SDFHx1_ASAP7_75t_L chain1_b (.CLK(clk), .D(chain1_a_q), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_b_q));
 SDFHx1_ASAP7_75t_L chain1_c (.CLK(clk), .D(chain1_b_q), .SE(scan_en), .SI(chain1_b_q), .QN(chain1_c_q));
 BUFx2_ASAP7_75t_L chain1_out (.A(chain1_c_q), .Y(scan_out[1]));

 // CHAIN 2, INVERTER BETWEEN TWO FLOPS
 SDFHx1_ASAP7_75t_L chain2_a (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_a_q));
 SDFHx1_ASAP7_75t_L chain2_b (.CLK(clk), .D(chain2_a_q), .SE(scan_en), .SI(chain2_a_q), .QN(chain2_b_q));
 INVx1_ASAP7_75t_L chain2_hold (.A(chain2_b_q), .Y(chain2_b_n));
 SDFHx1_ASAP7_75t_L chain2_c (.CLK(clk), .D(chain2_b_q), .SE(scan_en), .SI(chain2_b_n), .QN(chain2_c_q));
 BUFx2_ASAP7_75t_L chain2_out (.A(chain2_c_q), .Y(scan_out[2]));

 // CHAIN 3, CLOCK GATE WITH ITS TEST ENABLE TIED LOW
 ICGx1_ASAP7_75t_L chain3_gate (.CLK(lite_clk), .ENA(tie_low), .SE(tie_low), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L chain3_a (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_a_q));
 SDFHx1_ASAP7_75t_L chain3_b (.CLK(gated_clk), .D(chain3_a_q), .SE(scan_en), .SI(chain3_a_q), .QN(chain3_b_q));
 SDFHx1_ASAP7_75t_L chain3_c (.CLK(gated_clk), .D(chain3_b_q), .SE(scan_en), .SI(chain3_b_q), .QN(chain3_c_q));
 BUFx2_ASAP7_75t_L chain3_out (.A(chain3_c_q), .Y(scan_out[3]));
endmodule
