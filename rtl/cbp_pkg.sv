// Constants and guard arithmetic shared by the packer units.
package cbp_pkg;

  localparam int SECTOR_ROWS = 14;
  localparam logic [15:0] GUARD_POLY = 16'h8BB7;

  // GUARD ARITHMETIC
  function automatic logic [15:0] crc_bit(input logic [15:0] crc, input logic data_bit);
    logic feedback;
    feedback = crc[15] ^ data_bit;
    crc_bit = {crc[14:0], 1'b0} ^ (feedback ? GUARD_POLY : 16'h0000);
  endfunction

  // CRC of the 32 bytes of a beat from a zero start, byte 0 first
  function automatic logic [15:0] crc_beat_serial(input logic [255:0] data);
    logic [15:0] crc;
    crc = '0;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        crc = crc_bit(crc, data[8*byte_index+bit_index]);
      end
    end
    crc_beat_serial = crc;
  endfunction

  // crc * x^(8 bytes) mod P
  function automatic logic [15:0] crc_shift_serial(input logic [15:0] crc, input int bytes);
    logic [15:0] value;
    value = crc;
    for (int step = 0; step < 8 * bytes; step++) begin
      value = crc_bit(value, 1'b0);
    end
    crc_shift_serial = value;
  endfunction

  // GUARD MATRICES
  // The serial forms above give XOR chains hundreds of gates deep. Row i of
  // each matrix selects the input bits whose parity is bit i of the result,
  // so the logic becomes one balanced XOR tree per bit.
  function automatic logic [15:0][255:0] beat_matrix();
    logic [255:0] unit;
    logic [15:0]  column;
    beat_matrix = '0;
    for (int j = 0; j < 256; j++) begin
      unit = '0;
      unit[j] = 1'b1;
      column = crc_beat_serial(unit);
      for (int i = 0; i < 16; i++) begin
        beat_matrix[i][j] = column[i];
      end
    end
  endfunction

  function automatic logic [15:0][15:0] shift_matrix(input int bytes);
    logic [15:0] unit;
    logic [15:0] column;
    shift_matrix = '0;
    for (int j = 0; j < 16; j++) begin
      unit = '0;
      unit[j] = 1'b1;
      column = crc_shift_serial(unit, bytes);
      for (int i = 0; i < 16; i++) begin
        shift_matrix[i][j] = column[i];
      end
    end
  endfunction

  localparam logic [15:0][255:0] BEAT_MATRIX = beat_matrix();
  localparam logic [15:0][15:0] SHIFT_1 = shift_matrix(1);
  localparam logic [15:0][15:0] SHIFT_2 = shift_matrix(2);
  localparam logic [15:0][15:0] SHIFT_4 = shift_matrix(4);
  localparam logic [15:0][15:0] SHIFT_8 = shift_matrix(8);
  localparam logic [15:0][15:0] SHIFT_16 = shift_matrix(16);
  localparam logic [15:0][15:0] SHIFT_32 = shift_matrix(32);
  localparam logic [15:0][15:0] SHIFT_64 = shift_matrix(64);

  function automatic logic [15:0] apply_shift(input logic [15:0][15:0] matrix, input logic [15:0] crc);
    for (int i = 0; i < 16; i++) begin
      apply_shift[i] = ^(matrix[i] & crc);
    end
  endfunction

  function automatic logic [15:0] crc_beat(input logic [255:0] data);
    for (int i = 0; i < 16; i++) begin
      crc_beat[i] = ^(BEAT_MATRIX[i] & data);
    end
  endfunction

  // Only the byte counts below are used, always as constants.
  function automatic logic [15:0] crc_shift(input logic [15:0] crc, input int bytes);
    case (bytes)
      1: crc_shift = apply_shift(SHIFT_1, crc);
      2: crc_shift = apply_shift(SHIFT_2, crc);
      4: crc_shift = apply_shift(SHIFT_4, crc);
      8: crc_shift = apply_shift(SHIFT_8, crc);
      16: crc_shift = apply_shift(SHIFT_16, crc);
      32: crc_shift = apply_shift(SHIFT_32, crc);
      64: crc_shift = apply_shift(SHIFT_64, crc);
      default: crc_shift = crc_shift_serial(crc, bytes);
    endcase
  endfunction

  // ADDRESSING
  function automatic int rows_per_bank(input int banks);
    rows_per_bank = (SECTOR_ROWS + banks - 1) / banks;
  endfunction

endpackage
