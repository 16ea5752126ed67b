s/@(posedge stream_clk) begin/@(posedge clk) if (rst | start_here | close_here | command_here) begin/
s/@(posedge block_clk) begin/@(posedge clk) if (start_block) begin/
s/@(posedge beat_clk) begin/@(posedge clk) if (start_block | advance) begin/
s/@(posedge token_clk) begin/@(posedge clk) if (issue.valid) begin/
