# cbp_packer

`cbp_packer` is the compressed-block sector packer of a SAS RAID-on-chip controller. It takes
compressed 4 KiB blocks from the compression engine on its west edge over a 256-bit AXI4-Stream,
packs them back to back into 512-byte sectors (448 payload bytes and a 64-byte trailer of four slots),
and sends each sector east as 16 beats with its T10 protection information on the last beat. Up to 64
write streams are open at once, each with its partial tail sector in an SRAM store. The block is one
flat ASAP7 design at 1.125 GHz with 22 SRAM macros, controlled over a 32-bit AXI4-Lite port on a
clock of half the core rate.

![Routed layout](doc/layout.png)

The picture is the routed layout of the run "Leftover row during a dropped block" (store banks
north and south, trailer, egress buffer and context macros east, ingress pins west, egress pins
east). It is made by `make layout-picture` from the final layout.

## Targets and results

RTL freeze is declared at commit 2163114, and the outline derived from it is fixed in the floorplan
settings. One RTL change followed, in commit 524826c, for a guard latency miss that random traffic
showed (run record "Leftover row during a dropped block"). All figures below come from the whole
sign-off on commit e3794e2 (`make signoff THREADS=12 SIGNOFF_FLAGS=--record`, recorded in that run
record) and the project's own checks that it ran, unless the Run column names another. Figures that depend on SRAM timing or power rest on the macros'
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 888.8 ps, slack >= 0 | +42.1 ps after routing and extraction (estimate) | sign-off slack check |
| Hold at FF | slack >= 0 | +7.5 ps after routing and extraction (estimate) | sign-off slack check |
| Shift mode, 10 ns scan clock | setup and hold met | setup +9,153.3 ps at SS, hold +7.5 ps at FF | sign-off slack check |
| Guard latency, RTL | at most 26 cycles | 25 in the twelve runs; none over 26 in 300 further random seeds | sign-off bench check; Leftover row during a dropped block |
| Guard latency, routed netlist | at most 26 cycles | 25 in the eleven runs without backpressure | make gate-latency |
| Throughput, workload run | at least 100 | 101.2 | sign-off bench check |
| Throughput, 4-byte blocks on four streams | at least 100 | 73.9, open (see Status) | sign-off goals check |
| Cells | about 48,000 | 44,304 standard cells after synthesis, 63,144 placed cells after routing as the sign-off command counts them | sign-off size and placement checks |
| NUM_STREAMS | 32 to 64, nearest 48,000 cells | 64 | Stream count from the first synthesis |
| Outline | 2:1, 52% utilization at RTL freeze | core 315.36 x 157.68 um, die 324.0 x 162.0 um, 51.6% with scan | make check-floorplan |
| SLVT share | at most 32% of cells | 4.5% after synthesis | make check-cells |
| Routing | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, 702,152 um of wire, 0 router and DRC violations | sign-off routing and drc checks |
| Scan | full scan, 16 chains | 11,958 flops on 16 chains of 169 to 786, every chain shifts | make check-scan |
| Reset | no control output unknown after the minimum resets | none unknown | make check-xprop |
| Clock tree | skew and slew measured at every corner and mode | clk skew 18.9 ps at SS and 12.8 ps at FF, worst clock-pin slew 53.9 ps, SRAM clock pins 2.1 ps before to 10.8 ps after the register mean | make clock-report |
| Static IR drop | within 3% per rail | 1.40% on VDD, 1.47% on VSS (estimate) | sign-off ir check |
| Bus plan | every stage from the west to the east pins with location, layers and worst slack into the next stage at SS | 19 stages, worst +41.2 ps from the ingress queue into the beat token, +74.6 ps from the east station into the sector combiner (estimate where a stage is an SRAM) | `make bus-plan-doc`, bus plan document |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; gatesim passed all 24 runs but failed on a stale pending row, since removed (see Status); mutants and goals are open | sign-off command |

## Status

The design is not signed off. What is closed:

- the RTL at full size (NUM_STREAMS 64) passes the twelve testbench runs, and the synthesized and
  final netlists pass all of them in the sign-off command's gate simulation
- throughput in the workload run, and the guard latency in the twelve runs on the RTL and on the
  routed netlist
- setup and hold at SS and FF in both modes on the extracted layout, with no router or DRC violation
- static IR drop, power, LVS, clock trees, port budgets and slew, equivalence of the final netlist
- scan stitching and shift, the four-state reset check, and the floorplan and scan targets that CI
  holds the layout to
- coverage in CI, 98.53% of lines and 96.39% of branches
- the hand-off views (`make views`): GDS, database, LEF abstract, Liberty at SS and FF, netlist,
  SPEF, constraints and the bus plan

What is open stands in `signoff/pending` with its figure:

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
| `make bus-plan-doc` | the bus plan of the final layout, written into `doc/bus_plan.rst` and its picture |
| `make integration-doc` | the tables of `doc/integration.rst` and its pin list, from the final layout, views, clock report and a sign-off report (`SIGNOFF_REPORT`) |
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
- `doc/bus_plan.rst`: every register stage from the west to the east pins, with its location, layers
  and slack at the slow corner, and a picture
- `doc/integration.rst`: outline, pins, power, clocks, budgets, scan and views for the chip top
- `runs/`: the table of runs (`runs/runs.csv`), a record of each run that decided something, and
  `runs/signoff.csv`, the main figures written by the sign-off command's `--record` run
