// Behavioural model of the 256 x 64 single-port SRAM macro fakeram_256x64.
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [0:255];

  // RANDOM START STATE
  initial begin
    logic [63:0] random_word;
    for (int word = 0; word < 256; word++) begin
      for (int part = 0; part < 2; part++) begin
        random_word[32*part +: 32] = $urandom;
      end
      memory[word] = random_word[63:0];
    end
    for (int part = 0; part < 2; part++) begin
      random_word[32*part +: 32] = $urandom;
    end
    rd_out = random_word[63:0];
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
