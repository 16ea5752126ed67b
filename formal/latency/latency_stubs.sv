// Stand-ins for the units that the latency model leaves out. Store data and trailers are zero, and
// the event queue space and trailer handshake come from free inputs of the model.
module cbp_open_store #(
  parameter int NUM_STREAMS = 64
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic [NUM_STREAMS/16-1:0]       read_banks,
  input  logic [7:0]                      read_address,
  input  logic [NUM_STREAMS/16-1:0]       store_banks,
  input  logic [7:0]                      store_address,
  input  logic [255:0]                    store_data,
  input  logic [NUM_STREAMS/16-1:0]       lane_access,
  input  logic [8*(NUM_STREAMS/16)-1:0]   lane_address,
  output logic [256*(NUM_STREAMS/16)-1:0] bank_read_data
);

  assign bank_read_data = '0;

endmodule

module cbp_trailer_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         event_valid,
  input  logic [1:0]   event_kind,
  input  logic [5:0]   event_stream,
  input  logic [31:0]  event_tag,
  input  logic [63:0]  event_tuple,
  input  logic [2:0]   event_slots,
  input  logic         event_close_piece,
  input  logic [15:0]  event_close_offset,
  input  logic [15:0]  event_close_length,
  input  logic         event_write,
  input  logic [1:0]   event_write_slot,
  input  logic [15:0]  event_write_offset,
  input  logic [15:0]  event_write_length,
  output logic         event_space,
  output logic         trailer_valid,
  output logic [255:0] trailer_low,
  output logic [255:0] trailer_high,
  output logic [31:0]  trailer_lba,
  output logic [15:0]  trailer_apptag,
  input  logic         trailer_pop
);

  assign event_space = latency_model.event_space;
  assign trailer_valid = latency_model.trailer_valid;
  assign trailer_low = '0;
  assign trailer_high = '0;
  assign trailer_lba = '0;
  assign trailer_apptag = '0;

endmodule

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

  assign err_guard_inc = 1'b0;

endmodule

// Every gated register is an enabled register in this build, so the gate is never used.
module cbp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
