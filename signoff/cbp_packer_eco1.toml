include = "signoff/cbp_packer.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/cbp_packer.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

# FROZEN
# ECO 1 edits the release's routed database, before fill. The patch replaces the next-state logic of
# one read data register, which leaves one of its start cells without a load.
[frozen]
start = "build/flow/5_eco.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["_052947_"]
reason = "the old next-state gates of s_axil_rdata[8], which the patch replaces and removes"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = "rtl/models/fakeram_256x64.sv"

[[macro]]
name = "fakeram7_64x256"
model = "rtl/models/fakeram7_64x256.sv"

[[macro]]
name = "fakeram7_64x28"
model = "rtl/models/fakeram7_64x28.sv"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/crossing_hold.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The specification budgets no port in scan shift, so these are the shift constraints' own values.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement and again in clock tree order once the tree is built"

# COVERAGE
[[coverage.exclude]]
module = "cbp_scheduler"
text = ["if ((cmd_op != 2'd3) & (32'(cmd_stream) < NUM_STREAMS)) begin"]
reason = "the control port answers op 3 and stream numbers of NUM_STREAMS or more itself and never hands them to the core, and at 64 streams every 6-bit number is in range"

# GOALS
# The bench prints the windows of 4-byte blocks on 2, 4 and 8 streams without
# failing on them, so the specification's throughput rule for that traffic is
# judged here.
[[goal]]
figure = "bench_small_block_throughput_n2_pct"
min = 100

[[goal]]
figure = "bench_small_block_throughput_n4_pct"
min = 100

[[goal]]
figure = "bench_small_block_throughput_n8_pct"
min = 100

# ECO 1 BOUNDS
# Derived in the run record "ECO 1" from the start database: 5 cells of new next-state logic for
# s_axil_rdata[8], and at most 37 hold buffers for the 29 crossing ends that the repair must mend, at
# 8 ps a buffer (4 for the worst end, 25.9 ps short at FF, 2 each for 5 ends short by 8 to 16 ps, and
# 1 each for 23 ends short by less). A chain of k buffers touches k + 1 nets, 66 in all, and the new
# logic touches its 5 output nets, at most 15 input nets, the old next-state net and the 8 inputs of
# the removed gate, 29 in all.
[[goal]]
figure = "cells_added"
max = 42

[[goal]]
figure = "nets_rerouted"
max = 95

# POWER
# The workload run's scan probe comes before the traffic, so the activity window starts with it.
[power]
from_ns = "traffic_start_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the interface decodes address bits 11:2 and ignores the byte offset"
