// Block combiner: guard of a block's placed bytes against its descriptor.
module cbp_block_combiner (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         token_valid,
  input  logic         token_check,
  input  logic         token_block_first,
  input  logic         token_block_last,
  input  logic [255:0] token_data,
  input  logic [15:0]  token_guard,
  input  logic [4:0]   token_pad,

  output logic         err_guard_inc
);

  // BEAT GUARD
  logic [15:0] beat_crc;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [15:0] beat_guard;
  logic [4:0]  beat_pad;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= token_valid & token_check;
    end
  end

  logic beat_clk;

  cbp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (token_valid & token_check),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_crc <= cbp_pkg::crc_beat(token_data);
    beat_first <= token_block_first;
    beat_last <= token_block_last;
    beat_guard <= token_guard;
    beat_pad <= token_pad;
  end

  // BLOCK GUARD
  // The last beat is zero beyond the block, so the running guard is the
  // block guard times x^(8 pad). The descriptor's guard is scaled the same
  // way instead of dividing.
  logic [15:0] block_crc;
  logic [15:0] running;
  logic        done_valid;
  logic [15:0] done_crc;
  logic [15:0] done_guard;
  logic [4:0]  done_pad;

  assign running = (beat_first ? 16'h0000 : cbp_pkg::crc_shift(block_crc, 32)) ^ beat_crc;

  logic running_clk;

  cbp_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    block_crc <= running;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= beat_valid & beat_last;
    end
  end

  logic done_clk;

  cbp_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (beat_valid & beat_last),
    .test_enable (test_enable),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_crc <= running;
    done_guard <= beat_guard;
    done_pad <= beat_pad;
  end

  // SCALED GUARD, TWO STAGES
  logic        scale_valid;
  logic [15:0] scale_crc;
  logic [15:0] scale_guard;
  logic [1:0]  scale_pad;
  logic [15:0] partial;

  always_comb begin
    partial = done_guard;
    if (done_pad[0]) begin
      partial = cbp_pkg::crc_shift(partial, 1);
    end
    if (done_pad[1]) begin
      partial = cbp_pkg::crc_shift(partial, 2);
    end
    if (done_pad[2]) begin
      partial = cbp_pkg::crc_shift(partial, 4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= done_valid;
    end
  end

  logic scale_clk;

  cbp_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (done_valid),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_crc <= done_crc;
    scale_guard <= partial;
    scale_pad <= done_pad[4:3];
  end

  logic [15:0] expected;

  always_comb begin
    expected = scale_guard;
    if (scale_pad[0]) begin
      expected = cbp_pkg::crc_shift(expected, 8);
    end
    if (scale_pad[1]) begin
      expected = cbp_pkg::crc_shift(expected, 16);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_guard_inc <= 1'b0;
    end else begin
      err_guard_inc <= scale_valid & (expected != scale_crc);
    end
  end

endmodule
