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
  function automatic logic [15:0] crc_beat(input logic [255:0] data);
    logic [15:0] crc;
    crc = '0;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        crc = crc_bit(crc, data[8*byte_index+bit_index]);
      end
    end
    crc_beat = crc;
  endfunction

  // crc * x^(8 bytes) mod P
  function automatic logic [15:0] crc_shift(input logic [15:0] crc, input int bytes);
    logic [15:0] value;
    value = crc;
    for (int step = 0; step < 8 * bytes; step++) begin
      value = crc_bit(value, 1'b0);
    end
    crc_shift = value;
  endfunction

  // ADDRESSING
  function automatic int rows_per_bank(input int banks);
    rows_per_bank = (SECTOR_ROWS + banks - 1) / banks;
  endfunction

endpackage
