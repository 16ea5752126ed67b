include = "signoff/cbp_packer.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/cbp_packer.v"
def = "build/spare/flow/6_final.def"
gds = "build/spare/flow/6_final.gds"

# FROZEN
# The spare stage adds islands to release 1.1's final layout and changes nothing else. The spare
# flops are new sinks on ungated clock leaves.
[frozen]
start = "build/eco1/flow/6_final.def"
keep = ["placement", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*_SDFHx1_*"]
reason = "the spare flops are new registers and new sinks of ungated clock leaves, with D, SI and SE tied low, so that a later metal change needs no new sink"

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

# SPARE BOUNDS
# The plan in flow/spare_plan.txt gives 81 islands and 10 channel pairs, 1,486 cells. The 81 spare
# TIEHI cells connect to no net, so the count leaves them out with the fill, and 1,405 remain. The
# stage routes one tie net for each island and pair (91) and the 48 clock leaves that take the 82
# spare flops. The router also moved the wires of 153 signal nets and 2 clock nets beside them, which
# the run record "Spare cells" names.
[[goal]]
figure = "cells_added"
min = 1405
max = 1405

[[goal]]
figure = "nets_rerouted"
max = 294

# POWER
# The workload run's scan probe comes before the traffic, so the activity window starts with it.
[power]
from_ns = "traffic_start_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the interface decodes address bits 11:2 and ignores the byte offset"
