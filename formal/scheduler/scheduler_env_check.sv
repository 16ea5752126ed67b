// Input rules of the scheduler that its neighbours keep, checked in simulation and assumed in proofs.
module scheduler_env_check #(
  parameter int NUM_STREAMS = 64
) (
  input logic                   clk,
  input logic                   rst,
  input logic                   head_valid,
  input logic [127:0]           head_user,
  input logic [NUM_STREAMS-1:0] head_stream_hot,
  input logic                   descriptor_valid,
  input logic [127:0]           descriptor,
  input logic [NUM_STREAMS-1:0] descriptor_stream_hot
);

  function automatic logic [NUM_STREAMS-1:0] stream_hot(input logic [5:0] stream);
    stream_hot = '0;
    for (int index = 0; index < NUM_STREAMS; index++) begin
      stream_hot[index] = stream == 6'(index);
    end
  endfunction

  // RULES
  // The ingress port loads each queue entry's one-hot stream together with
  // its tuser, and the descriptor register together with its one-hot copy.
  logic head_hot_ok;
  logic descriptor_hot_ok;

  assign head_hot_ok = ~head_valid | (head_stream_hot == stream_hot(head_user[114:109]));
  assign descriptor_hot_ok = ~descriptor_valid | (descriptor_stream_hot == stream_hot(descriptor[114:109]));

`ifdef SCHEDULER_ENV
  always_comb begin
    if (!rst) begin
      assume (head_hot_ok);
      assume (descriptor_hot_ok);
    end
  end
`else
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (head_hot_ok) else $error("scheduler input: head_stream_hot does not match the head's tuser stream");
      assert (descriptor_hot_ok) else $error("scheduler input: descriptor_stream_hot does not match the descriptor's stream");
    end
  end
`endif

endmodule

`ifndef SCHEDULER_ENV
bind cbp_scheduler scheduler_env_check #(.NUM_STREAMS(NUM_STREAMS)) u_env_check (.*);
`endif
