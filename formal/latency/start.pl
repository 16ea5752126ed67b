s/^      stream_enabled <= '0;$/      stream_enabled <= latency_model.start_enabled;/m or die "enabled";
s/^        fill <= '0;\n        slots <= '0;\n        parity <= 1'b0;$/        fill <= latency_model.start_fill[9*stream +: 9];\n        slots <= latency_model.start_slots[2*stream +: 2];\n        parity <= latency_model.start_parity[stream];/m or die "stream flops";
