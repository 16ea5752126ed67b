// Guard of the 32 bytes of one beat from a zero start.
module cbp_frag_crc (
  input  logic [255:0] data,
  output logic [15:0]  crc
);

  assign crc = cbp_pkg::crc_beat(data);

endmodule
