// Core-clock side of the control registers: command hand-off, error counters and stream state.
module cbp_ctrl_regs (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_enable,

  // Requests from the AXI4-Lite slave
  input  logic        req,
  input  logic        req_write,
  input  logic [3:0]  req_address,       // word address bits 5:2
  input  logic [13:0] req_data,
  input  logic [31:0] setup_lba,
  input  logic [15:0] setup_apptag,
  output logic        ack,
  output logic [31:0] ack_data,
  output logic        cmd_busy,

  // Scheduler
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [5:0]  cmd_stream,
  output logic [31:0] cmd_lba,
  output logic [15:0] cmd_apptag,
  input  logic        cmd_taken,

  // Core status
  input  logic        err_guard_inc,
  input  logic        err_desc_inc,
  input  logic        err_length_inc,
  input  logic [17:0] stream_state
);

  localparam logic [3:0] WORD_CMD          = 4'h2;
  localparam logic [3:0] WORD_STREAM_STATE = 4'h6;
  localparam logic [3:0] WORD_ERR_GUARD    = 4'h8;
  localparam logic [3:0] WORD_ERR_DESC     = 4'h9;
  localparam logic [3:0] WORD_ERR_LENGTH   = 4'hA;

  // REQUEST HANDSHAKE
  // A CMD write is left unanswered while the previous command waits, so it is
  // handed over only when the command register is free.
  logic execute;
  logic cmd_load;

  assign execute = req & ~ack & ~core_rst & ~(req_write & (req_address == WORD_CMD) & cmd_valid);
  assign cmd_load = execute & req_write & (req_address == WORD_CMD);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack <= 1'b0;
    end else if (execute) begin
      ack <= 1'b1;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  // COMMAND REGISTER
  logic cmd_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd_valid <= 1'b0;
    end else if (cmd_load) begin
      cmd_valid <= 1'b1;
    end else if (cmd_taken) begin
      cmd_valid <= 1'b0;
    end
  end

  cbp_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_load),
    .test_enable (test_enable),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_op <= req_data[1:0];
    cmd_stream <= req_data[13:8];
    cmd_lba <= setup_lba;
    cmd_apptag <= setup_apptag;
  end

  assign cmd_busy = cmd_valid;

  // ERROR COUNTERS
  // A clear and an increment in the same cycle leave the counter at 1, so no
  // event is lost.
  logic [2:0]  error_event;
  logic [2:0]  error_clear;
  logic [31:0] error_count [3];

  assign error_event = {err_length_inc, err_desc_inc, err_guard_inc};

  for (genvar index = 0; index < 3; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;
    logic [15:0] low_increment;
    logic [15:0] high_increment;
    logic [31:0] count_increment;

    assign error_clear[index] = execute & req_write & (req_address == WORD_ERR_GUARD + 4'(index));

    // The increment is made in two halves with a selected carry, to keep it
    // short enough for one cycle.
    assign low_increment = count[15:0] + 16'd1;
    assign high_increment = count[31:16] + 16'd1;
    assign count_increment = {(&count[15:0]) ? high_increment : count[31:16], low_increment};

    cbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (core_rst | error_clear[index] | error_event[index]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_rst) begin
        count <= '0;
      end else if (error_clear[index]) begin
        count <= {31'd0, error_event[index]};
      end else if (count != 32'hFFFF_FFFF) begin
        count <= count_increment;
      end
    end

    assign error_count[index] = count;
  end

  // READ DATA
  // A counter read in the cycle of its increment returns the value before it.
  logic        ack_data_clk;
  logic [31:0] read_value;

  always_comb begin
    case (req_address)
      WORD_STREAM_STATE: read_value = {14'd0, stream_state};
      WORD_ERR_GUARD:    read_value = error_count[0];
      WORD_ERR_DESC:     read_value = error_count[1];
      WORD_ERR_LENGTH:   read_value = error_count[2];
      default:           read_value = '0;
    endcase
  end

  cbp_clock_gate u_ack_data_gate (
    .clk         (clk),
    .enable      (execute & ~req_write),
    .test_enable (test_enable),
    .gated_clk   (ack_data_clk)
  );

  always_ff @(posedge ack_data_clk) begin
    ack_data <= read_value;
  end

endmodule
