// Drives the scheduler input checker with a head whose one-hot stream disagrees with its tuser.
module env_check_fault_tb;

  localparam int NUM_STREAMS = 64;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   head_valid = 1'b0;
  logic [127:0]           head_user = '0;
  logic [NUM_STREAMS-1:0] head_stream_hot = '0;
  logic                   descriptor_valid = 1'b0;
  logic [127:0]           descriptor = '0;
  logic [NUM_STREAMS-1:0] descriptor_stream_hot = '0;

  scheduler_env_check #(.NUM_STREAMS(NUM_STREAMS)) u_check (.*);

  always #5 clk = ~clk;

  initial begin
    repeat (2) @(negedge clk);
    rst = 1'b0;

    // consistent head on stream 14
    head_valid = 1'b1;
    head_user[114:109] = 6'd14;
    head_stream_hot = 64'd1 << 14;
    @(negedge clk);

    // one-hot of stream 15 under a tuser of stream 14
    head_stream_hot = 64'd1 << 15;
    @(negedge clk);
    head_valid = 1'b0;
    @(negedge clk);
    $display("END OF FAULT RUN");
    $finish;
  end

endmodule
