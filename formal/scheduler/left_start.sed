s/^  input  logic         test_enable,$/&\n  input  logic [5:0]   left_stream_start,\n  input  logic         left_continues_start,/
s/^      left_valid <= 1'b[01];$/&\n      left_stream <= left_stream_start;\n      left_continues <= left_continues_start;/
