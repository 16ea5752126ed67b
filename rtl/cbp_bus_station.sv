// Pipeline register on the payload bus of the readout lane.
module cbp_bus_station #(
  parameter int WIDTH = 256,
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [WIDTH-1:0]     in_data,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [WIDTH-1:0]     out_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_tag <= in_tag;
    end
  end

  cbp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
