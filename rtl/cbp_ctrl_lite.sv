// AXI4-Lite slave of the control registers, on lite_clk.
module cbp_ctrl_lite #(
  parameter int NUM_STREAMS = 64
) (
  input  logic        lite_clk,
  input  logic        lite_rst,
  input  logic        lite_rst_n_pin,
  input  logic        core_rst,          // clk domain
  input  logic        core_rst_n_pin,    // clk domain
  input  logic        test_enable,

  // AXI4-Lite
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // Requests to the core-clock registers
  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_address,
  output logic [13:0] req_data,
  output logic [31:0] setup_lba,
  output logic [15:0] setup_apptag,
  output logic [5:0]  stream_sel,
  input  logic        ack,
  input  logic [31:0] ack_data,
  input  logic        cmd_busy
);

  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_CMD          = 10'h002;
  localparam logic [9:0] WORD_SETUP_LBA    = 10'h003;
  localparam logic [9:0] WORD_SETUP_APPTAG = 10'h004;
  localparam logic [9:0] WORD_STREAM_SEL   = 10'h005;
  localparam logic [9:0] WORD_STREAM_STATE = 10'h006;
  localparam logic [9:0] WORD_ERR_GUARD    = 10'h008;
  localparam logic [9:0] WORD_ERR_DESC     = 10'h009;
  localparam logic [9:0] WORD_ERR_LENGTH   = 10'h00A;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [7:0] STREAM_COUNT = 8'(NUM_STREAMS);

  // RESET STATE
  // Both pins go straight into the ready flops so that the readies fall at
  // the first edge that samples either reset.
  logic lite_live;
  logic core_live;

  assign lite_live = lite_rst_n_pin & ~lite_rst;
  assign core_live = core_rst_n_pin & ~core_rst;

  // HELD CHANNELS
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_data_clk;

  logic        write_address_take;
  logic        write_data_take;
  logic        read_address_take;

  assign write_address_take = s_axil_awvalid & s_axil_awready;
  assign write_data_take = s_axil_wvalid & s_axil_wready;
  assign read_address_take = s_axil_arvalid & s_axil_arready;

  always_ff @(posedge lite_clk) begin
    if (write_address_take) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (read_address_take) begin
      read_word <= s_axil_araddr[11:2];
    end
    if (write_data_take) begin
      write_strobe <= s_axil_wstrb;
    end
  end

  cbp_clock_gate u_write_data_gate (
    .clk         (lite_clk),
    .enable      (write_data_take),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= s_axil_wdata;
  end

  // DECODE
  logic       read_remote;
  logic       write_remote;
  logic       write_lba;
  logic       write_apptag;
  logic       write_status;
  logic       write_select;
  logic [5:0] cmd_stream;

  assign cmd_stream = write_data[13:8];

  assign read_remote = (read_word == WORD_STREAM_STATE)
                     | (read_word == WORD_ERR_GUARD)
                     | (read_word == WORD_ERR_DESC)
                     | (read_word == WORD_ERR_LENGTH);

  // A CMD write needs both of its byte lanes; op 3 and streams beyond the
  // last are answered OKAY here and never reach the core.
  assign write_remote = ((write_word == WORD_CMD) & (&write_strobe[1:0])
                         & (write_data[1:0] != 2'd3) & (8'(cmd_stream) < STREAM_COUNT))
                      | (((write_word == WORD_ERR_GUARD) | (write_word == WORD_ERR_DESC)
                          | (write_word == WORD_ERR_LENGTH)) & (|write_strobe));

  assign write_lba = write_word == WORD_SETUP_LBA;
  assign write_apptag = write_word == WORD_SETUP_APPTAG;
  assign write_status = write_word == WORD_STATUS;
  assign write_select = write_word == WORD_STREAM_SEL;

  // TRANSACTION CONTROL
  // One transaction runs at a time. A read waiting beside a complete write
  // goes first, so a read and a write of one register offered together return
  // the old value.
  logic read_spoiled;
  logic write_spoiled;
  logic remote_busy;
  logic remote_read;
  logic read_dead;
  logic write_dead;
  logic read_start;
  logic write_start;
  logic read_finish;
  logic write_finish;
  logic read_local;
  logic write_local;
  logic remote_abort;
  logic remote_done;

  assign read_dead = read_spoiled | ~core_live;
  assign write_dead = write_spoiled | ~core_live;

  assign read_start = read_address_held & ~remote_busy & ~s_axil_rvalid
                    & (read_dead | ~read_remote | ~ack);
  // A CMD write that finds an earlier command waiting stays here, so that
  // reads can still use the request channel meanwhile.
  logic cmd_wait;

  assign cmd_wait = ~write_dead & write_remote & (write_word == WORD_CMD) & cmd_busy;

  assign write_start = write_address_held & write_data_held & ~read_address_held & ~remote_busy
                     & ~s_axil_bvalid & ~cmd_wait & (write_dead | ~write_remote | ~ack);

  assign read_local = read_start & (read_dead | ~read_remote);
  assign write_local = write_start & (write_dead | ~write_remote);

  assign remote_abort = remote_busy & ~core_live;
  assign remote_done = remote_busy & core_live & ack;

  assign read_finish = read_local | ((remote_abort | remote_done) & remote_read);
  assign write_finish = write_local | ((remote_abort | remote_done) & ~remote_read);

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      remote_busy <= 1'b0;
      remote_read <= 1'b0;
      req <= 1'b0;
      req_write <= 1'b0;
      req_address <= '0;
    end else if (read_start && !read_dead && read_remote) begin
      remote_busy <= 1'b1;
      remote_read <= 1'b1;
      req <= 1'b1;
      req_write <= 1'b0;
      req_address <= read_word[3:0];
    end else if (write_start && !write_dead && write_remote) begin
      remote_busy <= 1'b1;
      remote_read <= 1'b0;
      req <= 1'b1;
      req_write <= 1'b1;
      req_address <= write_word[3:0];
    end else if (remote_abort || remote_done) begin
      remote_busy <= 1'b0;
      req <= 1'b0;
    end
  end

  assign req_data = write_data[13:0];

  // A transfer whose channel was accepted while the core was in reset is
  // answered SLVERR without effect, even if the reset has ended by then.
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      read_spoiled <= 1'b0;
      write_spoiled <= 1'b0;
    end else begin
      if (read_finish) begin
        read_spoiled <= 1'b0;
      end else if (!core_live && (read_address_held || read_address_take)) begin
        read_spoiled <= 1'b1;
      end
      if (write_finish) begin
        write_spoiled <= 1'b0;
      end else if (!core_live && (write_address_held || write_data_held
                                  || write_address_take || write_data_take)) begin
        write_spoiled <= 1'b1;
      end
    end
  end

  // CHANNEL FLAGS AND READIES
  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;

  always_comb begin
    write_address_held_next = (write_address_held | write_address_take) & ~write_finish;
    write_data_held_next = (write_data_held | write_data_take) & ~write_finish;
    read_address_held_next = (read_address_held | read_address_take) & ~read_finish;
  end

  // The missing channel of a half-accepted write stays open through a core
  // reset, so the fabric is never left waiting on it.
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
    end
  end

  always_ff @(posedge lite_clk) begin
    s_axil_awready <= lite_live & ~write_address_held_next
                    & (write_data_held_next | (core_live & ~read_address_held_next));
    s_axil_wready <= lite_live & ~write_data_held_next
                   & (write_address_held_next | (core_live & ~read_address_held_next));
    s_axil_arready <= lite_live & core_live & ~read_address_held_next;
  end

  // LITE REGISTERS
  logic core_reset_seen;
  logic lite_rst_delayed;
  logic lba_clk;
  logic apptag_clk;
  logic apply_write;

  assign apply_write = write_local & ~write_dead;

  // A lite reset clears the sticky bit only in its first cycle, so a core
  // reset that overlaps or outlasts it, as at power-up, still leaves it set.
  always_ff @(posedge lite_clk) begin
    lite_rst_delayed <= lite_rst;
  end

  always_ff @(posedge lite_clk) begin
    if (core_rst) begin
      core_reset_seen <= 1'b1;
    end else if (lite_rst && !lite_rst_delayed) begin
      core_reset_seen <= 1'b0;
    end else if (apply_write && write_status && write_strobe[0] && write_data[0]) begin
      core_reset_seen <= 1'b0;
    end
  end

  cbp_clock_gate u_lba_gate (
    .clk         (lite_clk),
    .enable      (lite_rst | (apply_write & write_lba)),
    .test_enable (test_enable),
    .gated_clk   (lba_clk)
  );

  cbp_clock_gate u_apptag_gate (
    .clk         (lite_clk),
    .enable      (lite_rst | (apply_write & write_apptag)),
    .test_enable (test_enable),
    .gated_clk   (apptag_clk)
  );

  always_ff @(posedge lba_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lite_rst) begin
        setup_lba[8*lane +: 8] <= '0;
      end else if (write_strobe[lane]) begin
        setup_lba[8*lane +: 8] <= write_data[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge apptag_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (lite_rst) begin
        setup_apptag[8*lane +: 8] <= '0;
      end else if (write_strobe[lane]) begin
        setup_apptag[8*lane +: 8] <= write_data[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      stream_sel <= '0;
    end else if (apply_write && write_select && write_strobe[0]) begin
      stream_sel <= write_data[5:0];
    end
  end

  // LOCAL READ DATA
  logic [31:0] local_value;
  logic        cmd_pending;

  assign cmd_pending = cmd_busy | (remote_busy & ~remote_read & (req_address == WORD_CMD[3:0]));

  always_comb begin
    case (read_word)
      WORD_ID:           local_value = {16'hCB01, 8'h00, STREAM_COUNT};
      WORD_STATUS:       local_value = {29'd0, ~core_live, cmd_pending, core_reset_seen};
      WORD_SETUP_LBA:    local_value = setup_lba;
      WORD_SETUP_APPTAG: local_value = {16'd0, setup_apptag};
      WORD_STREAM_SEL:   local_value = {26'd0, stream_sel};
      default:           local_value = '0;
    endcase
  end

  // RESPONSES
  logic read_data_clk;

  // The responses clear at the first edge that samples the lite reset pin,
  // and the response code returns to OKAY once it has been taken.
  always_ff @(posedge lite_clk) begin
    if (lite_rst || !lite_rst_n_pin) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_finish) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rresp <= (read_local ? read_dead : remote_abort) ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_rst || !lite_rst_n_pin) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (write_finish) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= (write_local ? write_dead : remote_abort) ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end
  end

  cbp_clock_gate u_read_data_gate (
    .clk         (lite_clk),
    .enable      (read_finish),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  // Every answer is 0 while the core is in reset, so the reset pin enters
  // the read data only at its last gate.
  logic        read_local_live;
  logic [31:0] live_value;

  assign read_local_live = read_address_held & ~remote_busy & ~s_axil_rvalid & (read_spoiled | ~read_remote);
  assign live_value = read_local_live ? (read_spoiled ? 32'd0 : local_value) : ack_data;

  always_ff @(posedge read_data_clk) begin
    s_axil_rdata <= core_live ? live_value : 32'd0;
  end

endmodule
