module cbp_packer_tb;
  import cbp_model_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY_LIMIT = 26;
  localparam int OWED_LIMIT = 10;
  localparam int READY_RISE_CYCLES = 8;      // clk cycles after the later reset ends
  localparam int LITE_ANSWER_CYCLES = 8;     // lite_clk cycles from the last channel handshake
  localparam int CORE_RESET_CYCLES = 8;
  localparam int LITE_RESET_CYCLES = 4;
  localparam int PIPELINE_CYCLES = 12;       // a sector counted this long before a release is ready
  localparam int CLASSIFY_CYCLES = 2;        // idle edges before a waiting first beat is taken
  localparam int MAX_ERRORS = 12;
  localparam int WAIT_LIMIT = 20000;
  localparam int ABORTED = -1;
  localparam int PROBE_PHASE_CYCLES = 1200;  // 1.5 times the longest clk chain, over three times the lite_clk one
  localparam int PROBE_STEADY_CYCLES = 300;  // end of the zero phase in which a chain output must not move

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_SETUP_LBA = 12'h00C;
  localparam logic [11:0] ADDR_SETUP_APPTAG = 12'h010;
  localparam logic [11:0] ADDR_STREAM_SEL = 12'h014;
  localparam logic [11:0] ADDR_STREAM_STATE = 12'h018;
  localparam logic [11:0] ADDR_ERR_GUARD = 12'h020;
  localparam logic [11:0] ADDR_ERR_DESC = 12'h024;
  localparam logic [11:0] ADDR_ERR_LENGTH = 12'h028;
  localparam logic [15:0] ID_CODE = 16'hCB01;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  real half_period_ns = 0.4444;

  // INGRESS
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [127:0] s_axis_tuser = '0;

  // EGRESS
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [255:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [63:0] m_axis_tuser;

  // CONTROL
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  // SCAN
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  bit probe_active = 0;
  bit scan_out_checked = 0;          // set by a probe that found no chain

  cbp_packer dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  cbp_model model;
  int num_streams = 0;               // from the ID register, which must give 32, 48 or 64
  string test_name = "";
  int errors = 0;
  longint cycle = 0;                 // clk edges so far
  longint lite_cycle = 0;            // lite_clk edges so far
  bit checking = 0;
  bit latency_checked = 1;           // cleared in the run with egress backpressure
  int max_latency = 0;
  int latency_count = 0;

  // EXPECTED EGRESS
  cbp_sector expected [$];
  cbp_sector sector_by_id [int];
  longint count_cycle [int];
  logic [255:0] received [16];
  int beat_index = 0;
  bit sector_reported = 0;
  longint counted_sectors = 0;
  longint sent_beats = 0;
  int flush_group = 1;
  int sectors_checked = 0;

  // INGRESS BEAT NOTES, DRIVEN WITH EACH BEAT
  bit offer_first = 0;
  bit offer_append = 0;
  bit offer_mark = 0;
  bit offer_risk = 0;                // some enabled stream could close on a first beat
  int offer_count_first = 0;
  int offer_count_number = 0;
  bit ingress_abort = 0;
  bit ingress_busy = 0;
  bit traffic_stop = 0;
  bit traffic_running = 0;
  int pause_beat = -1;               // the next block holds tvalid low before this beat
  int first_wait = 0;                // idle edges before the last block's first beat was taken
  int pause_cycles = 0;
  int beat_wait_limit = 4000;        // a longer wait for a beat or a drain is a hang; the runs need at most 527
  bit pause_active = 0;

  // FIRST BEAT WAIT
  // Checked only where nothing but classification can hold a first beat that
  // completes no sector: no command, flush, zero fill or egress hold.
  bit first_wait_checked = 0;
  bit first_wait_excused = 0;        // the next block follows a command
  int last_stream = -1;              // stream of the block taken last
  longint last_taken_cycle = 0;      // cycle of its last beat's handshake
  longint first_taken_cycle = 0;     // cycle of its first beat's handshake

  // PORT TOTALS AND WINDOWS
  longint ingress_beats = 0;
  longint egress_beats = 0;
  longint appends = 0;
  longint forbidden_cycles = 0;      // H of the throughput rule
  bit taken_before = 0;
  bit window_open = 0;
  longint window_start [5];
  longint window_result [5];         // cycles, ingress beats, appends, egress beats, forbidden cycles
  bit window_done = 0;
  real throughput_min = 1.0e9;

  // EGRESS READY CONTROL
  int ready_percent = 100;
  bit ready_hold = 0;
  bit hold_request = 0;
  int hold_phase = 0;
  int hold_length = 0;
  int hold_remaining = 0;
  longint drain_from = -1;           // every edge in this span must move a beat
  longint drain_until = -1;
  int drain_phase = 0;
  int releases_checked = 0;

  // CORE RESET TRACKING ON CLK
  bit core_reset_sampled = 0;
  bit in_core_reset = 0;
  longint tready_deadline = -1;
  bit stall_prev = 0;
  logic [255:0] held_data;
  logic [63:0] held_user;
  logic held_last;
  logic [255:0] idle_data;           // egress outputs at the last clk edge
  logic [63:0] idle_user;
  logic idle_last;
  bit idle_known = 0;

  // CONTROL PORT TRACKING ON LITE_CLK
  bit lite_reset_seen = 0;
  bit core_reset_seen_lite = 0;
  bit aw_accepted = 0;
  bit w_accepted = 0;
  bit ar_accepted = 0;
  logic [11:0] accepted_awaddr;
  bit write_expect_slverr = 0;
  bit read_expect_slverr = 0;
  bit b_stall = 0;                   // response shown and not taken at the last edge
  bit r_stall = 0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  logic [31:0] idle_rdata;           // s_axil_rdata at the last lite_clk edge
  bit idle_rdata_known = 0;
  longint write_deadline = -1;
  longint read_deadline = -1;
  longint readies_deadline = -1;
  bit arready_seen = 0;
  bit awready_seen = 0;
  bit wready_seen = 0;
  bit lite_release_pending = 0;
  bit bresp_zero = 0;                // from the end of a reset until the next response
  bit rresp_zero = 0;

  // HANDSHAKES AT THE LAST SAMPLING EDGE, FOR THE DRIVERS
  bit ingress_taken = 0;
  bit aw_taken = 0;
  bit w_taken = 0;
  bit ar_taken = 0;
  bit b_taken = 0;
  bit r_taken = 0;
  logic [1:0] taken_bresp;
  logic [1:0] taken_rresp;
  logic [31:0] taken_rdata;
  bit lite_reset_edge = 0;
  bit ready_next = 1;

  // Set by the driver tasks on their own handshakes.
  bit write_address_done = 0;
  bit write_data_done = 0;
  bit read_address_done = 0;
  int response_delay = 0;            // lite_clk edges a response is shown before bready or rready

  // REGISTER MODEL OF THE LITE DOMAIN
  logic [31:0] staged_lba = '0;
  logic [15:0] staged_tag = '0;
  logic [5:0] selected_stream = '0;
  bit core_reset_flag = 1;

  // INGRESS BLOCK
  class ingress_block;
    logic [127:0] descriptor;
    logic [255:0] data [$];
    logic [31:0] last_keep;
  endclass

  // REPORTING
  function automatic void fail(string message);
    if (errors >= MAX_ERRORS)
      return;
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string hex256(logic [255:0] value);
    return $sformatf("%064h", value);
  endfunction

  // RANDOM GENERATORS
  // The bench draws from generators of its own, each seeded from +seed on its
  // first draw. $urandom follows each simulator's own seeding of its threads,
  // which the two simulators do differently and which +seed did not reach.
  // Every process that draws while another one can has a generator and a
  // digest part of its own, so that neither depends on which process the
  // simulator wakes first in a time step.
  //
  // Never put two draws in one expression, argument list or concatenation, or
  // a draw in a branch of ?: or behind && and ||. The simulators evaluate these
  // in different orders, and one of them drew in an unselected branch of ?:.
  //
  // The generators are class objects, whose methods the simulator keeps as
  // functions of their own, so that the many draws of the runs stay small.
  localparam int RUN = 0;            // the run thread
  localparam int TRAFFIC = 1;        // forked traffic driver
  localparam int READY = 2;          // clk edge monitor: ready pattern, ingress descriptors
  localparam int RUN_GAPS = 3;       // idle cycles inside the blocks of each driver
  localparam int TRAFFIC_GAPS = 4;
  localparam int NOISE = 5;          // idle input values, left out of the digest
  localparam int GENERATORS = 6;

  class random_source;
    longint unsigned state;
    longint unsigned digest;
    bit noted;

    static function longint unsigned mix64(longint unsigned value);
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    function new(int seed, int index, bit noted);
      state = mix64(64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'(index + 1));
      digest = 64'h6A09_E667_F3BC_C908 + 64'(index);
      this.noted = noted;
    endfunction

    function void note(longint unsigned value);
      digest = mix64((digest ^ value) + 64'h9E37_79B9_7F4A_7C15);
    endfunction

    function logic [31:0] next();
      longint unsigned value;
      state += 64'h9E37_79B9_7F4A_7C15;
      value = mix64(state);
      if (noted)
        note(value);
      return value[63:32];
    endfunction

    // The bounds are inclusive, in either order, as with $urandom_range.
    function logic [31:0] range(logic [31:0] high, logic [31:0] low);
      logic [31:0] span;
      if (low > high) begin
        span = low;
        low = high;
        high = span;
      end
      span = high - low;
      return low + 32'(64'(next()) % (64'(span) + 64'd1));
    endfunction
  endclass

  int run_seed = 1;
  bit generators_seeded = 0;
  random_source generator_bank [GENERATORS];

  function automatic void seed_generators();
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    for (int g = 0; g < GENERATORS; g++)
      generator_bank[g] = new(run_seed, g, g != NOISE);
    generators_seeded = 1;
  endfunction

  function automatic void note(int part, longint unsigned value);
    if (!generators_seeded)
      seed_generators();
    generator_bank[part].note(value);
  endfunction

  function automatic logic [31:0] draw(int generator = RUN);
    if (!generators_seeded)
      seed_generators();
    return generator_bank[generator].next();
  endfunction

  function automatic logic [31:0] draw_range(logic [31:0] high, logic [31:0] low = 0, int generator = RUN);
    if (!generators_seeded)
      seed_generators();
    return generator_bank[generator].range(high, low);
  endfunction

  function automatic logic [31:0] stimulus_digest();
    longint unsigned value;
    value = 0;
    for (int g = 0; g < GENERATORS; g++)
      if (g != NOISE)
        value = random_source::mix64(value ^ generator_bank[g].digest);
    return value[63:32] ^ value[31:0];
  endfunction

  // CLOCK GENERATION
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      half_period_ns = period_ns / 2.0;
    forever begin
      #(half_period_ns * 1ns);
      lite_clk = ~lite_clk;
      clk = 1'b1;
      #(half_period_ns * 1ns);
      clk = 1'b0;
    end
  end

  // EXPECTED SECTORS FROM THE MODEL
  function automatic void take_sectors();
    while (model.sectors.size() > 0) begin
      cbp_sector sector;
      sector = model.sectors.pop_front();
      expected.push_back(sector);
      sector_by_id[sector.id] = sector;
    end
  endfunction

  function automatic void clear_egress_state();
    expected.delete();
    sector_by_id.delete();
    count_cycle.delete();
    beat_index = 0;
    sector_reported = 0;
    counted_sectors = 0;
    sent_beats = 0;
    stall_prev = 0;
  endfunction

  function automatic void count_sector(int id, longint owed, bit completing);
    if (count_cycle.exists(id))
      return;
    if (completing && owed > longint'(OWED_LIMIT))
      fail($sformatf("beat completing sector %0d accepted with %0d beats owed (limit %0d)", id, owed, OWED_LIMIT));
    count_cycle[id] = cycle;
    counted_sectors++;
  endfunction

  // WINDOWS
  function automatic void window_mark();
    if (!window_open) begin
      window_start[0] = cycle;
      window_start[1] = ingress_beats;
      window_start[2] = appends;
      window_start[3] = egress_beats;
      window_start[4] = forbidden_cycles;
      window_open = 1;
      window_done = 0;
    end else begin
      window_result[0] = cycle - window_start[0];
      window_result[1] = ingress_beats - window_start[1];
      window_result[2] = appends - window_start[2];
      window_result[3] = egress_beats - window_start[3];
      window_result[4] = forbidden_cycles - window_start[4];
      window_open = 0;
      window_done = 1;
    end
  endfunction

  // EGRESS BEAT CHECK
  function automatic void egress_beat();
    cbp_sector head;
    cbp_sector match;
    int match_index;
    int group_end;           // first flushed sector of the group not yet counted

    if (expected.size() == 0) begin
      fail($sformatf("egress beat %0d with no sector owed (tdata %s)", beat_index, hex256(m_axis_tdata)));
      return;
    end
    head = expected[0];

    if (beat_index == 0) begin
      sector_reported = 0;
      if (head.flushed) begin
        group_end = 0;
        if (head.group != 0)
          for (int i = expected.size() - 1; i >= 0; i--)
            if (expected[i].group == head.group && !count_cycle.exists(expected[i].id))
              group_end = i;
        count_sector(expected[group_end].id, 0, 0);
      end
    end

    if (m_axis_tlast !== (beat_index == 15) && !sector_reported) begin
      fail($sformatf("sector %0d (stream %0d) beat %0d: tlast %b", head.id, head.stream, beat_index, m_axis_tlast));
      sector_reported = 1;
    end
    if (beat_index < 15 && m_axis_tuser !== 64'h0 && !sector_reported) begin
      fail($sformatf("sector %0d (stream %0d) beat %0d: tuser %016h, expected 0", head.id, head.stream, beat_index, m_axis_tuser));
      sector_reported = 1;
    end
    received[beat_index] = m_axis_tdata;

    if (head.group == 0 && !sector_reported) begin
      if (m_axis_tdata !== head.beat[beat_index]) begin
        fail($sformatf("sector %0d (stream %0d) beat %0d:\n  expected %s\n  actual   %s", head.id, head.stream, beat_index, hex256(head.beat[beat_index]), hex256(m_axis_tdata)));
        sector_reported = 1;
      end else if (beat_index == 15 && m_axis_tuser !== head.pi) begin
        fail($sformatf("sector %0d (stream %0d) PI: expected %016h actual %016h", head.id, head.stream, head.pi, m_axis_tuser));
        sector_reported = 1;
      end
    end

    if (beat_index == 15) begin
      match_index = 0;
      if (head.group != 0) begin
        match_index = -1;
        for (int i = 0; i < expected.size() && expected[i].group == head.group; i++) begin
          bit same;
          same = (expected[i].pi === m_axis_tuser);
          for (int b = 0; b < 16; b++)
            if (expected[i].beat[b] !== received[b])
              same = 0;
          if (same && match_index < 0)
            match_index = i;
        end
        if (match_index < 0) begin
          fail($sformatf("flushed sector matches none of the %0d flushes owed; PI %016h, first expected stream %0d PI %016h",
                         head.group, m_axis_tuser, head.stream, head.pi));
          match_index = 0;
        end
      end
      match = expected[match_index];
      expected.delete(match_index);
      sectors_checked++;

      if (match.count_beat == COUNT_ZERO_FILL)
        count_sector(match.id, 0, 0);
      if (match.measured) begin
        if (!count_cycle.exists(match.id))
          fail($sformatf("sector %0d left before its completing beat was accepted", match.id));
        else if (latency_checked) begin
          int latency;
          latency = int'(cycle - count_cycle[match.id]);
          latency_count++;
          if (latency > max_latency)
            max_latency = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("sector %0d (stream %0d) guard latency %0d cycles, limit %0d", match.id, match.stream, latency, LATENCY_LIMIT));
        end
      end
    end

    beat_index = (beat_index + 1) % 16;
    sent_beats++;
    egress_beats++;
  endfunction

  // CLK EDGE MONITOR
  function automatic void clk_edge();
    longint owed;
    bit reset_now;

    reset_now = (rst_n === 1'b0);
    owed = 16 * counted_sectors - sent_beats;

    if (scan_out_checked && scan_out !== 16'h0000)
      fail($sformatf("scan_out %04h, expected 0", scan_out));

    // EGRESS OUTPUTS WHILE NOT VALID
    // The output register may still load beats in the first cycles of a core
    // reset, after the pin has cleared tvalid, so the hold is judged outside it.
    if (m_axis_tvalid === 1'b0 && idle_known && !core_reset_sampled
        && (m_axis_tdata !== idle_data || m_axis_tuser !== idle_user || m_axis_tlast !== idle_last))
      fail("m_axis_tdata, m_axis_tuser or m_axis_tlast changed while m_axis_tvalid was low");
    idle_data = m_axis_tdata;
    idle_user = m_axis_tuser;
    idle_last = m_axis_tlast;
    idle_known = 1;

    if (core_reset_sampled) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready not 0 after an edge that sampled rst_n low");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not 0 after an edge that sampled rst_n low");
      if (m_axis_tlast !== 1'b0)
        fail("m_axis_tlast not 0 after an edge that sampled rst_n low");
    end
    if (reset_now) begin
      core_reset_sampled = 1;
      in_core_reset = 1;
      tready_deadline = -1;
      stall_prev = 0;
      return;
    end
    core_reset_sampled = 0;
    if (in_core_reset) begin
      in_core_reset = 0;
      clear_egress_state();
      tready_deadline = cycle + longint'(READY_RISE_CYCLES);
    end else if (tready_deadline >= 0) begin
      if (s_axis_tready === 1'b1)
        tready_deadline = -1;
      else if (cycle >= tready_deadline) begin
        fail("s_axis_tready did not rise within 8 cycles of the end of a core reset");
        tready_deadline = -1;
      end
    end

    // CYCLES THE LATENCY BOUND FORBIDS
    // A completing beat may not be taken while more than 10 beats are owed, and
    // a first beat offered right after a handshake is then allowed one cycle for
    // its classification if some stream could close on it. A cycle counts once.
    if (s_axis_tvalid === 1'b1 && owed > longint'(OWED_LIMIT)
        && (offer_count_number > 0 || (offer_first && offer_risk && taken_before)))
      forbidden_cycles++;
    taken_before = (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1);

    // INGRESS HANDSHAKE
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (offer_mark)
        window_mark();
      if (offer_first) begin
        note(READY, s_axis_tuser[63:0]);
        note(READY, s_axis_tuser[127:64]);
      end
      ingress_beats++;
      if (offer_first && offer_append)
        appends++;
      for (int id = offer_count_first; id < offer_count_first + offer_count_number; id++)
        count_sector(id, owed, sector_by_id.exists(id) && sector_by_id[id].measured);
    end else if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
      fail("s_axis_tready unknown");

    if (drain_until >= 0 && cycle >= drain_from) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b1) begin
        fail($sformatf("egress idle %0d cycles after a release at beat %0d, with %0d beats of older sectors still owed",
                       cycle - drain_from + 1, drain_phase, drain_until - cycle + 1));
        drain_until = -1;
      end else if (cycle == drain_until)
        drain_until = -1;
    end

    // EGRESS HANDSHAKE
    if (m_axis_tvalid === 1'b1) begin
      if (stall_prev && (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last))
        fail("m_axis payload changed while m_axis_tvalid waited for m_axis_tready");
      if (m_axis_tready === 1'b1)
        egress_beat();
      else if (expected.size() == 0)
        fail("m_axis_tvalid high with no sector owed");
    end else if (m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid unknown");
    else if (stall_prev)
      fail("m_axis_tvalid fell before its handshake");
    stall_prev = (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1);
    held_data = m_axis_tdata;
    held_user = m_axis_tuser;
    held_last = m_axis_tlast;
  endfunction

  // DRAIN AFTER A HOLD
  // Sectors counted well before a release have all their beats in the egress
  // buffer, so those beats must leave back to back once m_axis_tready returns.
  // The release is planned one edge before m_axis_tready rises.
  function automatic void plan_drain();
    longint ready_sectors;
    longint owed_ready;
    ready_sectors = 0;
    foreach (count_cycle[id])
      if (count_cycle[id] <= cycle - longint'(PIPELINE_CYCLES))
        ready_sectors++;
    owed_ready = 16 * ready_sectors - sent_beats;
    drain_phase = hold_phase;
    if (owed_ready > 0) begin
      drain_from = cycle + 2;
      drain_until = cycle + 1 + owed_ready;
    end
    releases_checked++;
  endfunction

  // EGRESS READY FOR THE NEXT CYCLE
  function automatic void drive_egress_ready();
    if (hold_remaining > 0) begin
      hold_remaining--;
      ready_next = 1'b0;
      if (hold_remaining == 0)
        plan_drain();
    end else if (hold_request && beat_index == hold_phase && m_axis_tvalid === 1'b1) begin
      hold_request = 0;
      hold_remaining = hold_length - 1;
      ready_next = 1'b0;
    end else if (ready_hold)
      ready_next = 1'b0;
    else if (ready_percent >= 100)
      ready_next = 1'b1;
    else
      ready_next = (draw_range(99, 0, READY) < 32'(ready_percent));
    note(READY, 64'(ready_next));
  endfunction

  always @(posedge clk) begin
    ingress_taken = (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1);
    if (checking) begin
      clk_edge();
      drive_egress_ready();
    end
    cycle <= cycle + 1;
  end

  // Every input changes on the falling edge of clk. A process woken by a rising
  // edge in Verilator can have its nonblocking writes seen by the design at that
  // same edge, so the drivers keep half a cycle away from every sampling edge.
  task automatic clk_tick();
    @(negedge clk);
  endtask

  task automatic lite_tick();
    do
      @(negedge clk);
    while (lite_clk !== 1'b1);
  endtask

  task automatic sync();
    if (clk !== 1'b0)
      @(negedge clk);
  endtask

  always @(negedge clk)
    m_axis_tready = ready_next;

  // LITE_CLK EDGE MONITOR
  function automatic void lite_edge();
    bit lite_reset_now;
    bit core_reset_now;
    bit core_only;

    lite_reset_now = (lite_rst_n === 1'b0);
    core_reset_now = (rst_n === 1'b0);
    core_only = core_reset_seen_lite && !lite_reset_seen;

    // RESPONSE OUTPUTS WHILE NOT VALID
    if (s_axil_rvalid === 1'b0 && idle_rdata_known && s_axil_rdata !== idle_rdata)
      fail("s_axil_rdata changed while s_axil_rvalid was low");
    if (s_axil_bvalid === 1'b0 && s_axil_bresp !== OKAY)
      fail($sformatf("s_axil_bresp %0d while s_axil_bvalid was low", s_axil_bresp));
    if (s_axil_rvalid === 1'b0 && s_axil_rresp !== OKAY)
      fail($sformatf("s_axil_rresp %0d while s_axil_rvalid was low", s_axil_rresp));
    idle_rdata = s_axil_rdata;
    idle_rdata_known = 1;

    // READIES AND RESPONSES IN RESET
    if (lite_reset_seen || core_reset_seen_lite) begin
      if (s_axil_arready !== 1'b0)
        fail("s_axil_arready not 0 after an edge that sampled a reset");
      if (s_axil_awready !== 1'b0 && !(core_only && w_accepted && !aw_accepted))
        fail("s_axil_awready not 0 after an edge that sampled a reset");
      if (s_axil_wready !== 1'b0 && !(core_only && aw_accepted && !w_accepted))
        fail("s_axil_wready not 0 after an edge that sampled a reset");
    end
    if (lite_reset_seen) begin
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("s_axil_bvalid or s_axil_rvalid not 0 in a lite reset");
      if (s_axil_bresp !== OKAY || s_axil_rresp !== OKAY)
        fail("s_axil_bresp or s_axil_rresp not 0 in a lite reset");
    end

    if (lite_reset_now) begin
      aw_accepted = 0;
      w_accepted = 0;
      ar_accepted = 0;
      write_expect_slverr = 0;
      read_expect_slverr = 0;
      b_stall = 0;
      r_stall = 0;
      write_deadline = -1;
      read_deadline = -1;
      readies_deadline = -1;
      lite_reset_seen = 1;
      core_reset_seen_lite = core_reset_now;
      lite_release_pending = 1;
      return;
    end

    // READIES AFTER THE LATER RESET ENDS
    if (readies_deadline >= 0) begin
      if (s_axil_arready === 1'b1)
        arready_seen = 1;
      if (s_axil_awready === 1'b1 || aw_accepted || s_axil_bvalid === 1'b1)
        awready_seen = 1;
      if (s_axil_wready === 1'b1 || w_accepted || s_axil_bvalid === 1'b1)
        wready_seen = 1;
      if (lite_cycle >= readies_deadline) begin
        if (!arready_seen || !awready_seen || !wready_seen)
          fail($sformatf("AXI4-Lite readies (ar %0d aw %0d w %0d) did not rise within 8 clk cycles of the end of a reset",
                         arready_seen, awready_seen, wready_seen));
        readies_deadline = -1;
      end
    end

    // HANDSHAKES
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
      if (aw_accepted)
        fail("second write address accepted before the response");
      aw_accepted = 1;
      accepted_awaddr = s_axil_awaddr;
    end
    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
      if (w_accepted)
        fail("second write data accepted before the response");
      w_accepted = 1;
    end
    if ((s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) || (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)) begin
      if (aw_accepted && w_accepted && accepted_awaddr[11:2] != ADDR_CMD[11:2] && !core_reset_now && !core_reset_seen_lite)
        write_deadline = lite_cycle + longint'(LITE_ANSWER_CYCLES);
      if (core_reset_now || core_reset_seen_lite)
        write_expect_slverr = 1;
    end
    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
      if (ar_accepted)
        fail("second read address accepted before the read data");
      ar_accepted = 1;
      if (!core_reset_now && !core_reset_seen_lite)
        read_deadline = lite_cycle + longint'(LITE_ANSWER_CYCLES);
    end

    // A core reset cuts every transfer whose response is not yet presented.
    if (core_reset_now && !core_reset_seen_lite) begin
      if ((aw_accepted || w_accepted) && s_axil_bvalid !== 1'b1)
        write_expect_slverr = 1;
      if (ar_accepted && s_axil_rvalid !== 1'b1)
        read_expect_slverr = 1;
      write_deadline = -1;
      read_deadline = -1;
    end

    // WRITE RESPONSE
    if (s_axil_bvalid === 1'b1) begin
      bresp_zero = 0;
      if (!(aw_accepted && w_accepted))
        fail("s_axil_bvalid with no write accepted");
      if (b_stall && s_axil_bresp !== held_bresp)
        fail("s_axil_bresp changed while waiting for s_axil_bready");
      if (!b_stall) begin
        if (write_expect_slverr && s_axil_bresp !== SLVERR)
          fail($sformatf("write cut by a core reset answered %0d, expected SLVERR", s_axil_bresp));
        if (!write_expect_slverr && s_axil_bresp !== OKAY)
          fail($sformatf("write to %03h answered %0d, expected OKAY", accepted_awaddr, s_axil_bresp));
      end
      write_deadline = -1;
      if (s_axil_bready === 1'b1) begin
        aw_accepted = 0;
        w_accepted = 0;
        write_expect_slverr = 0;
      end
    end else begin
      if (b_stall)
        fail("s_axil_bvalid fell before s_axil_bready");
      if (bresp_zero && s_axil_bresp !== OKAY)
        fail("s_axil_bresp not 0 after a reset and before the next response");
    end
    b_stall = (s_axil_bvalid === 1'b1) && !(s_axil_bready === 1'b1);
    held_bresp = s_axil_bresp;

    // READ RESPONSE
    if (s_axil_rvalid === 1'b1) begin
      rresp_zero = 0;
      if (!ar_accepted)
        fail("s_axil_rvalid with no read accepted");
      if (r_stall && (s_axil_rresp !== held_rresp || s_axil_rdata !== held_rdata))
        fail("s_axil_rdata or s_axil_rresp changed while waiting for s_axil_rready");
      if (!r_stall) begin
        if (read_expect_slverr && (s_axil_rresp !== SLVERR || s_axil_rdata !== 32'h0))
          fail($sformatf("read cut by a core reset answered %0d with data %08h, expected SLVERR with 0", s_axil_rresp, s_axil_rdata));
        if (!read_expect_slverr && s_axil_rresp !== OKAY)
          fail($sformatf("read answered %0d, expected OKAY", s_axil_rresp));
      end
      read_deadline = -1;
      if (s_axil_rready === 1'b1) begin
        ar_accepted = 0;
        read_expect_slverr = 0;
      end
    end else begin
      if (r_stall)
        fail("s_axil_rvalid fell before s_axil_rready");
      if (rresp_zero && s_axil_rresp !== OKAY)
        fail("s_axil_rresp not 0 after a reset and before the next response");
    end
    r_stall = (s_axil_rvalid === 1'b1) && !(s_axil_rready === 1'b1);
    held_rresp = s_axil_rresp;
    held_rdata = s_axil_rdata;

    // ANSWER TIMES
    if (write_deadline >= 0 && lite_cycle >= write_deadline) begin
      fail("write not answered within 8 lite_clk cycles");
      write_deadline = -1;
    end
    if (read_deadline >= 0 && lite_cycle >= read_deadline) begin
      fail("read not answered within 8 lite_clk cycles");
      read_deadline = -1;
    end

    if (!core_reset_now && (lite_release_pending || core_reset_seen_lite)) begin
      lite_release_pending = 0;
      bresp_zero = 1;
      rresp_zero = 1;
      readies_deadline = lite_cycle + longint'(READY_RISE_CYCLES / 2);
      arready_seen = 0;
      awready_seen = 0;
      wready_seen = 0;
    end
    lite_reset_seen = 0;
    core_reset_seen_lite = core_reset_now;
  endfunction

  always @(posedge lite_clk) begin
    lite_reset_edge = (lite_rst_n !== 1'b1);
    aw_taken = (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1);
    w_taken = (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1);
    ar_taken = (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1);
    b_taken = (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1);
    r_taken = (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1);
    taken_bresp = s_axil_bresp;
    taken_rresp = s_axil_rresp;
    taken_rdata = s_axil_rdata;
    if (checking)
      lite_edge();
    lite_cycle <= lite_cycle + 1;
  end

  // IDLE INPUTS CARRY NOISE
  // A driver ends its block on the same falling edge as this process runs, in
  // either order. Noise follows only a rising edge at which no block was in
  // progress, and it is drawn on every edge, so that both orders give it.
  bit ingress_busy_sampled = 0;

  always @(posedge clk)
    ingress_busy_sampled = ingress_busy;

  always @(negedge clk) begin
    logic [31:0] noise [5];
    for (int w = 0; w < 5; w++)
      noise[w] = draw(NOISE);
    if (!ingress_busy && !ingress_busy_sampled) begin
      s_axis_tdata = {8{noise[0]}};
      s_axis_tuser = {4{noise[1]}};
      s_axis_tkeep = noise[2];
      s_axis_tlast = noise[3][0];
    end
    if (!probe_active)
      scan_in = noise[4][15:0];
  end

  // WATCHDOG
  longint cycle_limit = 400000;
  always @(posedge clk)
    if (cycle > cycle_limit) begin
      $display("ERROR %s cycle %0d: watchdog expired", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // AXI4-LITE DRIVERS
  task automatic lite_write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int address_delay, input int data_delay, output int response);
    int waited;
    int shown;
    sync();
    write_address_done = 0;
    write_data_done = 0;
    response = ABORTED;
    waited = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (address_delay == 0);
    s_axil_wvalid = (data_delay == 0);
    while (!(write_address_done && write_data_done)) begin
      lite_tick();
      if (lite_reset_edge) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
      if (aw_taken && s_axil_awvalid) begin
        write_address_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (w_taken && s_axil_wvalid) begin
        write_data_done = 1;
        s_axil_wvalid = 1'b0;
      end
      waited++;
      if (waited == address_delay && !write_address_done)
        s_axil_awvalid = 1'b1;
      if (waited == data_delay && !write_data_done)
        s_axil_wvalid = 1'b1;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("write to %03h not accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    shown = 0;
    s_axil_bready = (response_delay == 0);
    do begin
      lite_tick();
      if (lite_reset_edge) begin
        s_axil_bready = 1'b1;
        return;
      end
      if (s_axil_bvalid === 1'b1 && !s_axil_bready) begin
        shown++;
        s_axil_bready = (shown >= response_delay);
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("write to %03h never answered", address));
        s_axil_bready = 1'b1;
        return;
      end
    end while (!b_taken);
    s_axil_bready = 1'b1;
    response = int'(taken_bresp);
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output int response);
    lite_write_split(address, data, strobe, 0, 0, response);
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output int response);
    int waited;
    int shown;
    sync();
    read_address_done = 0;
    response = ABORTED;
    data = '0;
    waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!read_address_done) begin
      lite_tick();
      if (lite_reset_edge) begin
        s_axil_arvalid = 1'b0;
        return;
      end
      if (ar_taken) begin
        read_address_done = 1;
        s_axil_arvalid = 1'b0;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("read of %03h not accepted", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    shown = 0;
    s_axil_rready = (response_delay == 0);
    do begin
      lite_tick();
      if (lite_reset_edge) begin
        s_axil_rready = 1'b1;
        return;
      end
      if (s_axil_rvalid === 1'b1 && !s_axil_rready) begin
        shown++;
        s_axil_rready = (shown >= response_delay);
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("read of %03h never answered", address));
        s_axil_rready = 1'b1;
        return;
      end
    end while (!r_taken);
    s_axil_rready = 1'b1;
    data = taken_rdata;
    response = int'(taken_rresp);
  endtask

  // REGISTER MODEL
  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address[11:2])
      ADDR_STATUS[11:2]:
        if (strobe[0] && data[0])
          core_reset_flag = 0;
      ADDR_SETUP_LBA[11:2]:
        for (int lane = 0; lane < 4; lane++)
          if (strobe[lane])
            staged_lba[8 * lane +: 8] = data[8 * lane +: 8];
      ADDR_SETUP_APPTAG[11:2]:
        for (int lane = 0; lane < 2; lane++)
          if (strobe[lane])
            staged_tag[8 * lane +: 8] = data[8 * lane +: 8];
      ADDR_STREAM_SEL[11:2]:
        if (strobe[0])
          selected_stream = data[5:0];
      ADDR_ERR_GUARD[11:2]:
        if (strobe != 0)
          model.guard_errors = 0;
      ADDR_ERR_DESC[11:2]:
        if (strobe != 0)
          model.descriptor_errors = 0;
      ADDR_ERR_LENGTH[11:2]:
        if (strobe != 0)
          model.length_errors = 0;
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] expected_read(logic [11:0] address);
    case (address[11:2])
      ADDR_ID[11:2]: return {ID_CODE, 8'h00, 8'(num_streams)};
      ADDR_STATUS[11:2]: return {31'h0, core_reset_flag};
      ADDR_SETUP_LBA[11:2]: return staged_lba;
      ADDR_SETUP_APPTAG[11:2]: return {16'h0, staged_tag};
      ADDR_STREAM_SEL[11:2]: return {26'h0, selected_stream};
      ADDR_STREAM_STATE[11:2]: return (int'(selected_stream) < num_streams) ? model.stream_state(int'(selected_stream)) : 32'h0;
      ADDR_ERR_GUARD[11:2]: return model.guard_errors;
      ADDR_ERR_DESC[11:2]: return model.descriptor_errors;
      ADDR_ERR_LENGTH[11:2]: return model.length_errors;
      default: return 32'h0;
    endcase
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int response;
    lite_write(address, data, strobe, response);
    if (response != int'(OKAY))
      fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
    else
      apply_write(address, data, strobe);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int response;
    lite_read(address, data, response);
    if (response != int'(OKAY))
      fail($sformatf("read of %03h answered %0d", address, response));
  endtask

  task automatic check_register(logic [11:0] address, string what = "");
    logic [31:0] data;
    logic [31:0] wanted;
    read_register(address, data);
    wanted = expected_read(address);
    if (data !== wanted)
      fail($sformatf("read of %03h %s: expected %08h actual %08h", address, what, wanted, data));
  endtask

  task automatic check_stream(int stream);
    write_register(ADDR_STREAM_SEL, stream);
    check_register(ADDR_STREAM_STATE, $sformatf("(stream %0d)", stream));
  endtask

  task automatic check_counters();
    check_register(ADDR_ERR_GUARD, "(guard errors)");
    check_register(ADDR_ERR_DESC, "(descriptor errors)");
    check_register(ADDR_ERR_LENGTH, "(length errors)");
  endtask

  // COMMANDS
  // The model takes a command before its write, so that a flush sector is owed
  // before the packer can start it.
  task automatic command(int operation, int stream, logic [3:0] strobe = 4'hF, bit serve = 1);
    int response;
    model.flush_group = flush_group;
    if (strobe[1:0] == 2'b11)
      model.command(operation, stream, staged_lba, staged_tag);
    if (serve)
      void'(model.serve_flushes());
    take_sectors();
    first_wait_excused = 1;
    lite_write(ADDR_CMD, (32'(stream) << 8) | 32'(operation), strobe, response);
    if (response != int'(OKAY))
      fail($sformatf("command %0d for stream %0d answered %0d", operation, stream, response));
  endtask

  // A command handed over waits for a block boundary while CMD_BUSY is 1.
  task automatic wait_command_taken();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, data);
      polls++;
    end while (data[1] && polls < 1000);
    if (data[1])
      fail("CMD_BUSY stayed 1");
  endtask

  task automatic setup_stream(int stream, logic [31:0] lba, logic [15:0] tag);
    write_register(ADDR_SETUP_LBA, lba);
    write_register(ADDR_SETUP_APPTAG, {16'h0, tag});
    command(OP_SETUP, stream);
  endtask

  task automatic setup_drawn(int stream);
    logic [31:0] lba;
    logic [15:0] tag;
    lba = draw();
    tag = 16'(draw());
    setup_stream(stream, lba, tag);
  endtask

  task automatic setup_random(int first, int count);
    for (int s = first; s < first + count; s++)
      setup_drawn(s);
  endtask

  // BLOCKS
  function automatic logic [255:0] random_beat(int generator = RUN);
    logic [255:0] beat;
    for (int w = 7; w >= 0; w--)
      beat[32 * w +: 32] = draw(generator);
    return beat;
  endfunction

  // delivered < 0 sends exactly the length. An empty last beat follows a full one
  // when empty_last is set.
  function automatic ingress_block make_block(int stream, int length, int delivered = -1, bit bad_guard = 0,
                                             bit empty_last = 0, logic [12:0] reserved = 0, int generator = RUN);
    ingress_block block;
    byte_queue_t placed;
    int beats;
    int last_bytes;
    logic [15:0] guard;
    logic [31:0] lba;
    logic [31:0] offset;
    logic [15:0] tag;

    block = new();
    if (delivered < 0)
      delivered = length;
    beats = (delivered + 31) / 32;
    if (beats == 0)
      beats = 1;
    last_bytes = delivered - 32 * (beats - 1);
    if (empty_last && last_bytes == 32) begin
      beats++;
      last_bytes = 0;
    end
    for (int i = 0; i < beats; i++)
      block.data.push_back(random_beat(generator));
    block.last_keep = (last_bytes == 32) ? 32'hFFFF_FFFF : ((32'h1 << last_bytes) - 1);
    placed = cbp_model::placed_bytes(block.data, block.last_keep, length);
    guard = cbp_model::crc_bytes(placed);
    if (bad_guard)
      guard = guard ^ 16'(1 + draw_range(32'hFFFE, 0, generator));
    lba = draw(generator);
    offset = draw(generator);
    tag = 16'(draw(generator));
    block.descriptor = {reserved, 6'(stream), 13'(length), lba, offset, tag, guard};
    return block;
  endfunction

  task automatic send_block(ingress_block block, int idle_percent = 0, bit mark = 0, int generator = RUN);
    cbp_block_result result;
    int gaps;
    int beats;
    int count_first [$];
    int count_number [$];
    int waited;
    bit risk;

    if (ingress_abort)
      return;
    beats = block.data.size();
    risk = model.close_risk();
    result = model.block(block.descriptor, block.data, block.last_keep);
    take_sectors();
    flush_group++;

    for (int i = 0; i < beats; i++) begin
      count_first.push_back(0);
      count_number.push_back(0);
    end
    for (int id = result.first_sector; id < result.first_sector + result.sector_count; id++) begin
      int beat;
      beat = sector_by_id[id].count_beat;
      if (beat >= 0) begin
        if (count_number[beat] == 0)
          count_first[beat] = id;
        count_number[beat]++;
      end
    end

    gaps = (generator == TRAFFIC) ? TRAFFIC_GAPS : RUN_GAPS;
    sync();
    ingress_busy = 1;
    for (int i = 0; i < beats; i++) begin
      if (i > 0 && i == pause_beat) begin
        pause_active = 1;
        s_axis_tvalid = 1'b0;
        repeat (pause_cycles) clk_tick();
        pause_active = 0;
        pause_beat = -1;
      end
      if (idle_percent > 0)
        while (draw_range(99, 0, gaps) < idle_percent) begin
          s_axis_tvalid = 1'b0;
          clk_tick();
          if (ingress_abort) begin
            ingress_busy = 0;
            return;
          end
        end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = block.data[i];
      s_axis_tlast = (i == beats - 1);
      if (i == beats - 1)
        s_axis_tkeep = block.last_keep;
      else
        s_axis_tkeep = draw(generator);
      if (i == 0)
        s_axis_tuser = block.descriptor;
      else
        for (int w = 3; w >= 0; w--)
          s_axis_tuser[32 * w +: 32] = draw(generator);
      offer_first = (i == 0);
      offer_append = result.append;
      offer_mark = mark && (i == 0);
      offer_risk = risk;
      offer_count_first = count_first[i];
      offer_count_number = count_number[i];
      waited = 0;
      do begin
        clk_tick();
        if (ingress_abort) begin
          s_axis_tvalid = 1'b0;
          offer_count_number = 0;
          offer_mark = 1'b0;
          ingress_busy = 0;
          return;
        end
        waited++;
        if (waited > beat_wait_limit) begin
          // Nothing after a hung ingress can pass, so the run ends here.
          fail($sformatf("ingress beat %0d of a block on stream %0d not accepted", i, block.descriptor[114:109]));
          $display("BENCH FAIL");
          $finish;
        end
      end while (!ingress_taken);
      if (i == 0) begin
        first_wait = waited - 1;
        first_taken_cycle = cycle;
        check_first_wait(block, count_number);
      end
    end
    last_stream = int'(block.descriptor[114:109]);
    last_taken_cycle = cycle;
    s_axis_tvalid = 1'b0;
    offer_count_number = 0;
    offer_mark = 1'b0;
    ingress_busy = 0;
  endtask

  // A body beat waits for classification only behind a first beat taken
  // unseen while e > 10. With e <= 10, tvalid held and nothing else queued,
  // the body beats of a block that completes no sector follow its first beat
  // back to back.
  task automatic send_unbroken(int stream, int length);
    int beats;
    beats = (length + 31) / 32;
    send(stream, length);
    if (last_taken_cycle - first_taken_cycle != beats - 1)
      fail($sformatf("%0d beats of a %0d-byte block on stream %0d that completes no sector took %0d cycles",
                     beats, length, stream, last_taken_cycle - first_taken_cycle + 1));
  endtask

  // A first beat that cannot complete a sector, and whose next beat cannot
  // either, is taken after two idle edges at most. Right behind a block of
  // its own stream it also waits until that block has started, which the
  // ports do not show.
  function automatic void check_first_wait(ingress_block block, int count_number [$]);
    bit may_wait;
    bit behind_own;
    behind_own = int'(block.descriptor[114:109]) == last_stream && cycle - first_wait - last_taken_cycle <= 2;
    may_wait = first_wait_excused || behind_own || count_number[0] != 0 || (count_number.size() > 1 && count_number[1] != 0);
    first_wait_excused = 0;
    if (first_wait_checked && !may_wait && first_wait > CLASSIFY_CYCLES)
      fail($sformatf("first beat of a %0d-byte block on stream %0d that completes no sector waited %0d cycles",
                     block.descriptor[108:96], block.descriptor[114:109], first_wait));
  endfunction

  task automatic send(int stream, int length, int idle_percent = 0, bit mark = 0, int generator = RUN);
    send_block(make_block(stream, length, -1, 0, 0, 0, generator), idle_percent, mark, generator);
  endtask

  function automatic int random_length(int max_length, int generator = RUN);
    int choice;
    int length;
    choice = draw_range(99, 0, generator);
    if (choice < 30)
      length = draw_range(64, 1, generator);
    else if (choice < 65)
      length = draw_range(512, 65, generator);
    else if (choice < 90)
      length = draw_range(1536, 513, generator);
    else
      length = draw_range(4096, 1537, generator);
    if (length > max_length)
      length = draw_range(max_length, 1, generator);
    return length;
  endfunction

  // A block of random length on a random stream of the range
  task automatic send_drawn(int first, int count, int max_length, int idle_percent = 0, int generator = RUN);
    int stream;
    int length;
    stream = first + int'(draw_range(count - 1, 0, generator));
    length = random_length(max_length, generator);
    send(stream, length, idle_percent, 0, generator);
  endtask

  task automatic traffic(int first, int count, int max_length, int idle_percent);
    traffic_running = 1;
    while (!traffic_stop && !ingress_abort)
      send_drawn(first, count, max_length, idle_percent, TRAFFIC);
    traffic_running = 0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    wait (traffic_running == 0);
    traffic_stop = 0;
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) clk_tick();
  endtask

  // Waits until the owed count, taken from the ports, has fallen to the given value.
  task automatic wait_owed(int beats);
    int waited;
    waited = 0;
    while (16 * counted_sectors - sent_beats > longint'(beats) && waited < beat_wait_limit) begin
      clk_tick();
      waited++;
    end
  endtask

  // Two full sectors on a stream at f = 0, whose last beat is held until e falls
  // to 10, so that e stands near 26 with no stream close to a sector end
  task automatic owe_sector(int stream, int beats);
    if (model.fill[stream] != 0 || model.slots[stream] != 0)
      fail($sformatf("stream %0d is not at f = 0 before it builds up the owed count", stream));
    send(stream, 2 * 448);
    wait_owed(beats);
    if (model.close_risk())
      fail("a stream is at n = 3 or f >= 416 where none may be");
  endtask

  task automatic wait_quiet(int settle = 200);
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < beat_wait_limit) begin
      clk_tick();
      waited++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d sectors still owed after %0d cycles; next is sector %0d of stream %0d at beat %0d",
                     expected.size(), beat_wait_limit, expected[0].id, expected[0].stream, beat_index));
      clear_egress_state();
    end
    wait_cycles(settle);
  endtask

  // RESETS
  task automatic core_reset_pulse(int cycles = CORE_RESET_CYCLES);
    sync();
    rst_n = 1'b0;
    ingress_abort = 1;
    model.reset_core();
    core_reset_flag = 1;
    repeat (cycles) clk_tick();
    rst_n = 1'b1;
  endtask

  task automatic lite_reset_pulse(int cycles = LITE_RESET_CYCLES);
    sync();
    lite_rst_n = 1'b0;
    staged_lba = '0;
    staged_tag = '0;
    selected_stream = '0;
    core_reset_flag = 0;
    repeat (cycles) lite_tick();
    lite_rst_n = 1'b1;
  endtask

  // SCAN PROBE
  // The chains of the final netlist drive scan_out, which the RTL and the
  // synthesized netlist tie low. A bit is a chain when it sits still at the end
  // of the zero phase and changes exactly once in the ones phase, from either
  // level, because a chain may invert.
  task automatic scan_probe();
    logic [15:0] previous;
    logic [15:0] settled;
    bit [15:0] stayed_low;
    bit [15:0] is_chain;
    bit [15:0] moved_late;
    int changes [16];
    longint first_high [16];
    longint change_cycle [16];
    longint ones_start;
    int chains;
    int shortest;
    int longest;

    probe_active = 1;
    scan_en = 1'b1;
    scan_in = '0;
    stayed_low = '1;
    moved_late = '0;
    previous = scan_out;
    for (int b = 0; b < 16; b++) begin
      changes[b] = 0;
      first_high[b] = -1;
      change_cycle[b] = -1;
    end

    // ZERO PHASE
    for (int i = 0; i < PROBE_PHASE_CYCLES; i++) begin
      clk_tick();
      for (int b = 0; b < 16; b++) begin
        if (scan_out[b] !== 1'b0 && stayed_low[b]) begin
          stayed_low[b] = 0;
          first_high[b] = cycle;
        end
        if (i >= PROBE_PHASE_CYCLES - PROBE_STEADY_CYCLES && scan_out[b] !== previous[b] && !moved_late[b]) begin
          moved_late[b] = 1;
          change_cycle[b] = cycle;
        end
      end
      previous = scan_out;
    end
    settled = previous;

    // ONES PHASE
    scan_in = '1;
    ones_start = cycle;
    for (int i = 0; i < PROBE_PHASE_CYCLES; i++) begin
      clk_tick();
      for (int b = 0; b < 16; b++) begin
        if (scan_out[b] !== 1'b0 && stayed_low[b]) begin
          stayed_low[b] = 0;
          first_high[b] = cycle;
        end
        if (scan_out[b] !== previous[b] && !moved_late[b]) begin
          changes[b]++;
          if (changes[b] <= 2)
            change_cycle[b] = cycle;
        end
      end
      previous = scan_out;
    end
    scan_en = 1'b0;
    probe_active = 0;

    // VERDICT
    chains = 0;
    shortest = PROBE_PHASE_CYCLES;
    longest = 0;
    for (int b = 0; b < 16; b++) begin
      is_chain[b] = !moved_late[b] && !$isunknown(settled[b]) && changes[b] == 1 && previous[b] === ~settled[b];
      if (is_chain[b]) begin
        chains++;
        shortest = (int'(change_cycle[b] - ones_start) < shortest) ? int'(change_cycle[b] - ones_start) : shortest;
        longest = (int'(change_cycle[b] - ones_start) > longest) ? int'(change_cycle[b] - ones_start) : longest;
      end
    end
    if (stayed_low == '1) begin
      scan_out_checked = 1;
      $display("scan probe: scan_out held low, no chains");
      return;
    end
    if (chains == 16) begin
      $display("scan probe: 16 chains, each output changed once, %0d to %0d cycles into the ones phase", shortest, longest);
      return;
    end
    for (int b = 0; b < 16; b++) begin
      if (is_chain[b])
        continue;
      if (stayed_low[b]) begin
        if (chains > 0)
          fail($sformatf("scan probe: scan_out bit %0d stayed low while %0d other bits answered as chains", b, chains));
      end else if (moved_late[b])
        fail($sformatf("scan probe: scan_out bit %0d changed at cycle %0d, late in the zero phase", b, change_cycle[b]));
      else if ($isunknown(settled[b]))
        fail($sformatf("scan probe: scan_out bit %0d unknown at the end of the zero phase (cycle %0d)", b, ones_start));
      else if (changes[b] == 0)
        fail($sformatf("scan probe: scan_out bit %0d left 0 at cycle %0d and never changed in the ones phase (cycles %0d to %0d)",
                       b, first_high[b], ones_start + 1, cycle));
      else if (changes[b] > 1)
        fail($sformatf("scan probe: scan_out bit %0d changed %0d times in the ones phase, the second at cycle %0d",
                       b, changes[b], change_cycle[b]));
      else
        fail($sformatf("scan probe: scan_out bit %0d ended the ones phase at %b after settling at %b", b, previous[b], settled[b]));
    end
  endtask

  task automatic power_up(bit probe);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    if (probe)
      scan_probe();
    repeat (3) clk_tick();
    checking = 1;
    core_reset_sampled = 1;
    in_core_reset = 1;
    lite_reset_seen = 1;
    lite_release_pending = 1;
    repeat (12) clk_tick();
    lite_tick();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    lite_tick();
    ingress_abort = 0;
  endtask

  task automatic after_reset();
    repeat (2) clk_tick();
    ingress_abort = 0;
  endtask

  // FIGURES
  // A window that is not judged only reports its figure.
  function automatic real window_figure(string name, bit egress_bound, bit judged = 1);
    real figure;
    real ingress_bound;
    longint window_cycles;
    window_cycles = window_result[0];
    ingress_bound = 16.0 / 14.0 * real'(window_result[1]) + 2.0 * real'(window_result[2]) + real'(window_result[4]);
    figure = ingress_bound > real'(window_result[3]) ? ingress_bound : real'(window_result[3]);
    figure = 100.0 * figure / real'(window_cycles);
    $display("window %s: C %0d B %0d A %0d E %0d H %0d figure %0.1f", name, window_cycles, window_result[1],
             window_result[2], window_result[3], window_result[4], figure);
    if (!window_done || window_cycles <= 0)
      fail($sformatf("window %s was not measured", name));
    else if (!judged) begin
      window_done = 0;
      return figure;
    end else if (figure < 100.0)
      fail($sformatf("window %s: throughput figure %0.1f below 100", name, figure));
    else if (egress_bound && window_result[3] != window_cycles)
      fail($sformatf("window %s: egress idle in %0d of %0d cycles", name, window_cycles - window_result[3], window_cycles));
    window_done = 0;
    if (figure < throughput_min)
      throughput_min = figure;
    return figure;
  endfunction

  task automatic finish_run();
    stop_traffic();
    wait_quiet();
    check_counters();
    check_register(ADDR_STATUS, "(status at the end)");
    if (test_name == "workload")
      $display("FIGURE throughput_pct %0.1f", throughput_min);
    if (latency_checked) begin
      $display("FIGURE guard_latency_cycles %0d", max_latency);
      if (latency_count == 0)
        fail("no guard latency was measured");
    end
    $display("%s: %0d sectors checked, %0d latencies measured, %0d errors", test_name, sectors_checked, latency_count, errors);
    $display("stimulus digest %08h", stimulus_digest());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int stream;
    int length;
    first_wait_checked = 1;
    $display("FIGURE traffic_start_ns %0d", $time);
    setup_random(0, 7);
    for (int s = 1; s < 7; s++)
      send(s, 64 * s);
    for (int i = 0; i < 49; i++)
      send(i % 7, 512, 0, i == 7 || i == 48);
    void'(window_figure("round robin of 512-byte blocks at staggered fills", 0));
    wait_quiet(50);

    setup_random(10, 1);
    for (int i = 0; i < 60; i++)
      send(10, draw_range(200, 33), 0, i == 6 || i == 59);
    void'(window_figure("back-to-back blocks on one stream", 0));
    wait_quiet(50);

    setup_random(11, 1);
    for (int i = 0; i < 32; i++)
      send(11, 447, 0, i == 4 || i == 31);
    void'(window_figure("447-byte blocks on one stream", 0));
    wait_quiet(50);

    setup_random(12, 4);
    for (int i = 0; i < 10; i++)
      send(12 + i % 4, 4096, 0, i == 2 || i == 9);
    void'(window_figure("4096-byte blocks on four streams", 0));
    wait_quiet(50);

    // One-beat blocks are left out, since their classification may idle both ports.
    setup_random(16, num_streams - 16);
    for (int i = 0; i < 90; i++) begin
      stream = 16 + int'(draw_range(num_streams - 17));
      length = 32 + random_length(4064);
      send(stream, length, 0, i == 10 || i == 89);
    end
    void'(window_figure("mixed blocks of two beats or more on many streams", 0));
  endtask

  // RUN: SMALL BLOCKS
  task automatic run_small_blocks();
    int stream;
    real figure;
    int spreads [3] = '{2, 4, 8};

    setup_random(3, 1);
    for (int i = 0; i < 96; i++)
      send(3, 32, 0, i == 16 || i == 88);
    void'(window_figure("32-byte blocks on one stream", 1));
    wait_quiet(50);

    setup_random(4, 8);
    for (int i = 0; i < 96; i++)
      send(4, 4, 0, i == 16 || i == 88);
    void'(window_figure("4-byte blocks on one stream", 1));
    wait_quiet(50);

    // 4-byte blocks on several streams leave the egress idle while first beats
    // wait for classification. The figures are judged as project goals, so the
    // run itself does not fail on them. Each window spans whole rounds of
    // sector closes.
    foreach (spreads[k]) begin
      for (int i = 0; i < 96; i++)
        send(4 + i % spreads[k], 4, 0, i == 16 || i == 80);
      figure = window_figure($sformatf("4-byte blocks on %0d streams", spreads[k]), 0, 0);
      $display("FIGURE small_block_throughput_n%0d_pct %0.1f", spreads[k], figure);
      wait_quiet(50);
    end

    setup_random(8, 2);
    for (int i = 0; i < 96; i++)
      send(8, draw_range(32, 1), 0, i == 16 || i == 88);
    void'(window_figure("blocks of 1 to 32 bytes on one stream", 1));
    wait_quiet(50);
    for (int i = 0; i < 96; i++) begin
      stream = 8 + int'(draw_range(1));
      send(stream, draw_range(32, 1));
    end
    wait_quiet(50);

    // One-beat blocks on sixteen streams in turn, so that every slot position
    // is written in turn and each fourth round closes sixteen sectors
    setup_random(24, 16);
    for (int round = 0; round < 5; round++)
      for (int s = 24; s < 40; s++)
        send(s, 4 + 8 * round);
    wait_quiet(50);

    for (int s = 3; s < 10; s++)
      check_stream(s);
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    logic [31:0] state;
    logic [31:0] data;

    latency_checked = 0;
    setup_random(0, 8);
    fork
      traffic(0, 8, 1500, 0);
    join_none
    ready_percent = 60;
    wait_cycles(2000);
    ready_percent = 100;

    // Long holds released at every beat phase
    for (int phase = 0; phase < 16; phase++) begin
      wait_cycles(draw_range(150, 60));
      hold_phase = phase;
      hold_length = draw_range(300, 40);
      hold_request = 1;
      wait (hold_request == 0);
      wait (hold_remaining == 0);
      wait_cycles(40);
    end
    if (releases_checked != 16)
      fail($sformatf("%0d of 16 holds were released", releases_checked));
    stop_traffic();
    wait_quiet(50);

    // Seven flushes wait behind an owed sector with the egress stopped.
    setup_random(20, 8);
    for (int s = 20; s < 27; s++)
      send(s, 50 * (s - 19) + 3);
    send(27, 447);
    wait_quiet(50);
    ready_hold = 1;
    send(27, 1);
    wait_cycles(30);
    write_register(ADDR_STREAM_SEL, 26);
    state = model.stream_state(26) | 32'h2;
    for (int s = 26; s >= 20; s--)
      command(OP_FLUSH, s, 4'hF, 0);
    model.flush_group = 0;
    void'(model.serve_flushes());
    take_sectors();
    read_register(ADDR_STREAM_STATE, data);
    if (data !== state)
      fail($sformatf("STREAM_STATE of stream 26 with its flush waiting: expected %08h actual %08h", state, data));
    wait_cycles(100);
    ready_hold = 0;
    wait_quiet(50);
    for (int s = 20; s < 28; s++)
      check_stream(s);

    for (int i = 0; i < 40; i++)
      send(20 + i % 8, 447, 0, i == 8 || i == 39);
    void'(window_figure("447-byte blocks on eight streams after the holds", 0));
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    int stream;
    first_wait_checked = 1;
    setup_random(0, 2);
    send(0, 447);
    wait_quiet(20);
    send(0, 1);
    wait_quiet(20);
    send(1, 200);
    send(1, 147);
    send(1, 100);
    wait_quiet(20);
    send(1, 1);
    wait_quiet(20);

    setup_random(2, 1);
    for (int i = 0; i < 3; i++)
      send(2, 4);
    wait_quiet(20);
    send(2, 4);
    wait_quiet(20);
    for (int i = 0; i < 8; i++)
      send(2, 4);
    wait_quiet(20);

    // 440 bytes, then blocks of 20, 4, 4 and 4 bytes
    setup_random(5, 1);
    send(5, 440);
    wait_cycles(8);
    check_stream(5);
    send(5, 20);
    wait_cycles(8);
    check_stream(5);
    for (int i = 0; i < 3; i++) begin
      send(5, 4);
      wait_cycles(8);
      check_stream(5);
    end
    wait_quiet(20);

    setup_random(6, 4);
    for (int round = 0; round < 3; round++) begin
      for (int s = 6; s < 10; s++)
        send(s, 447);
      wait_quiet(20);
      for (int s = 6; s < 6 + 2 + 2 * (round % 2); s++)
        send(s, 1);
      wait_quiet(20);
    end
    for (int s = 6; s < 10; s++)
      send(s, 440);
    wait_quiet(20);
    for (int s = 6; s < 10; s++)
      send(s, 40);
    wait_quiet(20);

    setup_random(10, 2);
    for (int i = 0; i < 12; i++)
      send(10, 448);
    for (int i = 0; i < 12; i++)
      send(10 + i % 2, 448);
    wait_quiet(20);

    setup_random(12, 16);
    for (int i = 0; i < 48; i++) begin
      stream = 12 + int'(draw_range(15));
      send(stream, draw_range(600, 300));
    end
    wait_quiet(20);

    // A first beat that cannot complete waits for its classification only,
    // also right after a one-beat block of its own stream has left the queue.
    setup_random(0, 2);
    send(0, 420);
    for (int round = 0; round < 3; round++) begin
      send(1, 447);
      wait_quiet(20);
      send(1, 1);
      send(0, 2);
      wait_cycles(4);
      send(0, 2);
      if (first_wait > CLASSIFY_CYCLES)
        fail($sformatf("first beat that cannot complete a sector waited %0d cycles", first_wait));
      send(0, 444);
    end
    wait_quiet(20);

    // Short blocks that complete a sector on their second or third beat,
    // offered while owed, on a stream that is or is not close to a sector end
    setup_random(0, 2);
    for (int variant = 0; variant < 4; variant++) begin
      int start;
      start = 416 - 32 * (1 + variant % 2) + 6;
      send(1, 447);
      if (variant >= 2) begin
        send(0, start - 90);
        send(0, 60);
        send(0, 30);
      end else begin
        send(0, start - 60);
        send(0, 60);
      end
      wait_quiet(20);
      send(1, 1);
      send(0, 448 - start);
    end
    wait_quiet(20);

    // Every stream holds 418 bytes, and each block that completes its sector
    // is offered while the sector of the stream before it is still owed.
    setup_random(0, num_streams);
    for (int s = 0; s < num_streams; s++)
      send(s, 418);
    send(num_streams - 1, 448);
    for (int s = 0; s < num_streams; s++) begin
      send(s, 4);
      send(s, 26);
    end
    wait_quiet(20);

    // FIRST BEAT TAKEN UNSEEN, THEN A CLOSING BEAT RIGHT BEHIND IT
    // The first 4-byte block moves stream 9 to n = 3 in the cycle in which it is
    // taken, so the second one closes the sector and must wait for e <= 10. The
    // pair comes once from an idle port and once behind a one-beat block of
    // stream 8, which makes the first of them wait at the port.
    $display("case: close risk after a first beat taken unseen, one-beat blocks");
    send(9, 4);
    send(9, 4);
    owe_sector(1, 20);
    send(9, 4);
    send(9, 4);
    wait_quiet(20);
    send(9, 4);
    send(9, 4);
    owe_sector(1, 21);
    send(8, 4);
    send(9, 4);
    send(9, 4);
    wait_quiet(20);

    $display("case: close risk after a first beat taken unseen, second beat closes");
    send(3, 400);
    owe_sector(1, 20);
    send(3, 64);
    wait_quiet(20);

    // SHORT BLOCKS THAT JUST MISS THE SECTOR END
    // The first, second or third beat would hold the completing byte, but the
    // block ends a few bytes short of it, so no beat waits for the pacing rule.
    $display("case: short blocks ending just short of the sector end, nothing owed");
    for (int beat = 0; beat < 3; beat++) begin
      send(3, 448 - model.fill[3] + 416 - 32 * beat + 10);
      wait_quiet(20);
      send_unbroken(3, 32 * beat + 20);
      wait_quiet(20);
    end

    // ZERO FILL THAT CLOSES TWO SECTORS
    // A 1000-byte block delivers one beat, and its fill closes sectors at fill
    // beats 13 and 27. A closing one-beat block on stream 7 follows at once and
    // must leave after both.
    $display("case: zero fill closing two sectors, then a closing one-beat block");
    for (int i = 0; i < 3; i++)
      send(7, 4);
    wait_quiet(20);
    send_block(make_block(2, 1000, 32));
    send(7, 4);
    wait_quiet(20);

    // ROW 0 OF A CLOSING SECTOR BEHIND THREE BANK 0 ACCESSES
    // Stream 29 at f = 128 and n = 3 closes its sector with a 6-byte block on
    // slot 3, right behind a 45-byte block that leaves row 4 of stream 21 in the
    // aligner. That leftover is written at the closing block's start, the closing
    // row 4 follows, and the first beat of stream 30 reads its partial row 0 in
    // the next cycle. All three hit bank 0 at 64 streams, which holds the lane's
    // read of row 0 of the closing sector.
    $display("case: closing sector whose row 0 waits behind three bank 0 accesses");
    setup_random(21, 1);
    setup_random(29, 1);
    setup_random(30, 1);
    send(29, 40);
    send(29, 40);
    send(29, 48);
    send(21, 86);
    send(30, 19);
    wait_quiet(20);
    send(21, 45);
    send(29, 6);
    send(30, 38);
    wait_quiet(20);

    // READOUT AHEAD OF THE COUNT
    // The lane sends rows 0 to 11 while the closing second beat is held back at
    // the source, so the owed count goes below zero for a while. This case comes
    // last and with a short limit, because a hang here ends the run.
    $display("case: cut-through readout with the closing beat held back 20 cycles");
    beat_wait_limit = 500;
    send(4, 384);
    wait_quiet(20);
    pause_beat = 1;
    pause_cycles = 20;
    send(4, 64);
    send(5, 447);
    send(5, 1);
    send(6, 100);
    command(OP_FLUSH, 6);
    send(5, 448);
    send(6, 448);
    wait_quiet(20);
  endtask

  // RUN: ONE STREAM
  task automatic run_one_stream();
    int stream;
    int length;
    first_wait_checked = 1;
    setup_random(5, 1);
    for (int i = 0; i < 120; i++)
      send(5, draw_range(64, 1));
    for (int i = 0; i < 40; i++)
      send(5, 32 * draw_range(2, 1));
    for (int i = 0; i < 40; i++)
      send(5, draw_range(64, 1), 30);
    wait_quiet(20);
    check_stream(5);

    setup_random(6, 1);
    for (int i = 0; i < 120; i++) begin
      stream = 5 + int'(draw_range(1));
      length = draw_range(700, 1);
      send(stream, length, 20 * draw_range(1));
    end
    wait_quiet(20);
    check_stream(5);
    check_stream(6);

    // ROW HAZARD
    // Stream 5 ends each block a few bytes past a sector end, off the 32-byte
    // grid, and a block of another stream follows at once, so the partial
    // row left for the new sector is written right after the closed sector
    // is handed to the readout lane.
    setup_random(5, 3);
    send(5, 5);
    for (int round = 0; round < 24; round++) begin
      int spill;
      int length;
      spill = draw_range(31, 1);
      length = 448 - model.fill[5] + spill;
      send(5, length);
      send(6 + round % 2, draw_range(64, 1));
    end
    wait_quiet(20);

    // Back-to-back long blocks on one stream, each starting off the grid and
    // behind a sector of another stream
    setup_random(8, 4);
    for (int s = 9; s < 12; s++)
      send(s, 447);
    send(8, 13);
    for (int round = 0; round < 12; round++) begin
      send(9 + round % 3, 448);
      send(8, 4096 - draw_range(40));
      send(8, draw_range(900, 448));
    end
    wait_quiet(20);

    // Two streams near a sector end, each block completing on its first beat
    for (int round = 0; round < 16; round++) begin
      send(9, 448);
      send(10, 448 + 32 * draw_range(3));
      send(10, 448 - 32 * draw_range(3));
    end
    wait_quiet(20);
    for (int s = 5; s < 12; s++)
      check_stream(s);
  endtask

  // RUN: FLUSH
  task automatic run_flush();
    setup_random(0, 10);

    command(OP_FLUSH, 0);
    wait_quiet(100);
    check_stream(0);

    for (int i = 0; i < 4; i++)
      send(1, 20);
    command(OP_FLUSH, 1);
    wait_quiet(100);
    check_stream(1);
    send(1, 100);
    command(OP_FLUSH, 1);

    // One to three slots
    send(2, 300);
    command(OP_FLUSH, 2);
    send(3, 100);
    send(3, 37);
    command(OP_FLUSH, 3);
    send(4, 5);
    send(4, 200);
    send(4, 31);
    wait_cycles(8);
    check_stream(4);
    command(OP_FLUSH, 4);
    send(5, 447);
    send(5, 100);
    command(OP_FLUSH, 5);
    wait_quiet(20);
    for (int s = 1; s < 6; s++)
      check_stream(s);

    // Stale bytes and slots of an earlier sector
    send(6, 448);
    send(6, 33);
    command(OP_FLUSH, 6);
    for (int i = 0; i < 4; i++)
      send(7, 100);
    send(7, 10);
    command(OP_FLUSH, 7);
    send(8, 1000);
    send(8, 130);
    send(8, 1);
    command(OP_FLUSH, 8);
    wait_quiet(20);

    // Disabled streams and ignored commands
    send(9, 50);
    command(OP_DISABLE, 9);
    command(OP_FLUSH, 9);
    command(OP_FLUSH, 40);
    command(OP_FLUSH, 63);
    send(2, 77);
    command(3, 2);
    wait_quiet(100);
    check_stream(9);
    check_stream(2);
    check_stream(40);

    // Several flushes between two blocks, and a repeated flush
    send(3, 20);
    send(4, 30);
    command(OP_FLUSH, 4);
    command(OP_FLUSH, 2);
    command(OP_FLUSH, 3);
    send(3, 60);
    command(OP_FLUSH, 3);
    command(OP_FLUSH, 3);

    // A block right after a flush of its own stream
    send(4, 90);
    command(OP_FLUSH, 4);
    send(4, 500);
    wait_quiet(20);

    // SETUP and DISABLE discard the open sector
    send(5, 123);
    setup_drawn(5);
    send(5, 10);
    command(OP_FLUSH, 5);
    send(6, 77);
    command(OP_DISABLE, 6);
    setup_drawn(6);
    wait_quiet(20);
    check_stream(5);
    check_stream(6);

    // Flushes among blocks of other streams
    for (int i = 0; i < 48; i++) begin
      if (i % 4 == 3)
        command(OP_FLUSH, draw_range(8));
      else
        send_drawn(0, 9, 700);
    end

    // Every stream holds data while the other streams are set up again
    wait_quiet(20);
    setup_random(0, num_streams);
    for (int s = 0; s < num_streams; s++)
      send(s, 100);
    for (int s = 0; s < num_streams; s++) begin
      if (s % 8 == 5)
        command(OP_DISABLE, s);
      setup_drawn(s);
      send(s, 64 + s);
    end
    for (int s = 0; s < num_streams; s++)
      command(OP_FLUSH, s);
    wait_quiet(20);
    for (int s = 0; s < num_streams; s += 9)
      check_stream(s);

    // LBA wraps
    setup_stream(9, 32'hFFFF_FFFF, 16'(draw()));
    send(9, 448);
    send(9, 100);
    command(OP_FLUSH, 9);
    wait_quiet(20);
    for (int s = 0; s < 10; s++)
      check_stream(s);
  endtask

  // RUN: ERRORS
  task automatic run_errors();
    ingress_block block;
    logic [31:0] data;
    int response;
    int write_response;
    int started;
    bit held_write_done;

    setup_random(0, 4);

    // Guard mismatch
    send_block(make_block(0, 300, -1, 1));
    send_block(make_block(1, 1000, -1, 1));
    send(0, 200);

    // Descriptor errors
    if (num_streams < 64)
      send_block(make_block(num_streams, 100));
    send_block(make_block(63, 40));
    send_block(make_block(20, 100));
    send_block(make_block(0, 64, -1, 0, 0, 13'h0001));
    send_block(make_block(1, 64, -1, 0, 0, 13'h1000));
    send_block(make_block(1, 64, -1, 0, 0, 13'(draw_range(8191, 1))));
    send_block(make_block(0, 0, 40));
    send_block(make_block(1, 4097, 100));
    send_block(make_block(2, 8191, 32));
    send(0, 100);
    send(1, 100);
    send(2, 100);

    // Short and long blocks
    send_block(make_block(2, 500, 300));
    send_block(make_block(2, 100, 0));
    send_block(make_block(2, 900, 500, 1));
    send_block(make_block(3, 200, 260));
    send_block(make_block(3, 64, 70));
    send_block(make_block(3, 33, 40));
    send_block(make_block(3, 448, 1000));

    // Empty last beat and scattered keep
    send_block(make_block(0, 64, -1, 0, 1));
    block = make_block(1, 40);
    block.last_keep = 32'hF000_000F;
    send_block(block);
    wait_quiet(100);
    check_counters();
    for (int s = 0; s < 4; s++)
      check_stream(s);

    // Counter clears
    write_register(ADDR_ERR_GUARD, 32'hFFFF_FFFF, 4'h0);
    check_counters();
    write_register(ADDR_ERR_GUARD, 32'h0000_DEAD, 4'h8);
    write_register(ADDR_ERR_DESC, 32'h0, 4'h1);
    check_counters();
    write_register(ADDR_ERR_LENGTH, 32'h1234_5678);
    check_counters();

    // Read-only, write-only and unmapped addresses
    check_register(ADDR_ID, "(ID)");
    write_register(ADDR_ID, 32'h0);
    check_register(ADDR_ID, "(ID after a write)");
    check_register(ADDR_CMD, "(CMD)");
    write_register(ADDR_STREAM_SEL, 1);
    write_register(ADDR_STREAM_STATE, 32'hFFFF_FFFF);
    check_register(ADDR_STREAM_STATE, "(after a write)");
    write_register(ADDR_SETUP_LBA, 32'h1122_3344);
    write_register(ADDR_SETUP_LBA, 32'hAABB_CCDD, 4'b0101);
    check_register(ADDR_SETUP_LBA, "(lanes 0 and 2 written)");
    write_register(ADDR_SETUP_APPTAG, 32'hFFFF_1234);
    write_register(ADDR_SETUP_APPTAG, 32'h0000_5600, 4'b0010);
    check_register(ADDR_SETUP_APPTAG, "(lane 1 written)");
    write_register(ADDR_STREAM_SEL, 32'hFFFF_FFFF);
    check_register(ADDR_STREAM_SEL, "(all ones written)");
    check_register(ADDR_STREAM_STATE, "(stream 63)");
    if (num_streams < 64) begin
      write_register(ADDR_STREAM_SEL, num_streams);
      check_register(ADDR_STREAM_STATE, "(stream NUM_STREAMS)");
    end
    write_register(ADDR_STREAM_SEL, num_streams - 1);
    check_register(ADDR_STREAM_STATE, "(last stream)");
    check_register(12'h003, "(ID, bits 1:0 set)");
    write_register(12'h00E, 32'h0BAD_F00D);
    check_register(ADDR_SETUP_LBA, "(written with bits 1:0 set)");
    for (int i = 0; i < 6; i++) begin
      logic [11:0] unmapped [6];
      unmapped = '{12'h01C, 12'h02C, 12'h030, 12'h100, 12'h7FC, 12'hFFC};
      write_register(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i], "(unmapped)");
    end
    check_register(ADDR_SETUP_LBA, "(after unmapped writes)");
    check_register(ADDR_SETUP_APPTAG, "(after unmapped writes)");
    check_register(ADDR_STREAM_SEL, "(after unmapped writes)");
    check_register(ADDR_STATUS, "(after unmapped writes)");
    check_counters();

    // Write and read of one register in the same cycle
    send_block(make_block(0, 100, -1, 1));
    wait_quiet(60);
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      logic [31:0] value;
      logic [31:0] previous;
      address = (i == 0) ? ADDR_SETUP_LBA : (i == 1) ? ADDR_SETUP_APPTAG : (i == 2) ? ADDR_STREAM_SEL : ADDR_ERR_GUARD;
      value = draw();
      previous = expected_read(address);
      lite_tick();
      fork
        lite_write(address, value, 4'hF, write_response);
        lite_read(address, data, response);
      join
      if (response != int'(OKAY) || data !== previous)
        fail($sformatf("read of %03h alongside a write answered %0d with %08h, expected the old value %08h",
                       address, response, data, previous));
      if (write_response == int'(OKAY))
        apply_write(address, value, 4'hF);
      check_register(address, "(after a write alongside a read)");
    end

    // Responses held until the master takes them
    response_delay = 3;
    write_register(ADDR_SETUP_LBA, draw());
    check_register(ADDR_SETUP_LBA, "(response held)");
    write_register(ADDR_ERR_DESC, 32'h0);
    check_counters();
    check_stream(2);
    response_delay = 0;

    // CMD strobes
    command(OP_SETUP, 4, 4'b0001);
    wait_cycles(20);
    check_stream(4);
    command(OP_SETUP, 4, 4'b0011);
    wait_cycles(20);
    check_stream(4);

    // CMD_BUSY while a block is in progress
    pause_beat = 4;
    pause_cycles = 400;
    held_write_done = 0;
    fork
      send(0, 600);
      begin
        wait (pause_active == 1);
        command(OP_SETUP, 6);
        read_register(ADDR_STATUS, data);
        if (data !== {30'h0, 1'b1, core_reset_flag})
          fail($sformatf("STATUS with a command waiting for a block boundary: %08h, expected CMD_BUSY", data));
        started = int'(lite_cycle);
        command(3, 6);
        if (num_streams < 64)
          command(OP_FLUSH, num_streams);
        if (int'(lite_cycle) - started > 2 * LITE_ANSWER_CYCLES)
          fail("ignored commands were not answered at once while CMD_BUSY was 1");
        fork
          begin
            command(OP_SETUP, 7);
            held_write_done = 1;
          end
        join_none
        wait_cycles(40);
        check_register(ADDR_ID, "(read while a command write waits)");
        if (held_write_done)
          fail("a second command was answered while the first waited for a block boundary");
      end
    join
    wait (held_write_done == 1);
    wait_quiet(40);
    check_register(ADDR_STATUS, "(commands taken)");
    for (int s = 0; s < 8; s++)
      check_stream(s);

    // Streams carry on after the errors
    setup_random(4, 4);
    for (int i = 0; i < 40; i++)
      send_drawn(0, 8, 1500, 10);
  endtask

  // RUN: CORE RESET
  task automatic run_reset_core();
    int response;
    int read_response;
    logic [31:0] data;
    logic [31:0] old_lba;
    bit finished;

    setup_random(0, 8);
    fork
      traffic(0, 8, 2000, 0);
    join_none
    wait_cycles(400);

    // Write address accepted, data offered in the reset
    finished = 0;
    fork
      begin
        lite_write_split(ADDR_CMD, (32'd20 << 8) | OP_SETUP, 4'hF, 0, 3, response);
        finished = 1;
      end
    join_none
    wait (write_address_done == 1);
    core_reset_pulse();
    lite_read(ADDR_STATUS, data, read_response);
    if (read_response != int'(OKAY) || data !== 32'h1)
      fail($sformatf("first read after a core reset: response %0d STATUS %08h, expected OKAY and 1", read_response, data));
    wait (finished == 1);
    if (response != int'(SLVERR))
      fail($sformatf("write with its data offered in a core reset answered %0d, expected SLVERR", response));
    wait (traffic_running == 0);
    after_reset();
    check_stream(20);
    check_counters();

    // Data accepted, address offered in the reset
    setup_random(0, 8);
    fork
      traffic(0, 8, 2000, 0);
    join_none
    wait_cycles(300);
    old_lba = staged_lba;
    finished = 0;
    fork
      begin
        lite_write_split(ADDR_SETUP_LBA, ~old_lba, 4'hF, 3, 0, response);
        finished = 1;
      end
    join_none
    wait (write_data_done == 1);
    core_reset_pulse();
    wait (finished == 1);
    if (response != int'(SLVERR))
      fail($sformatf("write with its address offered in a core reset answered %0d, expected SLVERR", response));
    wait (traffic_running == 0);
    after_reset();
    check_register(ADDR_SETUP_LBA, "(write cut by a core reset)");
    check_register(ADDR_STATUS, "(CORE_RESET still set)");
    write_register(ADDR_STATUS, 32'h1, 4'b1110);
    check_register(ADDR_STATUS, "(no clear without lane 0)");
    write_register(ADDR_STATUS, 32'hFFFF_FFFE);
    check_register(ADDR_STATUS, "(no clear with bit 0 zero)");
    write_register(ADDR_STATUS, 32'h1, 4'b0001);
    check_register(ADDR_STATUS, "(cleared)");

    // Reads in flight, with errors counted before
    setup_random(0, 8);
    send_block(make_block(0, 300, -1, 1));
    send_block(make_block(40, 100));
    send_block(make_block(1, 300, 200));
    wait_quiet(60);
    check_counters();
    for (int round = 0; round < 2; round++) begin
      fork
        traffic(0, 8, 2000, 0);
      join_none
      wait_cycles(250);
      if (round == 0)
        write_register(ADDR_STREAM_SEL, 1);
      finished = 0;
      fork
        begin
          lite_read(round == 0 ? ADDR_STREAM_STATE : ADDR_ERR_GUARD, data, response);
          finished = 1;
        end
      join_none
      wait (read_address_done == 1);
      core_reset_pulse();
      wait (finished == 1);
      if (response != int'(SLVERR) || data !== 32'h0)
        fail($sformatf("read in flight at a core reset answered %0d with %08h, expected SLVERR with 0", response, data));
      wait (traffic_running == 0);
      after_reset();
      check_counters();
      setup_random(0, 8);
    end

    // A W1C write to CORE_RESET cut by a core reset leaves the bit set
    write_register(ADDR_STATUS, 32'h1);
    finished = 0;
    fork
      begin
        lite_write(ADDR_STATUS, 32'h1, 4'hF, response);
        finished = 1;
      end
    join_none
    wait (write_address_done == 1 && write_data_done == 1);
    core_reset_pulse();
    wait (finished == 1);
    if (response == int'(OKAY))
      apply_write(ADDR_STATUS, 32'h1, 4'hF);
    after_reset();
    check_register(ADDR_STATUS, "(W1C write meeting a core reset)");
    write_register(ADDR_STATUS, 32'h1);

    // A write response shown and waiting for bready stands through a core reset
    finished = 0;
    response_delay = 20;
    old_lba = draw();
    fork
      begin
        lite_write(ADDR_SETUP_LBA, old_lba, 4'hF, response);
        finished = 1;
      end
    join_none
    wait (s_axil_bvalid === 1'b1);
    core_reset_pulse();
    wait (finished == 1);
    response_delay = 0;
    if (response != int'(OKAY))
      fail($sformatf("write response shown before a core reset changed to %0d", response));
    else
      apply_write(ADDR_SETUP_LBA, old_lba, 4'hF);
    after_reset();
    check_register(ADDR_SETUP_LBA, "(write answered before a core reset)");
    write_register(ADDR_STATUS, 32'h1);

    // Reset in the middle of a sector at the egress
    setup_random(0, 8);
    fork
      traffic(0, 8, 2000, 0);
    join_none
    wait (beat_index == 7 && m_axis_tvalid === 1'b1);
    core_reset_pulse();
    wait (traffic_running == 0);
    after_reset();
    check_register(ADDR_STATUS, "(after a reset in mid-sector)");
    write_register(ADDR_STATUS, 32'h1);
    for (int s = 0; s < 8; s++)
      check_stream(s);

    // Traffic after the resets
    setup_random(0, 8);
    for (int i = 0; i < 40; i++)
      send_drawn(0, 8, 1500);
  endtask

  // RUN: LITE RESET
  task automatic run_reset_lite();
    int response;
    logic [31:0] data;
    longint ingress_before;
    longint egress_before;
    logic [31:0] lba [6];
    logic [15:0] tag [6];
    int taken;
    int base;

    core_reset_pulse();
    after_reset();
    setup_random(0, 8);
    write_register(ADDR_SETUP_LBA, 32'h89AB_CDEF);
    write_register(ADDR_SETUP_APPTAG, 32'h0000_4321);
    write_register(ADDR_STREAM_SEL, 5);
    check_register(ADDR_STATUS, "(CORE_RESET set before the lite reset)");
    fork
      traffic(0, 8, 1500, 0);
    join_none
    wait_cycles(300);

    // Lite reset in mid-traffic
    ingress_before = ingress_beats;
    egress_before = egress_beats;
    lite_reset_pulse();
    lite_read(ADDR_SETUP_LBA, data, response);
    if (response != OKAY || data !== 32'h0)
      fail($sformatf("first read after a lite reset: response %0d SETUP_LBA %08h, expected OKAY and 0", response, data));
    if (ingress_beats == ingress_before || egress_beats == egress_before)
      fail("the data path stopped during a lite reset");
    check_register(ADDR_SETUP_APPTAG, "(after a lite reset)");
    check_register(ADDR_STREAM_SEL, "(after a lite reset)");
    check_register(ADDR_STATUS, "(after a lite reset)");

    // Lite reset during a command hand-off
    taken = 0;
    base = num_streams - 8;
    for (int k = 0; k < 6; k++) begin
      lba[k] = draw();
      tag[k] = 16'(draw());
      write_register(ADDR_SETUP_LBA, lba[k]);
      write_register(ADDR_SETUP_APPTAG, {16'h0, tag[k]});
      response = ABORTED;
      fork
        lite_write(ADDR_CMD, (32'(base + k) << 8) | OP_SETUP, 4'hF, response);
      join_none
      wait (write_address_done == 1 && write_data_done == 1);
      repeat (k) lite_tick();
      lite_reset_pulse();
      lite_tick();
      wait_command_taken();
      write_register(ADDR_STREAM_SEL, base + k);
      read_register(ADDR_STREAM_STATE, data);
      if (data[0]) begin
        model.command(OP_SETUP, base + k, lba[k], tag[k]);
        taken++;
      end else if (response == int'(OKAY))
        fail($sformatf("SETUP of stream %0d answered OKAY before a lite reset but not taken", base + k));
      if (data !== model.stream_state(base + k))
        fail($sformatf("STREAM_STATE of stream %0d after a lite reset in a hand-off: %08h", base + k, data));
    end
    $display("%0d of 6 commands cut by a lite reset were taken", taken);

    // Address accepted alone, then a lite reset
    fork
      lite_write_split(ADDR_CMD, (32'(base + 6) << 8) | OP_SETUP, 4'hF, 0, 40, response);
    join_none
    wait (write_address_done == 1);
    lite_tick();
    lite_reset_pulse();
    lite_tick();
    check_stream(base + 6);

    // Lite reset with a read of a core register in flight
    fork
      lite_read(ADDR_ERR_DESC, data, response);
    join_none
    wait (read_address_done == 1);
    lite_reset_pulse();
    lite_tick();
    check_register(ADDR_ID, "(after a lite reset cut a read)");

    stop_traffic();
    wait_quiet(60);
    check_counters();
    for (int k = 0; k < 6; k++) begin
      send(base + k, 500);
      command(OP_FLUSH, base + k);
    end
    for (int i = 0; i < 30; i++)
      send_drawn(0, 8, 1500);
  endtask

  // RUN: BOTH RESETS
  task automatic run_reset_both();
    int response;
    logic [31:0] data;

    for (int k = 0; k < 16; k++) begin
      setup_random(0, 3);
      fork
        traffic(0, 3, 600, 10);
      join_none
      wait_cycles(draw_range(60, 10));
      write_register(ADDR_SETUP_LBA, draw());
      fork
        lite_write(ADDR_CMD, (32'(num_streams - 1) << 8) | OP_SETUP, 4'hF, response);
      join_none
      wait (write_address_done == 1 && write_data_done == 1);
      repeat (k) clk_tick();

      // Both pins fall together, so one reset is first sampled up to a clk cycle
      // before the other, depending on the lite_clk phase of this edge.
      ingress_abort = 1;
      model.reset_core();
      fork
        begin
          rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) clk_tick();
          rst_n = 1'b1;
        end
        lite_reset_pulse();
      join
      core_reset_flag = 1;
      lite_read(ADDR_STATUS, data, response);
      if (response != int'(OKAY))
        fail($sformatf("first read after both resets answered %0d", response));
      else if (data !== 32'h1)
        fail($sformatf("STATUS after both resets (offset %0d): %08h, expected 1", k, data));
      wait (traffic_running == 0);
      after_reset();
      check_register(ADDR_SETUP_LBA, "(after both resets)");
      check_register(ADDR_SETUP_APPTAG, "(after both resets)");
      check_register(ADDR_STREAM_SEL, "(after both resets)");
      check_register(ADDR_STREAM_STATE, "(stream 0 after both resets)");
      check_stream(num_streams - 1);
      check_counters();
      write_register(ADDR_STATUS, 32'h1);
    end

    setup_random(0, 8);
    for (int i = 0; i < 50; i++) begin
      if (i % 10 == 9)
        command(OP_FLUSH, draw_range(7));
      else
        send_drawn(0, 8, 2000);
    end
  endtask

  // RUN: RANDOM
  // Each phase draws a profile of its own: the streams in use, the block
  // lengths, idle gaps, the egress pattern and the share of commands. The guard
  // latency is judged only while m_axis_tready stays high, and every phase ends
  // with the egress drained, so that no sector held back is measured.
  localparam int RANDOM_PHASES = 8;
  localparam int RANDOM_STEPS = 150;
  localparam int FREE = 0;           // egress patterns
  localparam int LIGHT = 1;
  localparam int HEAVY = 2;
  localparam int HOLDS = 3;

  int random_first = 0;              // streams of the phase
  int random_count = 12;
  int random_lengths = 0;            // 0 mixed, 1 up to 64 bytes, 2 long, 3 each block closes a sector
  int random_idle = 0;               // percent
  int random_commands = 10;          // percent of steps

  function automatic int random_stream();
    return random_first + int'(draw_range(random_count - 1));
  endfunction

  function automatic int random_block_length(int stream);
    case (random_lengths)
      1: return int'(draw_range(64, 1));
      2: return int'(draw_range(4096, 1025));
      3: return SECTOR_PAYLOAD - model.fill[stream];
      default: return random_length(2500);
    endcase
  endfunction

  // Blocks that each end a sector, one right behind the other
  task automatic random_closes();
    int stream;
    repeat (draw_range(8, 2)) begin
      stream = random_stream();
      send(stream, SECTOR_PAYLOAD - model.fill[stream]);
    end
  endtask

  task automatic random_block(int stream);
    int choice;
    int length;
    int delivered;
    int other;                       // a stream the phase may not have set up
    logic [12:0] reserved;
    choice = int'(draw_range(99));
    if (choice < 84)
      send(stream, random_block_length(stream), random_idle);
    else if (choice < 88)
      random_closes();
    else if (choice < 91)
      send_block(make_block(stream, random_length(1500), -1, 1));
    else if (choice < 94) begin
      length = random_length(1500);
      delivered = draw_range(length + 64);
      send_block(make_block(stream, length, delivered, 1'(draw_range(1))));
    end else if (choice < 96) begin
      other = draw_range(63);
      length = random_length(500);
      reserved = '0;
      if (draw_range(1) == 1)
        reserved = 13'(draw_range(8191));
      send_block(make_block(other, length, -1, 0, 0, reserved));
    end else if (choice < 97)
      send_block(make_block(stream, 32 * draw_range(6, 1), -1, 0, 1));
    else
      send(stream, draw_range(64, 1));
  endtask

  task automatic random_command(int stream);
    int choice;
    choice = int'(draw_range(99));
    if (choice < 40)
      command(OP_FLUSH, stream);
    else if (choice < 58)
      setup_drawn(stream);
    else if (choice < 68)
      command(OP_DISABLE, stream);
    else if (choice < 80) begin
      command(OP_FLUSH, stream);
      repeat (draw_range(4, 1))
        command(OP_FLUSH, random_stream());
    end else if (choice < 86) begin
      command(OP_DISABLE, stream);
      setup_drawn(stream);
    end else if (choice < 93) begin
      wait_quiet(60);
      check_counters();
      if (draw_range(1) == 1)
        write_register(ADDR_ERR_GUARD + 12'(4 * draw_range(2)), 32'h0);
    end else begin
      wait_quiet(40);
      check_stream(stream);
    end
  endtask

  task automatic random_phase(int phase);
    int sizes [7] = '{1, 2, 4, 8, 12, 24, 64};
    int egress;

    random_count = sizes[draw_range(6)];
    if (random_count > num_streams)
      random_count = num_streams;
    random_first = int'(draw_range(num_streams - random_count));
    random_lengths = int'(draw_range(3));
    random_idle = 0;
    if (draw_range(3) == 3)
      random_idle = 10 * int'(draw_range(4, 1));
    random_commands = 5 * int'(draw_range(8, 1));
    case (draw_range(4))
      0, 1: egress = FREE;
      2: egress = LIGHT;
      3: egress = HEAVY;
      default: egress = HOLDS;
    endcase
    if (phase == 0)
      egress = FREE;
    $display("phase %0d: streams %0d to %0d, lengths %0d, idle %0d%%, commands %0d%%, egress %0d",
             phase, random_first, random_first + random_count - 1, random_lengths, random_idle, random_commands, egress);

    if (egress != FREE)
      latency_checked = 0;
    if (egress == LIGHT)
      ready_percent = int'(draw_range(95, 70));
    else if (egress == HEAVY)
      ready_percent = int'(draw_range(50, 20));
    setup_random(random_first, random_count);

    for (int step = 0; step < RANDOM_STEPS; step++) begin
      // A new hold waits for the drain check of the last release.
      if (egress == HOLDS) begin
        if (draw_range(99) < 5 && !hold_request && hold_remaining == 0 && drain_until < 0) begin
          hold_phase = int'(draw_range(15));
          hold_length = int'(draw_range(300, 40));
          hold_request = 1;
        end
      end
      if (draw_range(99) < random_commands)
        random_command(random_stream());
      else
        random_block(random_stream());
    end

    // Drain
    ready_percent = 100;
    wait_quiet(40);
    hold_request = 0;
    wait (hold_remaining == 0);
    wait_quiet(40);
    latency_checked = 1;
  endtask

  task automatic run_random();
    for (int phase = 0; phase < RANDOM_PHASES; phase++)
      random_phase(phase);
  endtask

  bit setup_done;

  initial begin
    logic [31:0] id;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!generators_seeded)
      seed_generators();
    $display("seed %0d", run_seed);

    if (cbp_model::check_value() !== 16'hD0DB)
      fail($sformatf("CRC-16/T10-DIF of \"123456789\" is %04h, expected D0DB", cbp_model::check_value()));

    // The reset and random runs keep their random start state and skip the probe,
    // so they cannot tell the RTL from a netlist and leave scan_out unjudged.
    power_up(test_name inside {"workload", "small_blocks", "backpressure", "latency", "one_stream", "flush", "errors"});
    read_register(ADDR_ID, id);
    num_streams = int'(id[7:0]);
    if (id[31:8] !== {ID_CODE, 8'h00} || !(num_streams inside {32, 48, 64})) begin
      fail($sformatf("ID reads %08h, expected CB0100 and a legal stream count", id));
      num_streams = 64;
    end
    $display("%0d streams", num_streams);
    model = new(num_streams);
    check_register(ADDR_STATUS, "(status after power-up)");
    write_register(ADDR_STATUS, 32'h1);
    check_register(ADDR_STATUS, "(status after clearing CORE_RESET)");

    if (!(test_name inside {"workload", "small_blocks", "backpressure", "latency", "one_stream", "flush", "errors", "reset_core", "reset_lite", "reset_both", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    setup_done = 1'b1;
  end

  // RUNS
  // Each run has an initial block of its own. With all runs in one block the simulator inlines
  // every task into one routine, whose C++ took 18 minutes to compile.
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "small_blocks") begin
      run_small_blocks();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "one_stream") begin
      run_one_stream();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "flush") begin
      run_flush();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "errors") begin
      run_errors();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_core") begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_lite") begin
      run_reset_lite();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_both") begin
      run_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "random") begin
      run_random();
      finish_run();
    end
  end

endmodule
