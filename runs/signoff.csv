name,figure,value
cbp_packer,bench_guard_latency_cycles,25
cbp_packer,bench_small_block_throughput_n2_pct,100.4
cbp_packer,bench_small_block_throughput_n4_pct,100.3
cbp_packer,bench_small_block_throughput_n8_pct,101.4
cbp_packer,bench_throughput_pct,107.2
cbp_packer,bench_traffic_start_ns,2175
cbp_packer,cell_area_um2,9004.17
cbp_packer,core_area_um2,49726
cbp_packer,die_area_um2,52488
cbp_packer,excepted_endpoints,0
cbp_packer,exceptions,2
cbp_packer,hold_slack_ns,0.00527
cbp_packer,period_ns,0.8888
cbp_packer,power_mw,165.429
cbp_packer,setup_slack_ns,0.042232
cbp_packer,synth_cells,44176
cbp_packer,timed_endpoints,53438
cbp_packer,wire_length_um,690021
cbp_packer_1200,bench_guard_latency_cycles,25
cbp_packer_1200,bench_small_block_throughput_n2_pct,100.4
cbp_packer_1200,bench_small_block_throughput_n4_pct,100.3
cbp_packer_1200,bench_small_block_throughput_n8_pct,101.4
cbp_packer_1200,bench_throughput_pct,107.2
cbp_packer_1200,bench_traffic_start_ns,2042
cbp_packer_1200,cell_area_um2,8906.56
cbp_packer_1200,core_area_um2,49726
cbp_packer_1200,die_area_um2,52488
cbp_packer_1200,excepted_endpoints,0
cbp_packer_1200,exceptions,2
cbp_packer_1200,hold_slack_ns,0.003192
cbp_packer_1200,period_ns,0.8333
cbp_packer_1200,power_mw,170.848
cbp_packer_1200,setup_slack_ns,0.038786
cbp_packer_1200,synth_cells,44285
cbp_packer_1200,timed_endpoints,53438
cbp_packer_1200,wire_length_um,701369
cbp_packer_eco1,bench_guard_latency_cycles,25
cbp_packer_eco1,bench_small_block_throughput_n2_pct,100.4
cbp_packer_eco1,bench_small_block_throughput_n4_pct,100.3
cbp_packer_eco1,bench_small_block_throughput_n8_pct,101.4
cbp_packer_eco1,bench_throughput_pct,107.2
cbp_packer_eco1,bench_traffic_start_ns,2175
cbp_packer_eco1,cell_area_um2,9007.41
cbp_packer_eco1,core_area_um2,49726
cbp_packer_eco1,die_area_um2,52488
cbp_packer_eco1,excepted_endpoints,0
cbp_packer_eco1,exceptions,2
cbp_packer_eco1,hold_slack_ns,0.00527
cbp_packer_eco1,period_ns,0.8888
cbp_packer_eco1,power_mw,165.431
cbp_packer_eco1,setup_slack_ns,0.042232
cbp_packer_eco1,synth_cells,43891
cbp_packer_eco1,timed_endpoints,53438
cbp_packer_eco1,wire_length_um,690092
cbp_packer_eco2,bench_guard_latency_cycles,25
cbp_packer_eco2,bench_small_block_throughput_n2_pct,100.4
cbp_packer_eco2,bench_small_block_throughput_n4_pct,100.3
cbp_packer_eco2,bench_small_block_throughput_n8_pct,101.4
cbp_packer_eco2,bench_throughput_pct,107.2
cbp_packer_eco2,bench_traffic_start_ns,2175
cbp_packer_eco2,cell_area_um2,9161.49
cbp_packer_eco2,core_area_um2,49726
cbp_packer_eco2,die_area_um2,52488
cbp_packer_eco2,excepted_endpoints,0
cbp_packer_eco2,exceptions,2
cbp_packer_eco2,hold_slack_ns,0.005271
cbp_packer_eco2,period_ns,0.8888
cbp_packer_eco2,power_mw,165.588
cbp_packer_eco2,setup_slack_ns,0.042204
cbp_packer_eco2,synth_cells,44248
cbp_packer_eco2,timed_endpoints,53438
cbp_packer_eco2,wire_length_um,696836
cbp_packer_eco3,bench_guard_latency_cycles,25
cbp_packer_eco3,bench_small_block_throughput_n2_pct,100.4
cbp_packer_eco3,bench_small_block_throughput_n4_pct,100.3
cbp_packer_eco3,bench_small_block_throughput_n8_pct,101.4
cbp_packer_eco3,bench_throughput_pct,107.2
cbp_packer_eco3,bench_traffic_start_ns,2175
cbp_packer_eco3,cell_area_um2,9161.49
cbp_packer_eco3,core_area_um2,49726
cbp_packer_eco3,die_area_um2,52488
cbp_packer_eco3,excepted_endpoints,0
cbp_packer_eco3,exceptions,2
cbp_packer_eco3,hold_slack_ns,0.005271
cbp_packer_eco3,period_ns,0.8888
cbp_packer_eco3,power_mw,165.59
cbp_packer_eco3,setup_slack_ns,0.038811
cbp_packer_eco3,synth_cells,44330
cbp_packer_eco3,timed_endpoints,53438
cbp_packer_eco3,wire_length_um,697028
cbp_packer_eco4,bench_guard_latency_cycles,25
cbp_packer_eco4,bench_small_block_throughput_n2_pct,100.4
cbp_packer_eco4,bench_small_block_throughput_n4_pct,100.3
cbp_packer_eco4,bench_small_block_throughput_n8_pct,101.4
cbp_packer_eco4,bench_throughput_pct,107.2
cbp_packer_eco4,bench_traffic_start_ns,2175
cbp_packer_eco4,cell_area_um2,9161.49
cbp_packer_eco4,core_area_um2,49726
cbp_packer_eco4,die_area_um2,52488
cbp_packer_eco4,excepted_endpoints,0
cbp_packer_eco4,exceptions,2
cbp_packer_eco4,hold_slack_ns,0.005271
cbp_packer_eco4,period_ns,0.8888
cbp_packer_eco4,power_mw,165.59
cbp_packer_eco4,setup_slack_ns,0.03881
cbp_packer_eco4,synth_cells,44249
cbp_packer_eco4,timed_endpoints,53438
cbp_packer_eco4,wire_length_um,697186
cbp_packer_spare,bench_guard_latency_cycles,25
cbp_packer_spare,bench_small_block_throughput_n2_pct,100.4
cbp_packer_spare,bench_small_block_throughput_n4_pct,100.3
cbp_packer_spare,bench_small_block_throughput_n8_pct,101.4
cbp_packer_spare,bench_throughput_pct,107.2
cbp_packer_spare,bench_traffic_start_ns,2175
cbp_packer_spare,cell_area_um2,9161.49
cbp_packer_spare,core_area_um2,49726
cbp_packer_spare,die_area_um2,52488
cbp_packer_spare,excepted_endpoints,0
cbp_packer_spare,exceptions,2
cbp_packer_spare,hold_slack_ns,0.005273
cbp_packer_spare,period_ns,0.8888
cbp_packer_spare,power_mw,165.585
cbp_packer_spare,setup_slack_ns,0.042207
cbp_packer_spare,synth_cells,43891
cbp_packer_spare,timed_endpoints,53438
cbp_packer_spare,wire_length_um,695339
