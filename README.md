# cbp_packer

`cbp_packer` is the compressed-block sector packer of a SAS RAID-on-chip controller. It takes
compressed 4 KiB blocks from the compression engine on its west edge over a 256-bit AXI4-Stream,
packs them back to back into 512-byte sectors (448 payload bytes and a 64-byte trailer of four slots),
and sends each sector east as 16 beats with its T10 protection information on the last beat. Up to 64
write streams are open at once, each with its partial tail sector in an SRAM store. The block is one
flat ASAP7 design at 1.125 GHz with 22 SRAM macros, controlled over a 32-bit AXI4-Lite port on a
clock of half the core rate.

![Routed layout](doc/layout.png)

The picture is the routed layout of the run "Whole sign-off with the context macro grid" (store banks
north and south, trailer, egress buffer and context macros east, ingress pins west, egress pins
east). It is made by `make layout-picture` from the final layout.

## Targets and results

RTL freeze is declared at commit 2163114. The RTL has not changed since, and the outline derived
from it is fixed in the floorplan settings. All figures below come from one run, "Whole sign-off
with the context macro grid" (`make signoff SIGNOFF_FLAGS=--record` on commit 5b6315f), unless the
Run column names another. Figures that depend on SRAM timing or power rest on the macros'
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 888.8 ps, slack >= 0 | +68.6 ps after routing and extraction (estimate) | sign-off slack check |
| Hold at FF | slack >= 0 | +6.7 ps after routing and extraction (estimate) | sign-off slack check |
| Shift mode, 10 ns scan clock | setup and hold met | setup +9,179.8 ps at SS, hold +6.7 ps at FF | sign-off slack check |
| Guard latency, RTL | at most 26 cycles | 25 in the twelve runs, up to 76 in other random traffic, open (see Status) | sign-off bench check, runs outside the testbench |
| Guard latency, routed netlist | at most 26 cycles | 25 in the eleven runs without backpressure | make gate-latency |
| Throughput, workload run | at least 100 | 101.2 | sign-off bench check |
| Throughput, 4-byte blocks on four streams | at least 100 | 73.9, open (see Status) | sign-off goals check |
| Cells | about 48,000 | 44,188 standard cells after synthesis, 64,510 placed cells after routing as the sign-off command counts them | sign-off size and placement checks |
| NUM_STREAMS | 32 to 64, nearest 48,000 cells | 64 | Stream count from the first synthesis |
| Outline | 2:1, 52% utilization at RTL freeze | core 315.36 x 157.68 um, die 324.0 x 162.0 um, 51.6% with scan | make check-floorplan |
| SLVT share | at most 32% of cells | 3.1% after synthesis | make check-cells |
| Routing | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, 706,629 um of wire, 0 router and DRC violations | sign-off routing and drc checks |
| Scan | full scan, 16 chains | 11,958 flops on 16 chains of 169 to 786, every chain shifts | make check-scan |
| Reset | no control output unknown after the minimum resets | none unknown | make check-xprop |
| Clock tree | skew and slew measured at every corner and mode | clk skew 21.9 ps at SS and 13.2 ps at FF, worst clock-pin slew 56.8 ps, SRAM clock pins 18.8 ps before to 9.1 ps after the register mean | make clock-report |
| Static IR drop | within 3% per rail | 1.40% on VDD, 1.47% on VSS (estimate) | sign-off ir check |
| Bus plan | stations with location, layers and worst stage slack at SS | west station at (166.0, 79.0) um, east at (222.7, 76.6) um, mostly on M3 and M4, worst stage +83.0 ps | `build/flow/bus_plan.txt` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass, gatesim fails, mutants and goals are open (see Status) | sign-off command |

## Status

The design is not signed off. What is closed:

- the RTL at full size (NUM_STREAMS 64) passes the twelve testbench runs, and the synthesized and
  final netlists pass them in the sign-off command's gate simulation except one run (see the open items)
- throughput in the workload run, and the guard latency in the twelve runs on the RTL and on the
  routed netlist
- setup and hold at SS and FF in both modes on the extracted layout, with no router or DRC violation
- static IR drop, power, LVS, clock trees, port budgets and slew, equivalence of the final netlist
- scan stitching and shift, the four-state reset check, and the floorplan and scan targets that CI
  holds the layout to
- coverage in CI, 98.65% of lines and 96.55% of branches
- the hand-off views (`make views`): GDS, database, LEF abstract, Liberty at SS and FF, netlist,
  SPEF, constraints and the bus plan

What is open stands in `signoff/pending` with its figure:

- guard latency in random traffic: the RTL misses the 26-cycle bound in a few random seeds outside
  the twelve runs (up to 76 cycles in 5 of 200 seeds in the simulator), and the sign-off gate
  simulation's random run on the final netlist, which draws other traffic, gives 35 cycles. In the
  traced case the sector's last payload row waits in the write path's leftover register until the
  next block moves it out, and the readout lane waits for it
- mutants: 22 of 30 drawn mutants are caught against the 85% bar (control logic passes, 16 of 20).
  No legal input was found that reaches the eight survivors, which lie in hazard logic that the
  pacing rule never lets fire, in queue entries that are never filled and in bits that are always
  rewritten before use
- throughput for 4-byte blocks on four streams: 73.9 against 100, because a one-beat block waits two
  cycles for its classification while more than 10 beats are owed and a stream is close to a
  sector end
- two locked limits misstate the specification (the cell count and the throughput formula's
  comment); both are listed without changing a verdict

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the flow
through placement and scan stitching, the floorplan and scan target check, the equivalence proof of the placed netlist
against the RTL and the early sign-off on the placed DEF. Other targets:

| Target | What it does |
|---|---|
| `make sim TEST=workload` | one testbench run in the simulator |
| `make synth`, `make place`, `make final` | the flow to synthesis, placement, or GDS |
| `make views` | the hand-off views of the final layout in `build/flow/views` |
| `make check-scan`, `make check-xprop`, `make gate-latency` | the project's own checks on the final netlist |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` may be a link to a folder outside the checkout; every stage redoes when the content of its
inputs changes.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs the design off), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3.
Synthesis, place and route, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review cases and the runs that cover them
- `runs/`: the table of runs (`runs/runs.csv`), a record of each run that decided something, and
  `runs/signoff.csv`, the main figures written by the sign-off command's `--record` run
