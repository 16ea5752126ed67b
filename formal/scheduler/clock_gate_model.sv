// Clock gate stand-in for the formal build, where gated flops become enabled flops.
module cbp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
