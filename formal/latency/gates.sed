s/@(posedge entry_clk) begin/@(posedge clk) if (shift[entry] | take[entry]) begin/
s/@(posedge descriptor_clk) begin/@(posedge clk) if (descriptor_load) begin/
s/@(posedge stream_clk) begin/@(posedge clk) if (rst | start_here | close_here | command_here) begin/
s/@(posedge block_clk) begin/@(posedge clk) if (start_block) begin/
s/@(posedge beat_clk) begin/@(posedge clk) if (start_block | advance) begin/
s/@(posedge token_clk) begin/@(posedge clk) if (issue.valid) begin/
s/@(posedge partial_clk) begin/@(posedge clk) if (read_return) begin/
s/@(posedge left_clk) begin/@(posedge clk) if (token_valid \& token_keep_left) begin/
s/@(posedge merge_clk) begin/@(posedge clk) if (merge_write) begin/
s/@(posedge slot_clk) begin/@(posedge clk) if (load_snoop | (|load_return)) begin/
s/@(posedge out_clk) begin/@(posedge clk) if (emit) begin/
s/@(posedge data_clk) begin/@(posedge clk) if (in_valid) begin/
s/@(posedge payload_clk) begin/@(posedge clk) if (row_valid) begin/
s/@(posedge guard_clk) begin/@(posedge clk) if (phase == 2'd1) begin/
