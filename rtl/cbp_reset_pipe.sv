// Reset registered at the pin and carried through a short pipeline.
module cbp_reset_pipe #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  // These flops carry the reset itself and have none of their own. The
  // output follows the pin STAGES cycles later.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], ~rst_n_pin};
  end

  assign rst = stage[STAGES-1];

endmodule
