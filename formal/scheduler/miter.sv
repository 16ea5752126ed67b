// Miter of the scheduler against a mutated copy, for covers and proofs.
module scheduler_miter #(
  parameter int NUM_STREAMS = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [5:0] left_stream_start,
  input  logic left_continues_start,
  input  logic head_valid,
  input  logic [255:0] head_data,
  input  logic [31:0] head_keep,
  input  logic head_last,
  input  logic [127:0] head_user,
  input  logic [NUM_STREAMS-1:0] head_stream_hot,
  input  logic head_first,
  input  logic head_maybe,
  input  logic [1:0] queue_first_count,
  input  logic [2:0] queued_first,
  input  logic [17:0] queued_stream,
  input  logic [1:0] queue_recent,
  input  logic [1:0] queue_maybe_count,
  input  logic pushed,
  input  logic pushed_last,
  input  logic offer_valid,
  input  logic offer_last,
  input  logic tready,
  input  logic descriptor_valid,
  input  logic [127:0] descriptor,
  input  logic [NUM_STREAMS-1:0] descriptor_stream_hot,
  input  logic lane_space,
  input  logic [1:0] lane_busy,
  input  logic [11:0] lane_busy_stream,
  input  logic [1:0] lane_busy_parity,
  input  logic [7:0] lane_busy_rows,
  input  logic [7:0] lane_done_rows,
  input  logic lane_window_valid,
  input  logic lane_window_entry,
  input  logic [3:0] lane_window_row,
  input  logic [3:0] lane_window_space,
  input  logic event_space,
  input  logic beat_sent,
  input  logic cmd_valid,
  input  logic [1:0] cmd_op,
  input  logic [5:0] cmd_stream,
  input  logic [31:0] cmd_lba,
  input  logic [15:0] cmd_apptag,
  input  logic [5:0] stream_sel
);

  // OUTPUTS OF BOTH COPIES
  logic pop_original, pop_mutant;
  logic pace_ok_original, pace_ok_mutant;
  logic pace_roomy_original, pace_roomy_mutant;
  logic port_safe_ok_original, port_safe_ok_mutant;
  logic [NUM_STREAMS-1:0] stream_risky_original, stream_risky_mutant;
  logic [2:0] queued_unstarted_original, queued_unstarted_mutant;
  logic port_first_original, port_first_mutant;
  logic port_maybe_original, port_maybe_mutant;
  logic descriptor_enable_original, descriptor_enable_mutant;
  logic fix_first_original, fix_first_mutant;
  logic fix_maybe_original, fix_maybe_mutant;
  logic token_valid_original, token_valid_mutant;
  logic token_read_original, token_read_mutant;
  logic [1:0] token_bank_original, token_bank_mutant;
  logic [7:0] token_address_original, token_address_mutant;
  logic [NUM_STREAMS/16-1:0] token_read_banks_original, token_read_banks_mutant;
  logic [NUM_STREAMS/16-1:0] lane_read_banks_original, lane_read_banks_mutant;
  logic [5:0] token_stream_original, token_stream_mutant;
  logic token_parity_original, token_parity_mutant;
  logic [3:0] token_row_original, token_row_mutant;
  logic [13:0] token_row_hot_original, token_row_hot_mutant;
  logic [4:0] token_rotation_original, token_rotation_mutant;
  logic [1:0] token_base_original, token_base_mutant;
  logic token_keep_left_original, token_keep_left_mutant;
  logic [255:0] token_data_original, token_data_mutant;
  logic token_check_original, token_check_mutant;
  logic token_block_first_original, token_block_first_mutant;
  logic token_block_last_original, token_block_last_mutant;
  logic [15:0] token_guard_original, token_guard_mutant;
  logic [4:0] token_pad_original, token_pad_mutant;
  logic left_pending_original, left_pending_mutant;
  logic [5:0] left_stream_original, left_stream_mutant;
  logic left_parity_original, left_parity_mutant;
  logic [13:0] left_row_hot_original, left_row_hot_mutant;
  logic left_move_original, left_move_mutant;
  logic [5:0] left_new_stream_original, left_new_stream_mutant;
  logic left_new_parity_original, left_new_parity_mutant;
  logic lane_push_original, lane_push_mutant;
  logic lane_hold_original, lane_hold_mutant;
  logic lane_release_original, lane_release_mutant;
  logic [5:0] lane_stream_original, lane_stream_mutant;
  logic [7:0] lane_base_original, lane_base_mutant;
  logic lane_parity_original, lane_parity_mutant;
  logic [3:0] lane_rows_original, lane_rows_mutant;
  logic [3:0] lane_hold_row_original, lane_hold_row_mutant;
  logic [4:0] lane_tail_original, lane_tail_mutant;
  logic event_valid_original, event_valid_mutant;
  logic [1:0] event_kind_original, event_kind_mutant;
  logic [5:0] event_stream_original, event_stream_mutant;
  logic [31:0] event_tag_original, event_tag_mutant;
  logic [63:0] event_tuple_original, event_tuple_mutant;
  logic [2:0] event_slots_original, event_slots_mutant;
  logic event_close_piece_original, event_close_piece_mutant;
  logic [15:0] event_close_offset_original, event_close_offset_mutant;
  logic [15:0] event_close_length_original, event_close_length_mutant;
  logic event_write_original, event_write_mutant;
  logic [1:0] event_write_slot_original, event_write_slot_mutant;
  logic [15:0] event_write_offset_original, event_write_offset_mutant;
  logic [15:0] event_write_length_original, event_write_length_mutant;
  logic cmd_taken_original, cmd_taken_mutant;
  logic err_desc_inc_original, err_desc_inc_mutant;
  logic err_length_inc_original, err_length_inc_mutant;
  logic [17:0] stream_state_original, stream_state_mutant;

  cbp_scheduler #(.NUM_STREAMS(NUM_STREAMS)) u_original (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .left_stream_start(left_stream_start),
    .left_continues_start(left_continues_start),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_keep(head_keep),
    .head_last(head_last),
    .head_user(head_user),
    .head_stream_hot(head_stream_hot),
    .head_first(head_first),
    .head_maybe(head_maybe),
    .queue_first_count(queue_first_count),
    .queued_first(queued_first),
    .queued_stream(queued_stream),
    .queue_recent(queue_recent),
    .queue_maybe_count(queue_maybe_count),
    .pushed(pushed),
    .pushed_last(pushed_last),
    .offer_valid(offer_valid),
    .offer_last(offer_last),
    .tready(tready),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_stream_hot(descriptor_stream_hot),
    .pop(pop_original),
    .pace_ok(pace_ok_original),
    .pace_roomy(pace_roomy_original),
    .port_safe_ok(port_safe_ok_original),
    .stream_risky(stream_risky_original),
    .queued_unstarted(queued_unstarted_original),
    .port_first(port_first_original),
    .port_maybe(port_maybe_original),
    .descriptor_enable(descriptor_enable_original),
    .fix_first(fix_first_original),
    .fix_maybe(fix_maybe_original),
    .token_valid(token_valid_original),
    .token_read(token_read_original),
    .token_bank(token_bank_original),
    .token_address(token_address_original),
    .token_read_banks(token_read_banks_original),
    .lane_read_banks(lane_read_banks_original),
    .token_stream(token_stream_original),
    .token_parity(token_parity_original),
    .token_row(token_row_original),
    .token_row_hot(token_row_hot_original),
    .token_rotation(token_rotation_original),
    .token_base(token_base_original),
    .token_keep_left(token_keep_left_original),
    .token_data(token_data_original),
    .token_check(token_check_original),
    .token_block_first(token_block_first_original),
    .token_block_last(token_block_last_original),
    .token_guard(token_guard_original),
    .token_pad(token_pad_original),
    .left_pending(left_pending_original),
    .left_stream(left_stream_original),
    .left_parity(left_parity_original),
    .left_row_hot(left_row_hot_original),
    .left_move(left_move_original),
    .left_new_stream(left_new_stream_original),
    .left_new_parity(left_new_parity_original),
    .lane_push(lane_push_original),
    .lane_hold(lane_hold_original),
    .lane_release(lane_release_original),
    .lane_stream(lane_stream_original),
    .lane_base(lane_base_original),
    .lane_parity(lane_parity_original),
    .lane_rows(lane_rows_original),
    .lane_hold_row(lane_hold_row_original),
    .lane_tail(lane_tail_original),
    .lane_space(lane_space),
    .lane_busy(lane_busy),
    .lane_busy_stream(lane_busy_stream),
    .lane_busy_parity(lane_busy_parity),
    .lane_busy_rows(lane_busy_rows),
    .lane_done_rows(lane_done_rows),
    .lane_window_valid(lane_window_valid),
    .lane_window_entry(lane_window_entry),
    .lane_window_row(lane_window_row),
    .lane_window_space(lane_window_space),
    .event_valid(event_valid_original),
    .event_kind(event_kind_original),
    .event_stream(event_stream_original),
    .event_tag(event_tag_original),
    .event_tuple(event_tuple_original),
    .event_slots(event_slots_original),
    .event_close_piece(event_close_piece_original),
    .event_close_offset(event_close_offset_original),
    .event_close_length(event_close_length_original),
    .event_write(event_write_original),
    .event_write_slot(event_write_slot_original),
    .event_write_offset(event_write_offset_original),
    .event_write_length(event_write_length_original),
    .event_space(event_space),
    .beat_sent(beat_sent),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_stream(cmd_stream),
    .cmd_lba(cmd_lba),
    .cmd_apptag(cmd_apptag),
    .cmd_taken(cmd_taken_original),
    .err_desc_inc(err_desc_inc_original),
    .err_length_inc(err_length_inc_original),
    .stream_sel(stream_sel),
    .stream_state(stream_state_original)
  );

  cbp_scheduler_mutant #(.NUM_STREAMS(NUM_STREAMS)) u_mutant (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .left_stream_start(left_stream_start),
    .left_continues_start(left_continues_start),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_keep(head_keep),
    .head_last(head_last),
    .head_user(head_user),
    .head_stream_hot(head_stream_hot),
    .head_first(head_first),
    .head_maybe(head_maybe),
    .queue_first_count(queue_first_count),
    .queued_first(queued_first),
    .queued_stream(queued_stream),
    .queue_recent(queue_recent),
    .queue_maybe_count(queue_maybe_count),
    .pushed(pushed),
    .pushed_last(pushed_last),
    .offer_valid(offer_valid),
    .offer_last(offer_last),
    .tready(tready),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_stream_hot(descriptor_stream_hot),
    .pop(pop_mutant),
    .pace_ok(pace_ok_mutant),
    .pace_roomy(pace_roomy_mutant),
    .port_safe_ok(port_safe_ok_mutant),
    .stream_risky(stream_risky_mutant),
    .queued_unstarted(queued_unstarted_mutant),
    .port_first(port_first_mutant),
    .port_maybe(port_maybe_mutant),
    .descriptor_enable(descriptor_enable_mutant),
    .fix_first(fix_first_mutant),
    .fix_maybe(fix_maybe_mutant),
    .token_valid(token_valid_mutant),
    .token_read(token_read_mutant),
    .token_bank(token_bank_mutant),
    .token_address(token_address_mutant),
    .token_read_banks(token_read_banks_mutant),
    .lane_read_banks(lane_read_banks_mutant),
    .token_stream(token_stream_mutant),
    .token_parity(token_parity_mutant),
    .token_row(token_row_mutant),
    .token_row_hot(token_row_hot_mutant),
    .token_rotation(token_rotation_mutant),
    .token_base(token_base_mutant),
    .token_keep_left(token_keep_left_mutant),
    .token_data(token_data_mutant),
    .token_check(token_check_mutant),
    .token_block_first(token_block_first_mutant),
    .token_block_last(token_block_last_mutant),
    .token_guard(token_guard_mutant),
    .token_pad(token_pad_mutant),
    .left_pending(left_pending_mutant),
    .left_stream(left_stream_mutant),
    .left_parity(left_parity_mutant),
    .left_row_hot(left_row_hot_mutant),
    .left_move(left_move_mutant),
    .left_new_stream(left_new_stream_mutant),
    .left_new_parity(left_new_parity_mutant),
    .lane_push(lane_push_mutant),
    .lane_hold(lane_hold_mutant),
    .lane_release(lane_release_mutant),
    .lane_stream(lane_stream_mutant),
    .lane_base(lane_base_mutant),
    .lane_parity(lane_parity_mutant),
    .lane_rows(lane_rows_mutant),
    .lane_hold_row(lane_hold_row_mutant),
    .lane_tail(lane_tail_mutant),
    .lane_space(lane_space),
    .lane_busy(lane_busy),
    .lane_busy_stream(lane_busy_stream),
    .lane_busy_parity(lane_busy_parity),
    .lane_busy_rows(lane_busy_rows),
    .lane_done_rows(lane_done_rows),
    .lane_window_valid(lane_window_valid),
    .lane_window_entry(lane_window_entry),
    .lane_window_row(lane_window_row),
    .lane_window_space(lane_window_space),
    .event_valid(event_valid_mutant),
    .event_kind(event_kind_mutant),
    .event_stream(event_stream_mutant),
    .event_tag(event_tag_mutant),
    .event_tuple(event_tuple_mutant),
    .event_slots(event_slots_mutant),
    .event_close_piece(event_close_piece_mutant),
    .event_close_offset(event_close_offset_mutant),
    .event_close_length(event_close_length_mutant),
    .event_write(event_write_mutant),
    .event_write_slot(event_write_slot_mutant),
    .event_write_offset(event_write_offset_mutant),
    .event_write_length(event_write_length_mutant),
    .event_space(event_space),
    .beat_sent(beat_sent),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_stream(cmd_stream),
    .cmd_lba(cmd_lba),
    .cmd_apptag(cmd_apptag),
    .cmd_taken(cmd_taken_mutant),
    .err_desc_inc(err_desc_inc_mutant),
    .err_length_inc(err_length_inc_mutant),
    .stream_sel(stream_sel),
    .stream_state(stream_state_mutant)
  );

  // COMPARE
  logic [62:0] differs;

  always_comb begin
    differs[0] = pop_original != pop_mutant;
    differs[1] = pace_ok_original != pace_ok_mutant;
    differs[2] = pace_roomy_original != pace_roomy_mutant;
    differs[3] = port_safe_ok_original != port_safe_ok_mutant;
    differs[4] = stream_risky_original != stream_risky_mutant;
    differs[5] = queued_unstarted_original != queued_unstarted_mutant;
    differs[6] = port_first_original != port_first_mutant;
    differs[7] = port_maybe_original != port_maybe_mutant;
    differs[8] = descriptor_enable_original != descriptor_enable_mutant;
    differs[9] = fix_first_original != fix_first_mutant;
    differs[10] = fix_maybe_original != fix_maybe_mutant;
    differs[11] = token_valid_original != token_valid_mutant;
    differs[12] = token_read_original != token_read_mutant;
    differs[13] = token_bank_original != token_bank_mutant;
    differs[14] = token_address_original != token_address_mutant;
    differs[15] = token_read_banks_original != token_read_banks_mutant;
    differs[16] = lane_read_banks_original != lane_read_banks_mutant;
    differs[17] = token_stream_original != token_stream_mutant;
    differs[18] = token_parity_original != token_parity_mutant;
    differs[19] = token_row_original != token_row_mutant;
    differs[20] = token_row_hot_original != token_row_hot_mutant;
    differs[21] = token_rotation_original != token_rotation_mutant;
    differs[22] = token_base_original != token_base_mutant;
    differs[23] = token_keep_left_original != token_keep_left_mutant;
    differs[24] = token_data_original != token_data_mutant;
    differs[25] = token_check_original != token_check_mutant;
    differs[26] = token_block_first_original != token_block_first_mutant;
    differs[27] = token_block_last_original != token_block_last_mutant;
    differs[28] = token_guard_original != token_guard_mutant;
    differs[29] = token_pad_original != token_pad_mutant;
    differs[30] = left_pending_original != left_pending_mutant;
    differs[31] = left_stream_original != left_stream_mutant;
    differs[32] = left_parity_original != left_parity_mutant;
    differs[33] = left_row_hot_original != left_row_hot_mutant;
    differs[34] = left_move_original != left_move_mutant;
    differs[35] = left_new_stream_original != left_new_stream_mutant;
    differs[36] = left_new_parity_original != left_new_parity_mutant;
    differs[37] = lane_push_original != lane_push_mutant;
    differs[38] = lane_hold_original != lane_hold_mutant;
    differs[39] = lane_release_original != lane_release_mutant;
    differs[40] = lane_stream_original != lane_stream_mutant;
    differs[41] = lane_base_original != lane_base_mutant;
    differs[42] = lane_parity_original != lane_parity_mutant;
    differs[43] = lane_rows_original != lane_rows_mutant;
    differs[44] = lane_hold_row_original != lane_hold_row_mutant;
    differs[45] = lane_tail_original != lane_tail_mutant;
    differs[46] = event_valid_original != event_valid_mutant;
    differs[47] = event_kind_original != event_kind_mutant;
    differs[48] = event_stream_original != event_stream_mutant;
    differs[49] = event_tag_original != event_tag_mutant;
    differs[50] = event_tuple_original != event_tuple_mutant;
    differs[51] = event_slots_original != event_slots_mutant;
    differs[52] = event_close_piece_original != event_close_piece_mutant;
    differs[53] = event_close_offset_original != event_close_offset_mutant;
    differs[54] = event_close_length_original != event_close_length_mutant;
    differs[55] = event_write_original != event_write_mutant;
    differs[56] = event_write_slot_original != event_write_slot_mutant;
    differs[57] = event_write_offset_original != event_write_offset_mutant;
    differs[58] = event_write_length_original != event_write_length_mutant;
    differs[59] = cmd_taken_original != cmd_taken_mutant;
    differs[60] = err_desc_inc_original != err_desc_inc_mutant;
    differs[61] = err_length_inc_original != err_length_inc_mutant;
    differs[62] = stream_state_original != stream_state_mutant;
  end

  // RESET
  // The core reset comes out of the reset pipe as one level, so it is held
  // for the first two cycles and is free after that.
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age < 2'd2) begin
      assume (rst);
    end
    assume (!test_enable);
  end

  // POWER-UP VALUE OF THE LEFTOVER
  // The leftover stream and continue flag have no reset. Both copies load
  // the same free value in reset, held for the whole run, and every other
  // flop starts at zero.
  logic [5:0] left_stream_held;
  logic       left_continues_held;

  always_ff @(posedge clk) begin
    left_stream_held <= left_stream_start;
    left_continues_held <= left_continues_start;
  end

  always_comb begin
    if (age != 2'd0) begin
      assume (left_stream_start == left_stream_held);
      assume (left_continues_start == left_continues_held);
    end
  end

  // ENVIRONMENT
`ifdef SCHEDULER_ENV
  scheduler_env_check #(.NUM_STREAMS(NUM_STREAMS)) u_environment (.*);
`endif

  // LEFTOVER VALID SINCE RESET
  // While no advance, command or close has rewritten left_valid since reset,
  // the leftover stream is not enabled, so no block on it can start and the
  // reset value of left_valid is never read.
`ifdef RESET_LEFTOVER
  logic since_reset;
  logic left_enabled;

  assign left_enabled = |(u_original.stream_enabled & (NUM_STREAMS'(1) << u_original.left_stream));

  always_ff @(posedge clk) begin
    if (rst) begin
      since_reset <= 1'b1;
    end else if (u_original.advance
                 | (u_original.run_command & (cmd_op != 2'd3) & (cmd_stream == u_original.left_stream))
                 | (u_original.close_flush & (u_original.flush_stream == u_original.left_stream))) begin
      since_reset <= 1'b0;
    end
  end

  always_comb begin
    if (!rst && age == 2'd3 && since_reset) begin
      assert (!left_enabled);
      assert (!((u_original.state == 3'd0) & head_valid & ~u_original.decode_error & (u_original.decode_stream == u_original.left_stream)));
    end
  end
`endif

  // LANE PUSH BESIDE A LEFTOVER IN THE GAP
  // A leftover written from the gap state never shares its stream with the
  // early lane push of the block that waits behind it.
`ifdef LEFT_GAP
  always_comb begin
    if (!rst && age == 2'd3) begin
      assert (!(u_original.early_push & (u_original.state == 3'd1) & (u_original.block_stream == u_original.left_stream)));
    end
    cover (u_original.early_push & (u_original.state == 3'd1));
  end
`endif

  // RESULT
`ifdef MITER_PROVE
  always_comb begin
    assert (differs == '0);
  end
`elsif MITER_COVER
  always_comb begin
    cover (differs != '0);
  end
`endif

endmodule
