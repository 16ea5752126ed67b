module check_fires_tb;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic store_write = 1'b0;
  logic [3:0] store_banks = 4'd0;
  logic push = 1'b0;
  logic token_write = 1'b0;
  logic [5:0] token_stream = '0;
  logic token_parity = 1'b0;
  logic [5:0] store_stream = '0;
  logic store_parity = 1'b0;

  always #1 clk = ~clk;

  cbp_readout_lane u_lane (
    .clk (clk), .rst (rst), .test_enable (1'b0),
    .push (push), .push_hold (1'b0), .release_hold (1'b0), .push_stream ('0), .push_base ('0),
    .push_parity (1'b0), .push_rows (4'd3), .push_hold_row ('0), .push_tail ('0), .space (),
    .busy (), .busy_stream (), .busy_parity (), .busy_rows (), .done_rows (), .window_valid (),
    .window_entry (), .window_row (), .window_space (),
    .token_write (token_write), .token_stream (token_stream), .token_parity (token_parity), .token_row_hot (14'd1),
    .left_pending (1'b0), .left_stream ('0), .left_parity (1'b0), .left_row_hot (14'd1), .left_move (1'b0),
    .left_new_stream ('0), .left_new_parity (1'b0), .read_banks ('0),
    .store_write (store_write), .store_banks (store_banks), .store_data ('0), .store_stream (store_stream),
    .store_parity (store_parity), .store_row ('0),
    .lane_access (), .lane_address (), .bank_read_data ('0), .out_valid (), .out_tag (), .out_data ()
  );

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    if ($test$plusargs("lead")) begin
      // Row 0 of stream 0's next sector lands while bank 0 is busy with stream 5.
      push <= 1'b1;
      token_write <= 1'b1;
      token_stream <= 6'd5;
      @(posedge clk);
      push <= 1'b0;
      token_stream <= 6'd0;
      token_parity <= 1'b1;
      store_write <= 1'b1;
      store_banks <= 4'd1;
      store_stream <= 6'd5;
      @(posedge clk);
      token_write <= 1'b0;
      store_stream <= 6'd0;
      store_parity <= 1'b1;
      @(posedge clk);
    end else if ($test$plusargs("clean")) begin
      // A write token of stream 0 row 0 and its store write in the next cycle.
      token_write <= 1'b1;
      @(posedge clk);
      token_write <= 1'b0;
      store_write <= 1'b1;
      store_banks <= 4'd1;
      @(posedge clk);
    end else begin
      // A store write with no write token before it.
      store_write <= 1'b1;
      store_banks <= 4'd1;
      @(posedge clk);
    end
    store_write <= 1'b0;
    store_banks <= 4'd0;
    repeat (3) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end
endmodule
