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

The figures come from the RTL of commit 2163114 with the flow of commit 7142b54, unless a row says
otherwise. Figures that depend on the SRAM timing rest on the macros' typical-only views and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 888.8 ps, slack >= 0 | +39.3 ps after routing and extraction (estimate) | Layout at 64 streams |
| Hold at FF | slack >= 0 | +7.3 ps after routing and extraction (estimate) | Layout at 64 streams |
| Placed setup at SS | within about 44 ps of met | 0.0 ps (met) | Layout at 64 streams |
| Shift mode, 10 ns scan clock | setup and hold met | setup +9,150 ps, hold +7.3 ps | Layout at 64 streams |
| Guard latency, RTL | at most 26 cycles | 25 | sign-off bench check |
| Guard latency, routed netlist | at most 26 cycles | 25 | Guard latency on the routed netlist |
| Throughput, workload run | at least 100 | 101.2 | sign-off bench check |
| Cells | about 48,000 | 44,210 after synthesis, 62,513 after routing (13,551 hold buffers, 9,409 of them on scan inputs) | Stream count from the first synthesis; Layout at 64 streams |
| NUM_STREAMS | 32 to 64, nearest 48,000 cells | 64 | Stream count from the first synthesis |
| Outline | 2:1 from 52% utilization | core 304.56 x 152.28 um, 52.0% at the floorplan | Layout at 64 streams |
| SLVT share | at most 32% of cells | 3.1% after synthesis | make check-cells |
| Routing | signals M1 to M7, M8 and M9 for power | signals on M2 to M7; 0 router violations, 0 antenna violations | Layout at 64 streams |
| Scan | full scan, 16 chains | 11,958 flops on 16 chains, shift simulation passes | Scan shift on the final netlist |
| Reset | no control output unknown after the minimum resets | none unknown | Four-state reset check on the final netlist |
| Clock tree | skew and slew measured at every corner and mode | clk skew 27.5 ps at SS, worst clock-pin slew 56.6 ps | make clock-report |
| Static IR drop | within 3% per rail | not measured yet | |
| Sign-off | SIGNOFF PASS | not run as a whole yet | |

## Status

The design is not signed off. Closed: the RTL at full size passes all eleven testbench runs on RTL
and on the routed netlist, the throughput and latency targets, placed and routed timing at SS and
FF, scan stitching and shift, and the floorplan and scan targets that CI checks. Open, and listed in
`signoff/pending` where the sign-off command judges them:

- the whole sign-off run has not been made on the final layout, so power, IR drop, DRC, LVS, gate
  simulation and the RTL and equivalence checks of the final netlist stand unjudged;
- mutants: the testbench catches 19 of 30 drawn mutants (85% needed) and 14 of 20 in control logic;
- coverage has not reached its 90% bar yet, and is not in CI;
- the outline is not frozen, and RTL freeze has not been declared;
- the synthesis estimate of the worst slack is -50 ps (the layout repairs it, see above).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design and bench checks, synthesis, the flow through placement
and scan stitching, the floorplan and scan target check, the equivalence proof of the placed netlist
against the RTL and the early sign-off on the placed DEF. Other targets:

| Target | What it does |
|---|---|
| `make sim TEST=workload` | one testbench run in the simulator |
| `make synth`, `make place`, `make final` | the flow to synthesis, placement, or GDS |
| `make check-scan`, `make check-xprop`, `make gate-latency` | the project's own checks on the final netlist |
| `make signoff` | the whole sign-off run on the final layout |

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
