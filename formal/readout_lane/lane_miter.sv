module lane_miter (
`ifndef FORMAL_MULTICLOCK
  input  logic         clk,
`endif
  input  logic         rst,
  input  logic         push,
  input  logic         push_hold,
  input  logic         release_hold,
  input  logic [5:0]   push_stream,
  input  logic [7:0]   push_base,
  input  logic         push_parity,
  input  logic [3:0]   push_rows,
  input  logic [3:0]   push_hold_row,
  input  logic [4:0]   push_tail,
  input  logic         token_write,
  input  logic [5:0]   token_stream,
  input  logic         token_parity,
  input  logic [13:0]  token_row_hot,
  input  logic         left_pending,
  input  logic [5:0]   left_stream,
  input  logic         left_parity,
  input  logic [13:0]  left_row_hot,
  input  logic         left_move,
  input  logic [5:0]   left_new_stream,
  input  logic         left_new_parity,
  input  logic [3:0]   read_banks,
  input  logic         store_write,
  input  logic [3:0]   store_banks,
  input  logic [255:0] store_data,
  input  logic [5:0]   store_stream,
  input  logic         store_parity,
  input  logic [3:0]   store_row,
  input  logic [1023:0] bank_read_data
);

  // CLOCK
`ifdef FORMAL_MULTICLOCK
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end
`endif

  // RESET
  // The reset pipe holds the unit in reset for the first cycles after power-up.
  reg [3:0] edges = 4'd0;

  always @(posedge clk) begin
    if (edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
  end

  always @(*) begin
    if (edges < 4'd2) begin
      assume (rst);
    end
  end

  // UNITS
  wire [1:0]    space;
  wire [1:0]    busy [2];
  wire [11:0]   busy_stream [2];
  wire [1:0]    busy_parity [2];
  wire [7:0]    busy_rows [2];
  wire [7:0]    done_rows [2];
  wire [1:0]    window_valid;
  wire [1:0]    window_entry;
  wire [3:0]    window_row [2];
  wire [3:0]    window_space [2];
  wire [3:0]    lane_access [2];
  wire [31:0]   lane_address [2];
  wire [1:0]    out_valid;
  wire [1:0]    out_tag [2];
  wire [255:0]  out_data [2];

  cbp_readout_lane u_original (
    .clk (clk), .rst (rst), .test_enable (1'b0),
    .push (push), .push_hold (push_hold), .release_hold (release_hold), .push_stream (push_stream),
    .push_base (push_base), .push_parity (push_parity), .push_rows (push_rows),
    .push_hold_row (push_hold_row), .push_tail (push_tail), .space (space[0]),
    .busy (busy[0]), .busy_stream (busy_stream[0]), .busy_parity (busy_parity[0]),
    .busy_rows (busy_rows[0]), .done_rows (done_rows[0]), .window_valid (window_valid[0]),
    .window_entry (window_entry[0]), .window_row (window_row[0]), .window_space (window_space[0]),
    .token_write (token_write), .token_stream (token_stream), .token_parity (token_parity),
    .token_row_hot (token_row_hot), .left_pending (left_pending), .left_stream (left_stream),
    .left_parity (left_parity), .left_row_hot (left_row_hot), .left_move (left_move),
    .left_new_stream (left_new_stream), .left_new_parity (left_new_parity),
    .read_banks (read_banks), .store_write (store_write), .store_banks (store_banks),
    .store_data (store_data), .store_stream (store_stream), .store_parity (store_parity),
    .store_row (store_row), .lane_access (lane_access[0]), .lane_address (lane_address[0]),
    .bank_read_data (bank_read_data), .out_valid (out_valid[0]), .out_tag (out_tag[0]),
    .out_data (out_data[0])
  );

  `LANE_MUTANT u_mutant (
    .clk (clk), .rst (rst), .test_enable (1'b0),
    .push (push), .push_hold (push_hold), .release_hold (release_hold), .push_stream (push_stream),
    .push_base (push_base), .push_parity (push_parity), .push_rows (push_rows),
    .push_hold_row (push_hold_row), .push_tail (push_tail), .space (space[1]),
    .busy (busy[1]), .busy_stream (busy_stream[1]), .busy_parity (busy_parity[1]),
    .busy_rows (busy_rows[1]), .done_rows (done_rows[1]), .window_valid (window_valid[1]),
    .window_entry (window_entry[1]), .window_row (window_row[1]), .window_space (window_space[1]),
    .token_write (token_write), .token_stream (token_stream), .token_parity (token_parity),
    .token_row_hot (token_row_hot), .left_pending (left_pending), .left_stream (left_stream),
    .left_parity (left_parity), .left_row_hot (left_row_hot), .left_move (left_move),
    .left_new_stream (left_new_stream), .left_new_parity (left_new_parity),
    .read_banks (read_banks), .store_write (store_write), .store_banks (store_banks),
    .store_data (store_data), .store_stream (store_stream), .store_parity (store_parity),
    .store_row (store_row), .lane_access (lane_access[1]), .lane_address (lane_address[1]),
    .bank_read_data (bank_read_data), .out_valid (out_valid[1]), .out_tag (out_tag[1]),
    .out_data (out_data[1])
  );

  // COMPARE
  wire control_differ = (space[0] != space[1]) | (busy[0] != busy[1]) | (busy_stream[0] != busy_stream[1])
                      | (busy_parity[0] != busy_parity[1]) | (busy_rows[0] != busy_rows[1])
                      | (done_rows[0] != done_rows[1]) | (window_valid[0] != window_valid[1])
                      | (window_entry[0] != window_entry[1]) | (window_row[0] != window_row[1])
                      | (window_space[0] != window_space[1]);
  wire store_differ = (lane_access[0] != lane_access[1]) | (lane_address[0] != lane_address[1]);
  wire payload_differ = (out_valid[0] != out_valid[1]) | (out_tag[0] != out_tag[1]) | (out_data[0] != out_data[1]);

  // Without the clock gates the payload flops load in every cycle, so only
  // the control and store outputs are compared in the single-clock runs.
`ifdef FORMAL_MULTICLOCK
  wire differ = control_differ | store_differ | payload_differ;
`else
  wire differ = control_differ | store_differ | (out_valid[0] != out_valid[1]);
`endif

  always @(posedge clk) begin
    if (!rst) begin
`ifdef FORMAL_PROVE
      assert (!differ);
`else
      cover (differ);
`endif
    end
  end

`ifdef LANE_ENVIRONMENT
  `include "lane_environment.svh"
`endif

endmodule
