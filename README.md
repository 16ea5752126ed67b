# cbp_packer

`cbp_packer` is the compressed-block sector packer of a SAS RAID-on-chip controller. It takes
compressed 4 KiB blocks from the compression engine on its west edge over a 256-bit AXI4-Stream,
packs them back to back into 512-byte sectors (448 payload bytes and a 64-byte trailer of four slots),
and sends each sector east as 16 beats with its T10 protection information on the last beat. Up to 64
write streams are open at once, each with its partial tail sector in an SRAM store. The block is one
flat ASAP7 design at 1.125 GHz with 22 SRAM macros, controlled over a 32-bit AXI4-Lite port on a
clock of half the core rate.

![Routed layout](doc/layout.png)

The picture is the routed layout of the run "Layout at 64 streams" (store banks north and south,
trailer, egress buffer and context macros east, ingress pins west, egress pins east). It is made by
`make layout-picture` from the final layout.

## Targets and results

RTL freeze is declared at commit 2163114: the RTL has not changed since, and the outline derived from
it is fixed in the floorplan settings. The layout figures come from the run "Layout on the frozen
outline" (that RTL with the flow of commit e535c0c); the sign-off figures come from the whole
sign-off run on the layout of the run "Layout at 64 streams" (same RTL, the outline before the
freeze). Figures that depend on SRAM timing rest on the macros' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 888.8 ps, slack >= 0 | +33.8 ps after routing and extraction (estimate) | Layout on the frozen outline |
| Hold at FF | slack >= 0 | +9.7 ps after routing and extraction (estimate) | Layout on the frozen outline |
| Placed setup at SS | within about 44 ps of met | 0.0 ps (met) | Layout on the frozen outline |
| Shift mode, 10 ns scan clock | setup and hold met | met at every stage | Layout at 64 streams |
| Guard latency, RTL | at most 26 cycles | 25 | sign-off bench check |
| Guard latency, routed netlist | at most 26 cycles | 25 | Guard latency on the routed netlist |
| Throughput, workload run | at least 100 | 101.2 | sign-off bench check |
| Throughput, one-beat blocks on four streams | at least 100 | see `signoff/pending` | small_blocks run |
| Cells | about 48,000 | 44,210 after synthesis, 62,463 after routing (13,278 hold buffers, most on scan inputs) | Layout on the frozen outline |
| NUM_STREAMS | 32 to 64, nearest 48,000 cells | 64 | Stream count from the first synthesis |
| Outline | 2:1, 52% utilization at RTL freeze | core 315.36 x 157.68 um, die 324.0 x 162.0 um, 51.6% with scan | Layout on the frozen outline |
| SLVT share | at most 32% of cells | 3.1% after synthesis | make check-cells |
| Routing | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, 0 router violations | Layout on the frozen outline |
| Scan | full scan, 16 chains | 11,958 flops on 16 chains, shift simulation passes | Scan shift on the final netlist |
| Reset | no control output unknown after the minimum resets | none unknown | Four-state reset check on the final netlist |
| Clock tree | skew and slew measured at every corner and mode | clk skew 27.5 ps at SS, worst clock-pin slew 56.6 ps | make clock-report |
| Static IR drop | within 3% per rail | see `signoff/pending` | whole sign-off run |
| Sign-off | SIGNOFF PASS | not signed off, see Status | whole sign-off run |

## Status

The design is not signed off. What is closed:

- the RTL at full size (NUM_STREAMS 64) passes all twelve testbench runs on the RTL, and the ten runs
  without backpressure on the routed netlist;
- throughput in the workload run and the guard latency on RTL and routed netlist;
- placed and routed timing at SS and FF in both modes, with no router violations;
- scan stitching and shift, the reset check, the clock tree measurement, and the floorplan and scan
  targets that CI holds the layout to;
- coverage (98.7% of lines and 96.0% of branches in the last full run), which now runs in CI.

What is open stands in `signoff/pending` with its figure:

- mutants: 22 of 30 drawn mutants are caught against the 85% bar (control logic passes, 16 of 20);
- throughput for back-to-back one-beat blocks on four streams: 73.9 against 100, because a first beat
  on a stream that may complete a sector waits one cycle for its classification;
- the whole sign-off run has been made once, on the layout before the outline was frozen; the rows it
  left are in `signoff/pending`, and the frozen layout has not yet been through it;
- the synthesis estimate of the worst slack is -50 ps; placement and repair close it (see above).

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
| `make check-scan`, `make check-xprop`, `make gate-latency` | the project's own checks on the final netlist |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks |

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
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something
