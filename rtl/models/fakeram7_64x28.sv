// Behavioural model of the 64 x 28 single-port SRAM macro fakeram7_64x28.
module fakeram7_64x28 (
  output logic [27:0]  rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [27:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [27:0] memory [0:63];

  // RANDOM START STATE
  initial begin
    logic [31:0] random_word;
    for (int word = 0; word < 64; word++) begin
      for (int part = 0; part < 1; part++) begin
        random_word[32*part +: 32] = $urandom;
      end
      memory[word] = random_word[27:0];
    end
    for (int part = 0; part < 1; part++) begin
      random_word[32*part +: 32] = $urandom;
    end
    rd_out = random_word[27:0];
  end

  // ACCESS
  // A read during a write returns the old word. The kit's own model ORs the
  // write data into the old word, which the macro does not do.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
