include = "signoff/cbp_packer.limits.toml"
design = "build/eco4/design.json"

[files]
synth = "build/eco4/synth/cbp_packer.v"
def = "build/eco4/flow/6_final.def"
gds = "build/eco4/flow/6_final.gds"

# FROZEN
# ECO 4 changes ECO 3's layout by metal alone, with the same frozen kinds and layers as ECO 3. M1 is
# not kept, since each moved pin lands a V1 via on a cell pin.
[frozen]
start = "build/eco3/flow/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "M8", "M9", "V7", "V8", "V9"]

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

# ECO 4 BOUNDS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO stage destroys and routes again 32 nets: the 7 new nets, 21 start nets that gain or lose a
# pin (ID bits 8 to 10 and the CORE_RESET terms among them), and the tie nets of the four islands
# whose spares the patch takes. Sign-off counts 34, with the wires of two nets beside them that the
# router moved.
[[goal]]
figure = "nets_rerouted"
max = 34

# POWER
# The workload run's scan probe comes before the traffic, so the activity window starts with it.
[power]
from_ns = "traffic_start_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the interface decodes address bits 11:2 and ignores the byte offset"
