module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD_NS = 0.4444;
  localparam int CORE_RESET_CYCLES = 8;      // clk cycles, the specification's minimum
  localparam int LITE_RESET_CYCLES = 4;      // lite_clk cycles, the specification's minimum
  localparam int ANSWER_LIMIT = 64;          // lite_clk cycles
  localparam int SECTOR_LIMIT = 400;         // clk cycles
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_SETUP_LBA = 12'h00C;
  localparam logic [11:0] ADDR_STREAM_SEL = 12'h014;

  // PORTS
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata = 'x;
  logic [31:0] s_axis_tkeep = 'x;
  logic s_axis_tlast = 1'bx;
  logic [127:0] s_axis_tuser = 'x;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [255:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [63:0] m_axis_tuser;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = 'x;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0] s_axil_wstrb = 'x;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = 'x;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  cbp_packer dut (.*);

  // CLOCKS
  // lite_clk rises on every second rising edge of clk.
  initial
    forever begin
      #(HALF_PERIOD_NS * 1ns);
      lite_clk = ~lite_clk;
      clk = 1'b1;
      #(HALF_PERIOD_NS * 1ns);
      clk = 1'b0;
    end

  // UNKNOWN OUTPUTS
  bit checking = 0;
  int unknown [string];
  int failures = 0;

  function automatic void expect_known(string name, logic [255:0] value);
    if (!$isunknown(value))
      return;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      $display("%t: %s unknown", $realtime, name);
    end
    unknown[name]++;
  endfunction

  int checked_cycles = 0;

  always @(negedge clk)
    if (checking) begin
      checked_cycles++;
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      if (s_axil_bvalid === 1'b1)
        expect_known("s_axil_bresp", s_axil_bresp);
      if (s_axil_rvalid === 1'b1) begin
        expect_known("s_axil_rresp", s_axil_rresp);
        expect_known("s_axil_rdata", s_axil_rdata);
      end
      if (m_axis_tvalid === 1'b1) begin
        expect_known("m_axis_tdata", m_axis_tdata);
        expect_known("m_axis_tuser", m_axis_tuser);
      end
    end

  // Before the resets end, the last cycle with an unknown control output is only reported.
  int clk_cycle = 0;
  int last_unknown_cycle = -1;

  always @(negedge clk) begin
    clk_cycle++;
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
                    s_axil_arready, s_axil_rvalid}))
      last_unknown_cycle = clk_cycle;
  end

  // TRANSFERS
  function automatic void fail(string message);
    $display("FAIL %s", message);
    failures++;
  endfunction

  // Handshakes are sampled at the falling edge of clk ahead of a lite_clk rise, where the
  // outputs of the zero-delay netlist are settled.
  task automatic lite_edge_next();
    while (lite_clk !== 1'b0)
      @(negedge clk);
  endtask

  task automatic lite_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    for (waited = 0; waited < ANSWER_LIMIT && !(address_done && data_done); waited++) begin
      lite_edge_next();
      address_done |= s_axil_awvalid && s_axil_awready === 1'b1;
      data_done |= s_axil_wvalid && s_axil_wready === 1'b1;
      @(negedge clk);
      if (address_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
      end
    end
    if (!(address_done && data_done)) begin
      fail($sformatf("write to %03h not accepted", address));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      return;
    end
    for (waited = 0; waited < ANSWER_LIMIT; waited++) begin
      lite_edge_next();
      if (s_axil_bvalid === 1'b1)
        return;
      @(negedge clk);
    end
    fail($sformatf("write to %03h not answered", address));
  endtask

  task automatic lite_read(logic [11:0] address);
    bit address_done;
    int waited;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    address_done = 0;
    for (waited = 0; waited < ANSWER_LIMIT && !address_done; waited++) begin
      lite_edge_next();
      address_done = s_axil_arready === 1'b1;
      @(negedge clk);
    end
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    if (!address_done) begin
      fail($sformatf("read of %03h not accepted", address));
      return;
    end
    for (waited = 0; waited < ANSWER_LIMIT; waited++) begin
      lite_edge_next();
      if (s_axil_rvalid === 1'b1) begin
        $display("read of %03h: %h, response %0d", address, s_axil_rdata, s_axil_rresp);
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("read of %03h not answered", address));
  endtask

  // One sector's worth of payload on stream 0, in 14 full beats.
  task automatic send_block();
    int waited;
    for (int beat = 0; beat < 14; beat++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {8{$urandom}};
      s_axis_tkeep = '1;
      s_axis_tlast = (beat == 13);
      s_axis_tuser = {13'h0, 6'd0, 13'd448, {3{$urandom}}};
      for (waited = 0; waited < SECTOR_LIMIT && s_axis_tready !== 1'b1; waited++)
        @(negedge clk);
      if (s_axis_tready !== 1'b1) begin
        fail($sformatf("ingress beat %0d not accepted", beat));
        break;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tuser = 'x;
  endtask

  // RUN
  int egress_beats = 0;

  always @(negedge clk)
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      egress_beats++;

  initial begin
    #(HALF_PERIOD_NS * 0.5ns);
    $display("before the first clock edge: s_axis_tready %b, m_axis_tvalid %b, s_axil_arready %b",
             s_axis_tready, m_axis_tvalid, s_axil_arready);

    // Both resets are held from power-up for exactly their minimum lengths.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (LITE_RESET_CYCLES) @(posedge lite_clk);
        @(negedge clk);
        lite_rst_n = 1'b1;
      end
    join
    checking = 1;
    if (last_unknown_cycle < 0)
      $display("resets released after clk cycle %0d, control outputs known from the first clk edge", clk_cycle);
    else
      $display("resets released after clk cycle %0d, control outputs unknown up to clk cycle %0d", clk_cycle,
               last_unknown_cycle);

    repeat (20) @(negedge clk);
    lite_read(ADDR_ID);
    lite_write(ADDR_STREAM_SEL, 32'h0);
    lite_write(ADDR_SETUP_LBA, 32'h1000);
    lite_write(ADDR_CMD, 32'h0);
    repeat (20) @(negedge clk);
    send_block();
    for (int waited = 0; waited < SECTOR_LIMIT && egress_beats < 16; waited++)
      @(negedge clk);
    if (egress_beats != 16)
      fail($sformatf("%0d egress beats after one full sector, expected 16", egress_beats));
    repeat (20) @(negedge clk);

    $display("%0d clk cycles checked, %0d egress beats", checked_cycles, egress_beats);
    foreach (unknown[name]) begin
      $display("%s unknown in %0d cycles", name, unknown[name]);
      fail(name);
    end
    if (failures == 0)
      $display("XPROP PASS");
    else begin
      $display("XPROP FAIL");
      $error("unknown outputs or transfers that did not finish");
    end
    $finish;
  end

endmodule
