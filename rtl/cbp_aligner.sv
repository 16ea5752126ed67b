// Ingress aligner: rotates a beat onto the row grid and merges it with the row's earlier bytes.
module cbp_aligner #(
  parameter int NUM_STREAMS = 64
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  // TOKEN
  input  logic                     token_valid,
  input  logic                     token_read,
  input  logic [1:0]               token_bank,
  input  logic [7:0]               token_address,
  input  logic [NUM_STREAMS/16-1:0] token_read_banks,
  input  logic [5:0]               token_stream,
  input  logic                     token_parity,
  input  logic [3:0]               token_row,
  input  logic [4:0]               token_rotation,
  input  logic [1:0]               token_base,
  input  logic                     token_keep_left,
  input  logic [255:0]             token_data,

  // STORE READ DATA
  input  logic [256*(NUM_STREAMS/16)-1:0] bank_read_data,

  // PARTIAL ROW READ, IN THE TOKEN STAGE
  output logic [NUM_STREAMS/16-1:0] read_banks,
  output logic [7:0]               read_address,

  // MERGE REGISTER
  output logic                     store_write,
  output logic [NUM_STREAMS/16-1:0] store_banks,    // bank of the write, one bit a bank
  output logic [NUM_STREAMS/16-1:0] lane_store_banks,   // copy for the readout lane
  output logic [7:0]               store_address,
  output logic [255:0]             store_data,
  output logic [5:0]               store_stream,
  output logic                     store_parity,
  output logic [3:0]               store_row
);

  localparam logic [1:0] BASE_READ = 2'd2;

  // ROTATION
  logic [255:0] rotated;

  logic [511:0] doubled;

  assign doubled = {token_data, token_data} << {token_rotation, 3'b000};
  assign rotated = doubled[511:256];

  // PARTIAL ROW READ
  // The read data is used straight from the bank when the first beat follows
  // its read directly, and from this register when it comes later.
  logic         read_return;
  logic [1:0]   read_return_bank;
  logic [255:0] read_now;
  logic [255:0] partial_row;
  logic         partial_clk;
  logic         read_access;

  assign read_access = token_valid & token_read;
  assign read_banks = token_read_banks;
  assign read_address = token_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_return <= 1'b0;
    end else begin
      read_return <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    if (read_access) begin
      read_return_bank <= token_bank;
    end
  end

  assign read_now = bank_read_data[256*read_return_bank +: 256];

  cbp_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (read_return),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_row <= read_now;
  end

  // MERGE
  logic [255:0] left_row;
  logic [255:0] base_row;
  logic [255:0] merged;
  logic         merge_write;

  always_comb begin
    base_row = left_row;
    if (token_base == BASE_READ) begin
      base_row = read_return ? read_now : partial_row;
    end
    for (int lane = 0; lane < 32; lane++) begin
      if ((5'(lane) < token_rotation) & (token_base != 2'd0)) begin
        merged[8*lane +: 8] = base_row[8*lane +: 8];
      end else begin
        merged[8*lane +: 8] = rotated[8*lane +: 8];
      end
    end
  end

  // LEFTOVER
  logic left_clk;

  cbp_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (token_valid & token_keep_left),
    .test_enable (test_enable),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_row <= rotated;
  end

  // MERGE REGISTER
  logic merge_clk;

  assign merge_write = token_valid & ~token_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_write <= 1'b0;
      store_banks <= '0;
      lane_store_banks <= '0;
    end else begin
      store_write <= merge_write;
      for (int bank = 0; bank < NUM_STREAMS / 16; bank++) begin
        store_banks[bank] <= merge_write & (token_bank == 2'(bank));
        lane_store_banks[bank] <= merge_write & (token_bank == 2'(bank));
      end
    end
  end

  cbp_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_write),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    store_address <= token_address;
    store_stream <= token_stream;
    store_parity <= token_parity;
    store_row <= token_row;
    store_data <= merged;
  end

endmodule
