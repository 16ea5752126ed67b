// Packer core from the ingress port to the beats offered to the egress.
module cbp_core #(
  parameter int NUM_STREAMS = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_pin,
  input  logic         test_enable,

  // INGRESS
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [127:0] s_axis_tuser,

  // EGRESS
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic [63:0]  beat_pi,
  input  logic         beat_sent,

  // CONTROL
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [5:0]   cmd_stream,
  input  logic [31:0]  cmd_lba,
  input  logic [15:0]  cmd_apptag,
  output logic         cmd_taken,
  output logic         err_guard_inc,
  output logic         err_desc_inc,
  output logic         err_length_inc,
  input  logic [5:0]   stream_sel,
  output logic [17:0]  stream_state
);

  localparam int BANKS = NUM_STREAMS / 16;

  // INGRESS PORT
  logic         pace_ok;
  logic         pace_roomy;
  logic         port_safe_ok;
  logic [NUM_STREAMS-1:0] stream_risky;
  logic [2:0]   queued_unstarted;
  logic         port_first;
  logic         port_maybe;
  logic         descriptor_enable;
  logic         fix_first;
  logic         fix_maybe;
  logic         pop;
  logic         head_valid;
  logic [255:0] head_data;
  logic [31:0]  head_keep;
  logic         head_last;
  logic [127:0] head_user;
  logic [NUM_STREAMS-1:0] head_stream_hot;
  logic [NUM_STREAMS-1:0] descriptor_stream_hot;
  logic         head_first;
  logic         head_maybe;
  logic [1:0]   queue_first_count;
  logic [2:0]   queued_first;
  logic [17:0]  queued_stream;
  logic [1:0]   queue_recent;
  logic [1:0]   queue_maybe_count;
  logic         pushed;
  logic         pushed_last;
  logic         descriptor_valid;
  logic [127:0] descriptor;

  cbp_ingress_port #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_ingress (
    .clk               (clk),
    .rst               (rst),
    .rst_n_pin         (rst_n_pin),
    .test_enable       (test_enable),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .pace_ok           (pace_ok),
    .pace_roomy        (pace_roomy),
    .port_safe_ok      (port_safe_ok),
    .stream_risky      (stream_risky),
    .queued_unstarted  (queued_unstarted),
    .port_first        (port_first),
    .port_maybe        (port_maybe),
    .descriptor_enable (descriptor_enable),
    .fix_first         (fix_first),
    .fix_maybe         (fix_maybe),
    .pop               (pop),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_keep         (head_keep),
    .head_last         (head_last),
    .head_user         (head_user),
    .head_stream_hot   (head_stream_hot),
    .head_first        (head_first),
    .head_maybe        (head_maybe),
    .first_count       (queue_first_count),
    .queued_first      (queued_first),
    .queued_stream     (queued_stream),
    .recent            (queue_recent),
    .maybe_count       (queue_maybe_count),
    .pushed            (pushed),
    .pushed_last       (pushed_last),
    .descriptor_valid  (descriptor_valid),
    .descriptor        (descriptor),
    .descriptor_stream_hot (descriptor_stream_hot)
  );

  // SCHEDULER
  logic         token_valid;
  logic         token_read;
  logic [1:0]   token_bank;
  logic [7:0]   token_address;
  logic [5:0]   token_stream;
  logic         token_parity;
  logic [3:0]   token_row;
  logic [13:0]  token_row_hot;
  logic [4:0]   token_rotation;
  logic [1:0]   token_base;
  logic         token_keep_left;
  logic [255:0] token_data;
  logic         token_check;
  logic         token_block_first;
  logic         token_block_last;
  logic [15:0]  token_guard;
  logic [BANKS-1:0] token_read_banks;
  logic [BANKS-1:0] lane_read_banks;
  logic [BANKS-1:0] lane_store_banks;
  logic [4:0]   token_pad;
  logic         left_pending;
  logic [5:0]   left_stream;
  logic         left_parity;
  logic [13:0]  left_row_hot;
  logic         left_move;
  logic [5:0]   left_new_stream;
  logic         left_new_parity;
  logic         lane_push;
  logic         lane_hold;
  logic         lane_release;
  logic [3:0]   lane_hold_row;
  logic [5:0]   lane_stream;
  logic [7:0]   lane_base;
  logic         lane_parity;
  logic [3:0]   lane_rows;
  logic [4:0]   lane_tail;
  logic         lane_space;
  logic [1:0]   lane_busy;
  logic [11:0]  lane_busy_stream;
  logic [1:0]   lane_busy_parity;
  logic [7:0]   lane_busy_rows;
  logic [7:0]   lane_done_rows;
  logic         lane_window_valid;
  logic         lane_window_entry;
  logic [3:0]   lane_window_row;
  logic [3:0]   lane_window_space;
  logic         event_valid;
  logic [1:0]   event_kind;
  logic [5:0]   event_stream;
  logic [31:0]  event_tag;
  logic [63:0]  event_tuple;
  logic [2:0]   event_slots;
  logic         event_close_piece;
  logic [15:0]  event_close_offset;
  logic [15:0]  event_close_length;
  logic         event_write;
  logic [1:0]   event_write_slot;
  logic [15:0]  event_write_offset;
  logic [15:0]  event_write_length;
  logic         event_space;
  logic         s_axis_tready_copy;

  assign s_axis_tready_copy = s_axis_tready;

  cbp_scheduler #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_scheduler (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_keep          (head_keep),
    .head_last          (head_last),
    .head_user          (head_user),
    .head_stream_hot    (head_stream_hot),
    .head_first         (head_first),
    .head_maybe         (head_maybe),
    .queue_first_count  (queue_first_count),
    .queued_first       (queued_first),
    .queued_stream      (queued_stream),
    .queue_recent       (queue_recent),
    .queue_maybe_count  (queue_maybe_count),
    .pushed             (pushed),
    .pushed_last        (pushed_last),
    .offer_valid        (s_axis_tvalid),
    .offer_last         (s_axis_tlast),
    .tready             (s_axis_tready_copy),
    .descriptor_valid   (descriptor_valid),
    .descriptor         (descriptor),
    .descriptor_stream_hot (descriptor_stream_hot),
    .pop                (pop),
    .pace_ok            (pace_ok),
    .pace_roomy         (pace_roomy),
    .port_safe_ok       (port_safe_ok),
    .stream_risky       (stream_risky),
    .queued_unstarted   (queued_unstarted),
    .port_first         (port_first),
    .port_maybe         (port_maybe),
    .descriptor_enable  (descriptor_enable),
    .fix_first          (fix_first),
    .fix_maybe          (fix_maybe),
    .token_valid        (token_valid),
    .token_read         (token_read),
    .token_bank         (token_bank),
    .token_address      (token_address),
    .token_read_banks   (token_read_banks),
    .lane_read_banks    (lane_read_banks),
    .token_stream       (token_stream),
    .token_parity       (token_parity),
    .token_row          (token_row),
    .token_row_hot      (token_row_hot),
    .token_rotation     (token_rotation),
    .token_base         (token_base),
    .token_keep_left    (token_keep_left),
    .token_data         (token_data),
    .token_check        (token_check),
    .token_block_first  (token_block_first),
    .token_block_last   (token_block_last),
    .token_guard        (token_guard),
    .token_pad          (token_pad),
    .left_pending       (left_pending),
    .left_stream        (left_stream),
    .left_parity        (left_parity),
    .left_row_hot       (left_row_hot),
    .left_move          (left_move),
    .left_new_stream    (left_new_stream),
    .left_new_parity    (left_new_parity),
    .lane_push          (lane_push),
    .lane_hold          (lane_hold),
    .lane_release       (lane_release),
    .lane_hold_row      (lane_hold_row),
    .lane_stream        (lane_stream),
    .lane_base          (lane_base),
    .lane_parity        (lane_parity),
    .lane_rows          (lane_rows),
    .lane_tail          (lane_tail),
    .lane_space         (lane_space),
    .lane_busy          (lane_busy),
    .lane_busy_stream   (lane_busy_stream),
    .lane_busy_parity   (lane_busy_parity),
    .lane_busy_rows     (lane_busy_rows),
    .lane_done_rows     (lane_done_rows),
    .lane_window_valid  (lane_window_valid),
    .lane_window_entry  (lane_window_entry),
    .lane_window_row    (lane_window_row),
    .lane_window_space  (lane_window_space),
    .event_valid        (event_valid),
    .event_kind         (event_kind),
    .event_stream       (event_stream),
    .event_tag          (event_tag),
    .event_tuple        (event_tuple),
    .event_slots        (event_slots),
    .event_close_piece  (event_close_piece),
    .event_close_offset (event_close_offset),
    .event_close_length (event_close_length),
    .event_write        (event_write),
    .event_write_slot   (event_write_slot),
    .event_write_offset (event_write_offset),
    .event_write_length (event_write_length),
    .event_space        (event_space),
    .beat_sent          (beat_sent),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_stream         (cmd_stream),
    .cmd_lba            (cmd_lba),
    .cmd_apptag         (cmd_apptag),
    .cmd_taken          (cmd_taken),
    .err_desc_inc       (err_desc_inc),
    .err_length_inc     (err_length_inc),
    .stream_sel         (stream_sel),
    .stream_state       (stream_state)
  );

  // BLOCK GUARD CHECK
  cbp_block_combiner u_block_combiner (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .token_valid       (token_valid),
    .token_check       (token_check),
    .token_block_first (token_block_first),
    .token_block_last  (token_block_last),
    .token_data        (token_data),
    .token_guard       (token_guard),
    .token_pad         (token_pad),
    .err_guard_inc     (err_guard_inc)
  );

  // ALIGNER AND MERGE
  logic [BANKS-1:0]       read_banks;
  logic [7:0]             read_address;
  logic                   store_write;
  logic [BANKS-1:0]       store_banks;
  logic [7:0]             store_address;
  logic [255:0]           store_data;
  logic [5:0]             store_stream;
  logic                   store_parity;
  logic [3:0]             store_row;
  logic [256*BANKS-1:0]   bank_read_data;

  cbp_aligner #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_aligner (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .token_valid      (token_valid),
    .token_read       (token_read),
    .token_bank       (token_bank),
    .token_address    (token_address),
    .token_read_banks (token_read_banks),
    .token_stream     (token_stream),
    .token_parity     (token_parity),
    .token_row        (token_row),
    .token_rotation   (token_rotation),
    .token_base       (token_base),
    .token_keep_left  (token_keep_left),
    .token_data       (token_data),
    .bank_read_data   (bank_read_data),
    .read_banks       (read_banks),
    .read_address     (read_address),
    .store_write      (store_write),
    .store_banks      (store_banks),
    .lane_store_banks (lane_store_banks),
    .store_address    (store_address),
    .store_data       (store_data),
    .store_stream     (store_stream),
    .store_parity     (store_parity),
    .store_row        (store_row)
  );

  // OPEN-SECTOR STORE
  logic [BANKS-1:0]   lane_access;
  logic [8*BANKS-1:0] lane_address;

  cbp_open_store #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_store (
    .clk            (clk),
    .rst            (rst),
    .read_banks     (read_banks),
    .read_address   (read_address),
    .store_banks    (store_banks),
    .store_address  (store_address),
    .store_data     (store_data),
    .lane_access    (lane_access),
    .lane_address   (lane_address),
    .bank_read_data (bank_read_data)
  );

  // READOUT LANE
  logic         lane_valid;
  logic [1:0]   lane_tag;
  logic [255:0] lane_data;

  cbp_readout_lane #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_lane (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .push           (lane_push),
    .push_hold      (lane_hold),
    .release_hold   (lane_release),
    .push_hold_row  (lane_hold_row),
    .push_stream    (lane_stream),
    .push_base      (lane_base),
    .push_parity    (lane_parity),
    .push_rows      (lane_rows),
    .push_tail      (lane_tail),
    .space          (lane_space),
    .busy           (lane_busy),
    .busy_stream    (lane_busy_stream),
    .busy_parity    (lane_busy_parity),
    .busy_rows      (lane_busy_rows),
    .done_rows      (lane_done_rows),
    .window_valid   (lane_window_valid),
    .window_entry   (lane_window_entry),
    .window_row     (lane_window_row),
    .window_space   (lane_window_space),
    .token_write    (token_valid & ~token_read),
    .token_stream   (token_stream),
    .token_parity   (token_parity),
    .token_row_hot  (token_row_hot),
    .left_pending   (left_pending),
    .left_stream    (left_stream),
    .left_parity    (left_parity),
    .left_row_hot   (left_row_hot),
    .left_move      (left_move),
    .left_new_stream (left_new_stream),
    .left_new_parity (left_new_parity),
    .read_banks     (lane_read_banks),
    .store_write    (store_write),
    .store_banks    (lane_store_banks),
    .store_data     (store_data),
    .store_stream   (store_stream),
    .store_parity   (store_parity),
    .store_row      (store_row),
    .lane_access    (lane_access),
    .lane_address   (lane_address),
    .bank_read_data (bank_read_data),
    .out_valid      (lane_valid),
    .out_tag        (lane_tag),
    .out_data       (lane_data)
  );

  // BUS STATIONS
  logic         station_valid;
  logic [1:0]   station_tag;
  logic [255:0] station_data;
  logic         east_valid;
  logic [1:0]   east_tag;
  logic [255:0] east_data;

  cbp_bus_station u_station_west (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (lane_valid),
    .in_tag      (lane_tag),
    .in_data     (lane_data),
    .out_valid   (station_valid),
    .out_tag     (station_tag),
    .out_data    (station_data)
  );

  cbp_bus_station u_station_east (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (station_valid),
    .in_tag      (station_tag),
    .in_data     (station_data),
    .out_valid   (east_valid),
    .out_tag     (east_tag),
    .out_data    (east_data)
  );

  // TRAILERS AND SECTOR GUARD
  logic         trailer_valid;
  logic [255:0] trailer_low;
  logic [255:0] trailer_high;
  logic [31:0]  trailer_lba;
  logic [15:0]  trailer_apptag;
  logic         trailer_pop;

  cbp_trailer_builder u_trailer (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .event_valid        (event_valid),
    .event_kind         (event_kind),
    .event_stream       (event_stream),
    .event_tag          (event_tag),
    .event_tuple        (event_tuple),
    .event_slots        (event_slots),
    .event_close_piece  (event_close_piece),
    .event_close_offset (event_close_offset),
    .event_close_length (event_close_length),
    .event_write        (event_write),
    .event_write_slot   (event_write_slot),
    .event_write_offset (event_write_offset),
    .event_write_length (event_write_length),
    .event_space        (event_space),
    .trailer_valid      (trailer_valid),
    .trailer_low        (trailer_low),
    .trailer_high       (trailer_high),
    .trailer_lba        (trailer_lba),
    .trailer_apptag     (trailer_apptag),
    .trailer_pop        (trailer_pop)
  );

  cbp_sector_combiner u_sector_combiner (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .row_valid      (east_valid),
    .row_tag        (east_tag),
    .row_data       (east_data),
    .trailer_valid  (trailer_valid),
    .trailer_low    (trailer_low),
    .trailer_high   (trailer_high),
    .trailer_lba    (trailer_lba),
    .trailer_apptag (trailer_apptag),
    .trailer_pop    (trailer_pop),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_pi        (beat_pi)
  );

endmodule
