# cbp_packer: the compressed-block sector packer, flat, ASAP7
kind = "block"
kit = "asap7"
cells = 96000                   # a ceiling at twice the planned 48,000, not the planned count

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeram7_64x28 = 1.0

# CLOCKS
[[timing.clock]]
name = "lite_clk"               # clk divided by two, AXI4-Lite
modes = ["func"]
period_ns = 1.7776
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"                      # scan shift on both clock pins
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# PORTS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "s_axis_*"               # compression engine abuts on the west
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"               # protection path across a channel on the east
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
load_ff = 10

[[timing.port]]
name = "s_axil_*"               # central fabric, on lite_clk
modes = ["func"]
input_ns = [0.0, 0.98]
output_ns = [0.0, 0.98]

# GOALS
[[goal]]
figure = "bench_throughput_pct"            # workload run, by the specification's throughput rule
min = 100

[[goal]]
figure = "bench_max_guard_latency_cycles"  # runs without egress backpressure
max = 26

[[goal]]
figure = "die_area_um2"                    # outline fixed at RTL freeze: 324.0 x 162.0 um, 2:1, from 52% utilization
max = 52488
