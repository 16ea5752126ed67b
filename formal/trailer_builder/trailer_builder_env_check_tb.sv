module trailer_builder_env_check_tb;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       event_valid = 1'b0;
  logic [1:0] event_kind = '0;
  logic [5:0] event_stream = '0;
  logic [2:0] event_slots = '0;
  logic       event_close_piece = 1'b0;
  logic       event_write = 1'b0;
  logic [1:0] event_write_slot = '0;
  logic       event_space = 1'b1;
  logic       trailer_valid = 1'b0;
  logic       trailer_pop = 1'b0;
  string      violation;

  trailer_builder_env_check u_check (.*);

  always #1 clk = ~clk;

  task automatic send_event(logic [1:0] kind, logic [5:0] stream, logic [2:0] slots, logic close_piece, logic [1:0] write_slot);
    event_valid <= 1'b1;
    event_kind <= kind;
    event_stream <= stream;
    event_slots <= slots;
    event_close_piece <= close_piece;
    event_write_slot <= write_slot;
    @(posedge clk);
    event_valid <= 1'b0;
  endtask

  // Each case breaks one rule, picked by +violation=NAME; "none" breaks nothing.
  initial begin
    if (!$value$plusargs("violation=%s", violation))
      violation = "none";
    repeat (2) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    case (violation)
      "slot_order": begin
        send_event(2'd0, 6'd5, 3'd1, 1'b0, 2'd0);
        @(posedge clk);
        send_event(2'd1, 6'd5, 3'd3, 1'b1, 2'd0);
      end
      "owed": begin
        send_event(2'd1, 6'd1, 3'd1, 1'b1, 2'd0);
        repeat (2) @(posedge clk);
        send_event(2'd1, 6'd2, 3'd1, 1'b1, 2'd0);
        repeat (2) @(posedge clk);
        send_event(2'd1, 6'd3, 3'd1, 1'b1, 2'd0);
      end
      "space": begin
        event_space <= 1'b0;
        send_event(2'd2, 6'd1, 3'd0, 1'b0, 2'd0);
      end
      "kind": begin
        send_event(2'd3, 6'd1, 3'd0, 1'b0, 2'd0);
      end
      "pop": begin
        trailer_pop <= 1'b1;
        @(posedge clk);
        trailer_pop <= 1'b0;
      end
      "spacing": begin
        send_event(2'd0, 6'd1, 3'd2, 1'b0, 2'd1);
        send_event(2'd0, 6'd2, 3'd2, 1'b0, 2'd1);
      end
      "setups": begin
        send_event(2'd2, 6'd1, 3'd0, 1'b0, 2'd0);
        @(posedge clk);
        send_event(2'd2, 6'd2, 3'd0, 1'b0, 2'd0);
      end
      "flush": begin
        send_event(2'd1, 6'd1, 3'd1, 1'b0, 2'd0);
        repeat (3) @(posedge clk);
        send_event(2'd1, 6'd2, 3'd1, 1'b1, 2'd0);
      end
      "idle": begin
        send_event(2'd1, 6'd1, 3'd1, 1'b0, 2'd0);
        @(posedge clk);
        send_event(2'd0, 6'd2, 3'd1, 1'b0, 2'd0);
      end
      "setup_beat": begin
        send_event(2'd2, 6'd1, 3'd0, 1'b0, 2'd0);
        send_event(2'd0, 6'd2, 3'd1, 1'b0, 2'd0);
      end
      "flush_setup": begin
        send_event(2'd1, 6'd1, 3'd1, 1'b0, 2'd0);
        send_event(2'd2, 6'd2, 3'd0, 1'b0, 2'd0);
      end
      "odd_after_close": begin
        send_event(2'd1, 6'd1, 3'd1, 1'b1, 2'd0);
        send_event(2'd0, 6'd1, 3'd2, 1'b0, 2'd1);
      end
      "close_pair": begin
        send_event(2'd1, 6'd1, 3'd1, 1'b1, 2'd0);
        send_event(2'd1, 6'd2, 3'd1, 1'b1, 2'd0);
      end
      "setup_flush": begin
        send_event(2'd2, 6'd1, 3'd0, 1'b0, 2'd0);
        send_event(2'd1, 6'd2, 3'd1, 1'b0, 2'd0);
      end
      "slot_flush": begin
        send_event(2'd1, 6'd1, 3'd1, 1'b1, 2'd0);
        @(posedge clk);
        send_event(2'd0, 6'd2, 3'd1, 1'b0, 2'd0);
        send_event(2'd1, 6'd3, 3'd1, 1'b0, 2'd0);
      end
      default: begin
        send_event(2'd0, 6'd5, 3'd1, 1'b0, 2'd0);
        @(posedge clk);
        send_event(2'd0, 6'd5, 3'd2, 1'b0, 2'd1);
        @(posedge clk);
        send_event(2'd1, 6'd5, 3'd3, 1'b1, 2'd0);
        send_event(2'd0, 6'd5, 3'd1, 1'b0, 2'd0);
      end
    endcase

    repeat (4) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
