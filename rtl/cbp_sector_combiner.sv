// Sector combiner: appends the trailer beats to the payload rows and builds the sector PI.
module cbp_sector_combiner (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // PAYLOAD ROWS FROM THE LAST BUS STATION
  input  logic         row_valid,
  input  logic [1:0]   row_tag,          // {last row, first row}
  input  logic [255:0] row_data,

  // FINISHED TRAILER
  input  logic         trailer_valid,
  input  logic [255:0] trailer_low,
  input  logic [255:0] trailer_high,
  input  logic [31:0]  trailer_lba,
  input  logic [15:0]  trailer_apptag,
  output logic         trailer_pop,

  // EGRESS
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic [63:0]  beat_pi
);

  // PAYLOAD GUARD
  logic [15:0] row_crc;
  logic [15:0] payload_crc;

  cbp_frag_crc u_row_crc (
    .data (row_data),
    .crc  (row_crc)
  );

  logic payload_clk;

  cbp_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_crc <= (row_tag[0] ? 16'h0000 : cbp_pkg::crc_shift(payload_crc, 32)) ^ row_crc;
  end

  // TRAILER GUARD
  logic [15:0] low_crc;
  logic [15:0] high_crc;
  logic [15:0] sector_guard;

  cbp_frag_crc u_low_crc (
    .data (trailer_low),
    .crc  (low_crc)
  );

  cbp_frag_crc u_high_crc (
    .data (trailer_high),
    .crc  (high_crc)
  );

  // BEAT SEQUENCE
  logic [1:0] phase;                     // 0 rows, 1 beat 14, 2 beat 15

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      case (phase)
        2'd0: phase <= (row_valid & row_tag[1]) ? 2'd1 : 2'd0;
        2'd1: phase <= 2'd2;
        default: phase <= 2'd0;
      endcase
    end
  end

  logic guard_clk;

  cbp_clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (phase == 2'd1),
    .test_enable (test_enable),
    .gated_clk   (guard_clk)
  );

  always_ff @(posedge guard_clk) begin
    sector_guard <= cbp_pkg::crc_shift(payload_crc, 64) ^ cbp_pkg::crc_shift(low_crc, 32) ^ high_crc;
  end

  assign trailer_pop = phase == 2'd2;

  always_comb begin
    beat_valid = row_valid;
    beat_data = row_data;
    beat_last = 1'b0;
    beat_pi = '0;
    if (phase == 2'd1) begin
      beat_valid = 1'b1;
      beat_data = trailer_low;
    end else if (phase == 2'd2) begin
      beat_valid = 1'b1;
      beat_data = trailer_high;
      beat_last = 1'b1;
      beat_pi = {trailer_lba, trailer_apptag, sector_guard};
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((phase != 2'd0) & row_valid));
      assert (!((phase != 2'd0) & ~trailer_valid));
    end
  end

endmodule
