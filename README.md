# cbp_packer

`cbp_packer` is the compressed-block sector packer of a SAS RAID-on-chip controller. It takes
compressed 4 KiB blocks from the compression engine on its west edge over a 256-bit AXI4-Stream,
packs them back to back into 512-byte sectors (448 payload bytes and a 64-byte trailer of four slots),
and sends each sector east as 16 beats with its T10 protection information on the last beat. Up to 64
write streams are open at once, each with its partial tail sector in an SRAM store. The block is one
flat ASAP7 design at 1.125 GHz with 22 SRAM macros, controlled over a 32-bit AXI4-Lite port on a
clock of half the core rate. A 1,200 MHz grade of the same RTL is laid out on the same outline, pins
and pin order.

<img src="doc/layout_overview.png" alt="Layout overview" width="720">

The picture is the final layout of release 1.5 (ECO 4) without its routing, made by `make
eco4-layout-overview` (also part of `make eco4-docs`). The SRAM macros are grey outlines: the store
banks north and south, the trailer and egress buffers east, and the trailer's two small context
macros between them. The standard cells are coloured by unit (ingress green, scheduler yellow,
aligner cyan, readout lane magenta, trailer red, egress dark green, bus stations and CRC combiners
dark purple, control blue); gates that synthesis left unnamed take the unit of most of their
neighbours, so the borders are approximate. Orange diamonds are the 81 spare islands, white dots the
clock buffers, and the light horizontal lines the payload bus from the lane's output register
through the west and east bus stations. The routed layout is `doc/layout.png`, and that of the
1,200 MHz grade, on the same macros and pins, `doc/layout_1200.png` (`make grade-docs`).

## Release 1.5

Release 1.5 mends two faults of release 1.4's RTL by ECO 4, a metal-only change of ECO 3's routed
layout (run record "ECO 4"), and makes CI judge coverage and mutants on the configuration that ships.
The earlier configurations are unchanged and keep both faults.

- CORE_RESET (specification, section "Resets"). Every lite_clk edge that samples rst_n low sets the
  bit, and the lite reset clears it only at the edge that first samples lite_rst_n low, where the set
  wins. A core reset still sampled low at that edge, or starting later, leaves the bit set. Before,
  the clear came from the lite reset pipeline and the set from the core's, which lag their pins by
  different times, so a core reset whose last low sample fell in the first three clk cycles of the
  lite reset left the bit cleared.
- Guard latency at 32 streams (specification, sections "Store" and "Latency budget"). At two banks
  every second row of a sector lies in one bank, and appends into that bank behind a close starved
  the readout lane (up to 37 cycles). A partial-row read now also waits there while the lane's first
  unread row lies in the read's bank and the lane has fallen behind. At 48 and 64 streams the term is
  not built, so the layout at 64 streams changes only in the control port.
- ID reads 0xCB010440 (revision 4).
- ECO 4's bench adds the latency_banks run (a close followed by appends into other streams, 619
  cases, at any NUM_STREAMS through a sized bench top) and a sweep of the core reset's start around
  the lite reset's first edge in reset_both. Both fail on release 1.4's RTL (27 cycles at 32 streams;
  CORE_RESET 0 for starts -7 to -5 at the minimum lengths) and pass on ECO 4's. `make eco4-sizes`
  runs latency_banks, latency, workload and small_blocks at 32 and 48 streams: at most 24 cycles in
  latency_banks, 26 in the latency run, workload 101.2 at 32 streams and 107.2 at 48, and 100.4,
  100.3 and 101.4 for small blocks at both.
- The layout change: three pin moves and one spare inverter for CORE_RESET, six spares for ID bits 8
  to 10, 0 cells added, removed, moved or resized.
- CI runs the sign-off command's lock, design, bench, coverage and mutant checks on ECO 4, and the
  bench alone on the release and the earlier ECOs, whose latency run fails on the earlier fault.

Release 1.5 is **not signed off**. Its figures come from commit 4bf0be5 on this machine: the layout
chain from release 1.0 to ECO 3 rebuilt from an empty build/ to every recorded final DEF, and ECO 4's
final DEF is ec4a21b69e0772fa, which a clean clone with an empty HOME rebuilt to the same hash. The
whole sign-off of ECO 4 (`make eco4-signoff SIGNOFF_FLAGS=--record`, 33 min 37 s) gave SIGNOFF OPEN
with 27 checks passing and two open, the same as ECO 3: mutants (23 of 30, control logic 16 of 20)
and equiv (16 CRC registers undecided by sign-off's solver, a `tool:` row; `make eco4-equiv` proves
every register). Bench, gate simulation, coverage (98.79% of lines, 96.91% of branches), frozen table
(34 nets rerouted) and goals pass, with setup +38.8 ps at SS and hold +5.3 ps at FF (estimates through
the macros), as on ECO 3. `make eco4-checks` passed: scan, the four-state reset check (ID
0xCB010440), the routed netlist's guard latency at most 26 in every run, the clock report and the
skew tolerance (lite_clk late 69.4 / early 55.6 ps at SS, 43.9 / 36.1 ps at FF).
`signoff run signoff/cbp_packer_eco4.toml --release` then gave SIGNOFF FAIL on mutants and equiv
alone, with 28 checks passing, the record among them (32 min 17 s).
CI passed all 21 steps in 15 min 4 s on a clean clone of 4bf0be5 (run record "CI time"). The earlier
configurations were not signed off again in this release, and `make signoff`, which now runs ECO 4
after ECO 3, was not run from a clean checkout; the earlier results stand as in release 1.4. The
design files of release 1.5 are those of commit 4bf0be5, and the commits after it change only
documents, run records and `runs/signoff.csv`.

Open: mutants at 23 to 24 of 30 in every configuration; sign-off's equivalence check on ECO 3 and
ECO 4 (`tool:` rows); every configuration before ECO 4 keeps the CORE_RESET fault and the five before
ECO 3 the guard latency fault; no formal model at 32 or 48 streams, so the bound there rests on the
bench's runs; ECO 2, ECO 3 and ECO 4 do not keep M1.

## Release 1.4

Release 1.4 is commit 06b967d. It fixes the guard latency fault that release 1.3.1 found, by ECO 3, a
metal-only change of ECO 2's routed layout with spare cells (run record "ECO 3"). The earlier
configurations are unchanged and still carry the fault: release 1.0, ECO 1, the 1,200 MHz grade, the
spare layout and ECO 2. Their pending rows name them alone.

- The fix (specification, sections "Store", "Latency budget" and "Throughput budget"). A block whose
  first beat needs a partial-row read starts only when the token register holds no write to the
  read's bank, the readout lane's view shows no unread row 0 with a buffer slot, and no leftover that
  ends a closing sector is ready to be written. An idle scheduler with a block at the head writes such
  a leftover in that cycle, ahead of a read and beside the drop of a block with a descriptor error
  (a case that release 1.3.1's RTL shares, found by the formal model). Row 0 of a closing
  sector is then read by cycle 5, so X <= 11 (case (e), with no margin). A read waits at most three
  cycles a closing sector, and the throughput figures are unchanged.
- ID reads 0xCB010340 (revision 3), so that software can tell the fixed part.
- ECO 3's bench adds directed latency cases checked at the ports: the next block at the queue head
  in each cycle from 3 to 7, a read into each bank, and closing sectors that end in their own
  leftover row. Four of them fail on ECO 2's RTL with 27 cycles, and all pass on ECO 3's RTL and
  routed netlist.
- The layout change: 11 spares (seven for the lane's, the leftover's and the idle head's terms, and
  four AO22 on the block start's OR, the OR3 before the token's read flop, the state logic and the
  leftover flush), 0 cells added, removed, moved or resized. The lane's term enters the block start's OR on the input with time to spare, so the
  tightest block start path keeps its slack. Setup at SS after routing: +25.3 ps on the changed
  paths (the ECO stage's report); the equivalence proof pairs the netlist with the triply patched
  RTL.
- The review before the RTL (design review, section "Release 1.4", L1 to L5 and M1 to M7) and the
  bench's directed cases and the formal model changed the fix three times: the wait concerns row 0
  alone (M1), a closing sector's leftover is written ahead of a held read (M6), and beside dropped
  blocks (M8).
- Formal at 64 streams (`make formal-latency`, run record "ECO 3"): on the release RTL the X = 12
  case is reached and a fourth bank 0 use in a row is proved impossible; on ECO 3's RTL the hold is
  seen firing, the solver's traces of the earlier forms meet every deadline (`make
  formal-latency-replay`), and the row deadlines hold to the model's depth only (bounded, no proof).
- Findings of release 1.3.1: the README's release 1.1 and 1.2 latency rows say that the same RTL
  gives 27 in the latency case; the ECO bench's stale comment is gone; the spare plan's header
  area came from a run with the LVT cell LEF alone (run record "Spare cells").

Release 1.4 is **not signed off**. A clean clone with build/ empty ran `make signoff THREADS=14
CHECK_THREADS=2 SIGNOFF_FLAGS=--record` in 219 min 53 s: it started at commit 3f2cb07, and before it
reached ECO 3 the clone was moved to 06b967d, whose changes touch only ECO 3's inputs, the formal and
environment check targets and documents (run record "Release 1.4"). Every earlier final DEF rebuilt to
its recorded hash, and ECO 3's is 280a1408972b2917. The five earlier configurations gave SIGNOFF
OPEN on the fault's rows as in release 1.3.1. ECO 3 gave SIGNOFF OPEN with 27 checks passing and two
open: mutants (23 of 30) and equiv (16 CRC registers undecided by sign-off's solver, a `tool:` row;
`make eco3-equiv` proves every register). Its bench, gate simulation (latency run included), coverage
(98.79% of lines, 96.91% of branches), frozen table and goals pass, with setup +38.8 ps at SS and hold
+5.3 ps at FF (estimates through the macros). Its own checks passed, the routed netlist's guard
latency at most 26 in all eleven runs. `signoff run signoff/cbp_packer_eco3.toml --release` then gave SIGNOFF FAIL on mutants and equiv alone, with 28 checks passing, the record among them. CI passed all 20 steps in 16 min 15 s on a
clean clone of 3f2cb07. The commits after 06b967d change only documents, run records,
`runs/signoff.csv` and the integration notes made from ECO 3's layout (`make eco3-docs`).

Open: mutants at 23 to 24 of 30 in every configuration; the five earlier configurations keep the
guard latency fault; sign-off's equivalence check on ECO 3 (`tool:` row); no unbounded proof of the
latency bound on ECO 3's RTL, only bounded runs, replays and directed cases (run record "ECO 3");
ECO 2 and ECO 3 do not keep M1.

## Release 1.3.1

Release 1.3.1 is commit cf17fbe. It changes the testbench and the checks, not the design: no RTL,
constraint or layout changes, and every final DEF rebuilt to its recorded hash.

- Random runs that follow their seed (run record "Random draw"). The bench draws from generators of
  its own, one for each process that draws, seeded from `+seed`, with one draw per statement, so one
  seed repeats a run exactly and both simulators give it the same stimulus. Each run prints its seed
  and a stimulus digest, and `make check-digests` (with its failing case, both in CI) compares them.
  Each random run now draws eight phases with their own streams, block lengths, idle gaps, commands
  and egress pattern, about eight times the sectors of the old run.
- A design fault that the new draw found: with the egress ready, the guard latency reaches 27 cycles
  against the specification's 26 when three write-path accesses in a row take store bank 0 from the
  readout lane while it waits for the closing sector's row 0. The latency run keeps a directed case
  for it, which fails on the released RTL of every configuration. The RTL is not changed in this
  release; the bench, gate simulation and coverage rows are in `signoff/pending`, and the mutant
  check, which needs every run to pass, is judged on the bench one commit before that case (6a72cef).
- The mutant survivors (run record "Mutant survivors, formal"): `make formal` runs SymbiYosys covers
  and proofs on the three units that hold them, and `make env-checks` asserts every rule that the
  proofs assume in all twelve runs. Survivor 1 is proved unreachable and survivor 2 harmless under
  those rules (each with the last step to the outputs argued by reading), 29 and 34 are bounded only,
  19 has no trace on inputs the write path can produce, and 25 is reachable but only moves
  s_axis_tready by a cycle that the specification leaves free. The figure stays at 24 of 30.
- Findings of release 1.3: the egress hold at FF moved because the spare stage flipped the port
  budgets' reference register, not because an egress path moved (run record "Spare cells", and the
  integration notes); `flow/spare_demand.txt` now gives ECO 2's accepted 58-cell patch, and the plan
  is kept; CI runs the configurations' bench checks side by side; and the README shows an overview
  picture by unit (`make eco2-layout-overview`).

Release 1.3.1 is **not signed off**. On a clean checkout of cf17fbe with build/ empty, `make signoff
THREADS=14 CHECK_THREADS=2 SIGNOFF_FLAGS=--record` rebuilt all five layouts to their recorded final
DEFs and gave SIGNOFF OPEN for every configuration (24 checks passing for release 1.0, 25 for the
others). The open items are the latency run in the bench and gate simulation, and the coverage and
mutant checks, which stop at that run. Every project check passed except gate-latency, which fails
on the same case. `signoff run signoff/cbp_packer_eco2.toml --release` then gave SIGNOFF FAIL on those four checks,
with 26 passing, the record check among them (run record "Release 1.3.1"). The commits after cf17fbe
change only documents, run records, `runs/signoff.csv` and `signoff/pending`. CI passed all 20 steps
in 13 min 34 s on a clean clone of cf17fbe.

Open: the guard latency fault and the checks that follow from it; mutants at 24 of 30 in every
configuration; ECO 2 still does not keep M1, as in release 1.3.

## Release 1.3

Release 1.3 is commit abcfd35. It lays spare cells into the final layout of release 1.1 and makes
ECO 2 on them by metal alone. Releases 1.0, 1.1 and 1.2 are unchanged and still rebuild to their
recorded final DEFs, and the 1,200 MHz grade is not changed.

- Spare cells (`make spare`, run record "Spare cells"): 81 islands and 10 channel pairs, 1,486 cells
  and 1.71% of the standard cell area, placed on free sites without moving a cell. Every site
  outside the macro halos and pin channels lies within 25 um of an island, the channels' far ends
  within 45 and 55 um, and the islands stand closer in the control logic and at the error counters.
  82 spare flops are sinks of ungated clock leaves and stay off the scan chains. The plan is in
  `flow/spare_plan.txt`, derived in the integration notes and checked by `make check-spare-plan`.
- ECO 2 (`make eco2`, run record "ECO 2"): STATUS bit 3 (ERROR) reads 1 while an error counter is
  not 0, and ID reads 0xCB010240. Its patch of 58 gates takes free spares, and no cell is added,
  removed, moved or resized. M8, M9 and V7 to V9 are unchanged; M1 to M7 and V1 to V6 change.
- The hand-off views, the integration notes (with a section on the spare cells), the bus plan and
  the picture come from ECO 2's layout.

Release 1.3 is **not signed off**. On a clean checkout of abcfd35 with build/ empty, `make signoff
THREADS=14 SIGNOFF_FLAGS=--record` took 199 min 40 s and gave SIGNOFF OPEN for release 1.0, ECO 1,
the grade and the spare layout, with mutants open in each, and every project check passed. ECO 2's
sign-off passed 28 checks, equivalence with the resynthesized RTL among them, and gave SIGNOFF FAIL
on mutants alone (24 of 30, as in every configuration), because its pending row was added only
after that commit (83c358e). `signoff run signoff/cbp_packer_eco2.toml --release` then gave SIGNOFF
FAIL on mutants alone, with 29 checks passing, the record check among them (run record "Release
1.3"). The commits after abcfd35 change only documents, run records and `signoff/pending`.

Open: mutants in every configuration; ECO 2 does not keep M1, which the change asked for, because
the sign-off command counts the M1 enclosure of every new V1 via on a cell pin as an M1 change; and
CI takes 21 min 26 s on a clean clone of an idle machine, against an aim of about 20 minutes.

## Release 1.2

Release 1.2 is commit e29d331: the 1,200 MHz grade (clk at 833.3 ps, lite_clk at 1,666.6 ps, scan
shift at 10 ns) of release 1.1. It builds release 1.1's RTL unchanged, without an RTL change for
timing, and is laid out afresh with the pins of release 1.1 (`make grade`, in `build/g1200`). Its
constraints are the release's with the shorter period and the ECO's crossing hold uncertainty, and
the port budgets keep the outside share that the specification gives. `signoff/cbp_packer_1200.toml`
judges it, with a `[frozen]` table that holds its pins, pin order and outline to release 1.1's final
DEF. Releases 1.0 and 1.1 still rebuild from this commit to their recorded final DEFs.

Release 1.2 is **not signed off**. On a clean checkout of e29d331 with build/ empty, `make signoff
THREADS=14 SIGNOFF_FLAGS=--record` rebuilt release 1.0 and ECO 1 to their recorded final DEFs and
gave SIGNOFF OPEN for all three configurations (release 27 checks passing, ECO 1 and the grade 28
each), with mutants the only open check (24 of 30 against 26) and every project check passing. It
took 104 min 31 s. `signoff run signoff/cbp_packer_1200.toml --release` then gave SIGNOFF FAIL on mutants alone, with
29 checks passing, the record check among them (run record "Release 1.2"). The grade meets 833.3 ps with +38.8 ps of setup at SS and +3.2 ps of
hold (at TT; +3.9 ps at FF), with 3,672 hold buffers against release 1.1's 4,899 (run record
"1,200 MHz grade"). The commits after e29d331 change only documents, run records and the view
check's rejection case, whose edit now also raises egress budgets written port by port, as the
grade's views write them (`make grade-views-case`).

## Release 1.1.1

Release 1.1.1 is commit b49daa1. It changes no RTL, constraint or layout, so the layout and every
sign-off figure of release 1.1 are unchanged. `make sim` and `make eco1-sim` now fail unless the run
prints BENCH PASS and no BENCH FAIL, the integration notes give every output's slack with and without
the clock-path credit that it shares with the reference register inside the block, and the crossing
figures come from the parasitics of release 1.1's sign-off run. On those, lite_clk may reach its pin
69.6 ps late or 83.7 ps early at SS and 40.5 ps late or 36.2 ps early at FF, and `make
check-skew-tolerance` (30 ps) passes (run record "Release 1.1.1").

## Release 1.1

Release 1.1 is commit 76aef6d: ECO 1, a scripted stage on the routed database of release 1.0. The
release's RTL, constraints and flow are unchanged and still rebuild its database exactly. ECO 1 gives
ID bits 15:8 the revision field (ID reads 0xCB010140), and widens the skew that the chip top may
leave between the clk and lite_clk pins from about 12 ps to at least 30 ps either way at SS and FF,
by hold margin on the crossings alone. The reserved-bit rule asked for with it was already in
release 1.0, and the ECO adds its tests. The hand-off views come from the ECO's database.

Release 1.1 is **not signed off**. On a clean checkout of 76aef6d with build/ empty,
`make signoff THREADS=14 SIGNOFF_FLAGS=--record` gave SIGNOFF OPEN for both configurations, with
mutants the only open check (24 of 30 against 26) and every project check passing, and
`signoff run signoff/cbp_packer_eco1.toml --release` gave SIGNOFF FAIL on mutants alone, with 29
checks passing (run record "Release 1.1"). The commits after 76aef6d change only documents and run records.

## Release 1.0 and 1.0.1

Release 1.0 is the design, flow and testbench of commit 59e28bf; the commits after it change only the
README and the run records. It is **not signed off**: the whole sign-off from a clean checkout
of commit 59e28bf gives SIGNOFF OPEN, with every check passing except mutants, which stays open in
`signoff/pending` with its figure and cause (see Status). The release run (`signoff run --release`)
gives SIGNOFF FAIL on the same mutant check alone. Both runs are recorded in the run record
"Release 1.0".

Release 1.0.1 is commit a7389bf. It changes only the hand-off views and the integration notes: the
constraint views now stand alone, with every port budget resolved to plain delays for each mode and
corner and checked against the project's constraints by `make views`, and the clock-crossing slacks
and the clock-pin skew tolerance in `doc/integration.rst` come from `make crossing-report`. The
layout and every figure of release 1.0 are unchanged, and the design is still not signed off, with
the mutant check open (run record "Release 1.0.1").

## Targets and results, 1,125 MHz (release 1.5)

All figures are those of ECO 4's layout, from its whole sign-off (`make eco4-signoff
SIGNOFF_FLAGS=--record`) and the project's own checks (`make eco4-checks`, `make eco4-sizes`) on
commit 4bf0be5 (run record "ECO 4"), unless the Run column names another. ECO 3's and the earlier
layouts' figures are in `runs/signoff.csv` and their run records. Figures that depend on SRAM timing
or power rest on the macros' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 888.8 ps, slack >= 0 | +38.8 ps (estimate; ECO 3's block start path into beat_blocked) | sign-off slack check |
| Hold at FF | slack >= 0 | +5.3 ps (estimate), with the crossings timed at 40 ps of hold uncertainty | sign-off slack check |
| Shift mode, 10 ns scan clock | setup and hold met | setup +9,150.0 ps at SS, hold +5.3 ps at FF | sign-off slack check |
| Guard latency, RTL and routed netlist, 64 streams | at most 26 cycles | 26 at most in every run; 25 in the workload run | sign-off bench and gatesim checks; make eco4-checks (gate-latency) |
| Guard latency, RTL, 32 and 48 streams | at most 26 cycles | latency_banks 24 at both (37 at 32 streams on release 1.4's RTL), latency run 26 | make eco4-sizes |
| Throughput, workload run and 4-byte blocks on 2, 4 and 8 streams | at least 100 each | 107.2; 100.4, 100.3 and 101.4 at 64 and 48 streams; 101.2; 100.4, 100.3 and 101.4 at 32 | sign-off bench and goals checks; make eco4-sizes |
| CORE_RESET after overlapping resets | 1 unless the core reset ended before the lite reset's first edge | as the rule at all 92 points of the sweep, on RTL and on both netlists | sign-off bench and gatesim checks (reset_both) |
| ID (ECO 4) | revision 4, ID 0xCB010440 | 0xCB010440 on RTL and on the ECO's netlist | sign-off bench and gatesim checks; make eco4-checks (check-xprop) |
| Equivalence (ECO 4) | the ECO's netlist equals the resynthesized RTL of ECO 4 | sign-off: 11,942 of 11,958 registers proved, the sector guard's 16 CRC registers undecided (open, `tool:` row); paired proof: every register | sign-off equiv and rtl checks; make eco4-equiv |
| Cells | about 48,000 | synthesis of ECO 4's RTL: 44,249 cells, 44,104 without buffers and ties; 55,026 placed besides fill and taps, 1,486 of them spares | sign-off size check; final DEF |
| ECO 4 frozen table | base layers, placement, clock tree, pins, pin order and outline kept; no cell added, removed, moved or resized | pass; 0, 0, 0, 0; 34 nets rerouted of at most 34; V0, M8, M9 and V7 to V9 kept; M1 not kept | sign-off frozen and goals checks |
| Routing | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, 697,186 um of wire, 0 router violations; DRC passes | sign-off routing and drc checks |
| Scan | full scan, 16 chains | 11,958 flops on 16 chains, every chain shifts; the 82 spare flops named off the chains | make eco4-checks (check-scan) |
| Reset | no control output unknown after the minimum resets | none unknown | make eco4-checks (check-xprop) |
| Clock tree | skew and slew measured at every corner and mode | clk skew 18.5 ps at SS and 11.5 ps at FF, worst clock-pin slew 57.2 ps, SRAM clock pins 3.1 ps before to 13.1 ps after the register mean | make eco4-checks (clock report) |
| Clock-pin skew tolerance | at least 30 ps either way at SS and FF | lite_clk late 69.4 / early 55.6 ps at SS, 43.9 / 36.1 ps at FF, on the sign-off run's parasitics | make eco4-checks (crossing report, check-skew-tolerance) |
| Output slack without the shared clock-path credit | given for the chip top | at least +107.3 ps of setup (egress at SS) and +11.7 ps of hold (egress at FF) | make eco4-checks (output-credit) |
| Static IR drop | within 3% per rail | 1.40% on VDD, 1.47% on VSS (estimate) | sign-off ir check |
| Power | measured on the workload run | 165.6 mW at TT (estimate) | sign-off power check |
| Coverage | 90% of lines and branches | 98.79% of lines, 96.91% of branches | sign-off coverage check, also in CI |
| Mutants | 26 of 30, and 14 of 20 in control logic | 23 of 30 (open; none in ECO 3's or ECO 4's lines), control logic 16 of 20 | sign-off mutants check, also in CI |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass, mutants and equiv open; its release run: SIGNOFF FAIL on mutants and equiv, 28 pass | sign-off command |

## Targets and results, 1,125 MHz (release 1.1)

RTL freeze is declared at commit 2163114, and the outline derived from it is fixed in the floorplan
settings. Later RTL changes were made for failing tests and review cases only (design review, F19 to
F23), and ECO 1 changes the RTL by its patch alone. All figures below are those of release 1.1 and
come from the whole sign-off on a clean checkout of commit 76aef6d (`make signoff THREADS=14
SIGNOFF_FLAGS=--record`, with build/ empty): the ECO configuration's sign-off and the project's own
checks of the ECO that it ran, unless the Run column names another. Release 1.0's figures, from its
own run, are in the run record "Release 1.0"; those of the release's configuration in this run are
the same. Figures that depend on SRAM timing or power rest on the macros' typical-only views and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 888.8 ps, slack >= 0 | +42.2 ps after routing and extraction (estimate; worst path between the two context macros) | sign-off slack check |
| Hold at FF | slack >= 0 | +5.3 ps (estimate), with the crossings timed at 40 ps of hold uncertainty | sign-off slack check |
| Shift mode, 10 ns scan clock | setup and hold met | setup +9,153.4 ps at SS, hold +5.3 ps at FF | sign-off slack check |
| Guard latency, RTL | at most 26 cycles | 25 in the workload run, at most 26 in the twelve runs (bench of its day; the same RTL gives 27 in the latency run's case of release 1.3.1, a design fault) | sign-off bench check |
| Guard latency, routed netlist | at most 26 cycles | 26 at most in the eleven runs without backpressure (bench of its day; the same RTL gives 27 in the latency run's case of release 1.3.1, a design fault) | make eco1-checks (gate-latency) |
| Throughput, workload run | at least 100 | 107.3 | sign-off bench check |
| Throughput, 4-byte blocks on 2, 4 and 8 streams | at least 100 each | 100.4, 100.3 and 101.4 | sign-off goals check |
| Cells | about 48,000 | synthesis: 43,891 cells, 43,757 without buffers and ties (sign-off's synth_cells and logic_cells; release 1.0: 44,176 and 44,023); 53,540 standard cells placed besides fill and taps, 4,899 of them hold buffers (release 1.0: 53,501) | sign-off size check; final DEF |
| NUM_STREAMS | 32 to 64, nearest 48,000 cells | 64 | Stream count from the first synthesis |
| Outline | 2:1, 52% utilization at RTL freeze, die at most 52,488 um2 | core 315.36 x 157.68 um, die 324.0 x 162.0 um (52,488 um2), 51.6% with scan | make check-floorplan; sign-off goals check |
| SLVT share | at most 32% of cells | 4.8% after synthesis | make check-cells (release synthesis) |
| Routing | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, 690,092 um of wire, 0 router violations; DRC passes, with markers only in the 14 rules that stock blocks break too | sign-off routing and drc checks |
| Scan | full scan, 16 chains | 11,958 flops on 16 chains, 15 of 785 or 786 on clk and one of 169 on lite_clk, every chain shifts | make eco1-checks (check-scan) |
| Reset | no control output unknown after the minimum resets | none unknown | make eco1-checks (check-xprop) |
| Clock tree | skew and slew measured at every corner and mode | clk skew 17.3 ps at SS and 11.2 ps at FF, worst clock-pin slew 57.1 ps, SRAM clock pins 3.0 ps before to 13.3 ps after the register mean | make eco1-checks (clock report) |
| Static IR drop | within 3% per rail | 1.40% on VDD, 1.47% on VSS (estimate) | sign-off ir check |
| Power | measured on the workload run | 165.7 mW at TT (estimate) | sign-off power check |
| Bus plan | every west-to-east stage with location, layers and worst stage slack at SS | 19 stages; worst stage +31.5 ps (ingress queue to the beat token), worst bank +320.9 ps (bank 3 to the readout lane) | `doc/bus_plan.rst` |
| Clock-pin skew tolerance (ECO 1) | at least 30 ps either way at SS and FF | lite_clk late 69.6 / early 83.7 ps at SS, 40.5 / 36.2 ps at FF on the sign-off run's parasitics (release 1.0: 25.1 / 83.6 and 11.8 / 29.9 on the router's extraction) | make eco1-checks (crossing report, check-skew-tolerance), as renewed in release 1.1.1 |
| Output slack without the shared clock-path credit | given for the chip top | at least +107.4 ps of setup (egress at SS) and +20.2 ps of hold (s_axil outputs at FF) | make eco1-checks (output-credit), release 1.1.1 |
| ID revision (ECO 1) | ID bits 15:8 read 1 | ID reads 0xCB010140 in the bench and on the ECO's netlist | sign-off bench check; make eco1-checks (check-xprop) |
| ECO frozen table | placement, clock tree, pins, pin order and outline unchanged | pass; 40 cells added, 1 removed (listed), 0 resized or moved | sign-off frozen check |
| ECO size | cells_added and nets_rerouted within the bounds derived from the change | 40 of at most 42, 84 of at most 95 | sign-off goals check |
| Mutants | 26 of 30, and 14 of 20 in control logic | 24 of 30 (open), control logic 16 of 20 | sign-off mutants check |
| Sign-off | SIGNOFF PASS | ECO configuration: SIGNOFF OPEN, 28 checks pass, mutants open; its release run: SIGNOFF FAIL on mutants alone, 29 pass. Release configuration in the same run: SIGNOFF OPEN, 27 pass, mutants open | sign-off command |

The clean-checkout run of release 1.2 (commit e29d331) gave every figure of this table again.

## Targets and results, 1,200 MHz grade (release 1.2)

The figures come from the whole sign-off of the grade and its own checks in the run of `make
signoff THREADS=14 SIGNOFF_FLAGS=--record` on a clean checkout of commit e29d331, unless the Run
column names another. Targets that the grade shares with release 1.1 and that the table leaves out
(NUM_STREAMS, outline, ID revision) are those of release 1.1. Figures that depend on SRAM timing or
power are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 833.3 ps, slack >= 0 | +38.8 ps (estimate; trailer slot read into the sector guard) | sign-off slack check |
| Hold at SS, TT and FF | slack >= 0 | +6.9, +3.2 and +3.9 ps (estimate; `lite_rst_n` into `s_axil_awready`'s register), with the crossings timed at 40 ps of hold uncertainty | sign-off slack check |
| Shift mode, 10 ns scan clock | setup and hold met | setup +9,205.5 ps at SS, hold +3.2 ps at TT | sign-off slack check |
| Guard latency, RTL at 833.3 ps | at most 26 cycles | 25 in the workload run, at most 26 in the twelve runs (bench of its day; the same RTL gives 27 in the latency run's case of release 1.3.1, a design fault) | sign-off bench check |
| Guard latency, routed netlist | at most 26 cycles | 26 at most in the eleven runs without backpressure (bench of its day; the same RTL gives 27 in the latency run's case of release 1.3.1, a design fault) | make grade-checks (gate-latency) |
| Throughput, workload run and 4-byte blocks on 2, 4 and 8 streams | at least 100 each | 107.3; 100.4, 100.3 and 101.4 | sign-off bench and goals checks |
| Cells | about 48,000 | synthesis: 44,285 cells, 44,172 without buffers and ties (sign-off's synth_cells and logic_cells; release 1.1: 43,891 and 43,757); 52,353 placed besides fill and taps, 3,672 of them hold buffers (release 1.1: 4,899) | sign-off size check; final DEF |
| Outline, pins and pin order | those of release 1.1 | 0 changes in each | sign-off frozen check |
| SLVT share | at most 32% of cells | 6.7% after synthesis, 7.8% in the final netlist | make grade-checks (check-cells, check-cells-final) |
| Routing | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, 701,369 um of wire, 0 router violations; DRC passes, with markers only in the 13 rules that stock blocks break too | sign-off routing and drc checks |
| Scan and reset | 16 chains in tree order; no control output unknown | every chain shifts; none unknown | make grade-checks (check-scan, check-xprop) |
| Clock tree | skew and slew measured | clk insertion 302.5 ps at SS and 184.8 ps at FF (mean), skew 18.2 and 10.6 ps, worst clock-pin slew 57.4 ps, SRAM clock pins 11.5 ps before to 10.0 ps after the register mean | make grade-checks (clock report) |
| Clock-pin skew tolerance | at least 30 ps either way at SS and FF | lite_clk late 51.3 / early 89.8 ps at SS, 39.4 / 48.7 ps at FF on the sign-off run's parasitics | make grade-checks (crossing report, check-skew-tolerance) |
| Output slack without the shared clock-path credit | given for the chip top | at least +72.1 ps of setup (egress at SS) and +18.4 ps of hold (egress at FF) | make grade-checks (output-credit) |
| Static IR drop | within 3% per rail | 1.44% on VDD, 1.51% on VSS (estimate) | sign-off ir check |
| Power | measured on the workload run | 171.2 mW at TT at 1,200 MHz (estimate; release 1.1: 165.7 mW) | sign-off power check |
| Bus plan | every stage's slack at 833.3 ps | 19 stages; worst stage +67.3 ps (west pins to the ingress queue), worst bank +202.6 ps (bank 3 to the readout lane) | `doc/bus_plan_1200.rst` |
| Constraint views | match the project's constraints | 64 slacks within 0.1 ps | make grade (view check) |
| Mutants | 26 of 30, and 14 of 20 in control logic | 24 of 30 (open), control logic 16 of 20 | sign-off mutants check |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, mutants open; its release run: SIGNOFF FAIL on mutants alone, 29 pass | sign-off command |

## Status

The design is not signed off. The configuration that ships is ECO 4 (release 1.5). What is closed
on it:

- the RTL at 64 streams and its synthesized and final netlists pass all twelve testbench runs, the
  guard latency cases and the reset sweep among them, and the RTL passes latency_banks, latency,
  workload and small_blocks at 32 and 48 streams (`make eco4-sizes`)
- throughput in the workload run and for 4-byte blocks on 2, 4 and 8 streams at 32, 48 and 64 streams
- setup and hold at SS, TT and FF in both modes on the extracted layout, with no router violation
  and DRC passing; static IR drop, power, LVS, clock trees, port budgets and slew, crossings, the die
  area goal, the frozen table and the ECO's bounds
- coverage of the bench, judged in CI
- sign-off's rtl check of the final netlist, and the project's paired proof of every register
- scan shift through every chain, the four-state reset check, the clock report and the clock-pin
  skew tolerance of at least 30 ps
- the hand-off views and the integration notes, bus plan and pictures from ECO 4's layout

What is open stands in `signoff/pending` with its figure and cause:

- mutants: 23 of 30 drawn mutants are caught on ECO 4 against the 26 needed (control logic passes,
  16 of 20). Survivor 1 is proved unreachable and survivor 2 harmless under input rules that every
  bench run asserts, each with the last step to the outputs argued by reading; 29 and 34 are bounded
  only, 19 has no trace on inputs the write path can produce, 25 only moves s_axis_tready by a cycle
  that the specification leaves free, and 20 changes only an op that the control port never hands to
  the core (run records "Mutant survivors" and "Mutant survivors, formal"). None lies in ECO 3's or
  ECO 4's lines.
- sign-off's equivalence check leaves the sector guard's 16 CRC registers undecided on ECO 3 and
  ECO 4 (a `tool:` row); `make eco3-equiv` and `make eco4-equiv` prove every register.
- the earlier configurations (release 1.0, ECO 1, the 1,200 MHz grade, the spare layout and ECO 2)
  keep the guard latency fault of release 1.3.1, and their bench, gate simulation, coverage and
  mutant checks are open on it.

Also open, and not in `signoff/pending` because no check of the command fails on them:

- every configuration before ECO 4 keeps the CORE_RESET fault, and every RTL before ECO 4's the
  guard latency fault at 32 streams; neither is exercised by those configurations' benches.
- the latency bound rests on bounded formal runs at 64 streams and on the bench's runs; there is no
  formal model at 32 or 48 streams, and the runs at those sizes use the simulator alone.
- ECO 2, ECO 3 and ECO 4 do not keep M1: every new connection lands a V1 via on a cell pin, and the
  command counts the via's M1 enclosure as an M1 change. They keep V0, M8, M9 and V7 to V9.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

On a clean clone of commit 4bf0be5 with an empty HOME it passed all 21 steps in 15 min 4 s on an
otherwise idle machine (run record "CI time").

It first runs the sign-off command's lock, design, bench, coverage and mutant checks on ECO 4, the
configuration that ships, beside the bench checks of the release, ECO 1, the 1,200 MHz grade (the
bench at the grade's periods), ECO 2 and ECO 3. Coverage must pass; the mutant figure is open under
its pending row, and the check's control logic item must pass. The earlier configurations' latency
run fails on the guard latency fault, so their bench checks end open and CI judges no coverage or
mutants on them. Then come ECO 4's runs at 32 and 48 streams, the rejection case of `make sim` (an
errors run on RTL whose guard error counter never counts), the digest check of the random run with
its rejection case, the rejection cases of the environment checkers, synthesis, the flow through
placement and scan stitching, the floorplan and scan target check, the spare plan's check against
the floorplan and its rejection case, the rejection cases of the pin-skew check, of a sign-off run
folder that read another DEF and of the port credit table, the equivalence proof of the placed
netlist against the RTL and the early sign-off on the placed DEF, and then the grade's flow through
placement with its floorplan and scan target check and its early sign-off.
Other targets:

| Target | What it does |
|---|---|
| `make sim TEST=workload` | one testbench run in the simulator, which fails unless it prints BENCH PASS and no BENCH FAIL, and ends with `sim exit N` |
| `make check-digests`, `make check-digests-case` | the random run with seeds 1, 2 and 1 again, failing unless the two seeds print different stimulus digests and the repeated seed its first; the check's rejection case |
| `make env-checks`, `make env-checks-case` | the twelve runs on the release RTL with the input rules of the formal runs bound into their units as assertions, failing on any checker message; each checker's own failing cases |
| `make formal` | the SymbiYosys covers and proofs on the mutant survivors (`make formal-scheduler-1` and so on), each failing unless every task ends with its expected status |
| `make synth`, `make place`, `make final` | the flow to synthesis, placement, or GDS |
| `make views` | the hand-off views of the final layout in `build/flow/views` |
| `make bus-plan-doc` | the bus plan of the final layout, written into `doc/bus_plan.rst` and its picture |
| `make integration-doc` | the tables of `doc/integration.rst` and its pin list, from the final layout, views, clock, crossing and port credit reports and a sign-off report (`SIGNOFF_REPORT`) |
| `make crossing-report` | setup and hold between clk and lite_clk at SS and FF and the pin skew they allow, in `build/flow/crossing` (`FINAL_DB`, `CROSSING_SDC`, `CROSSING_DIR`), on the parasitics of the sign-off run that `CROSSING_SIGNOFF` names or else on the router's extraction |
| `make output-credit` | the worst setup and hold slack of every port group at SS and FF in both modes, with and without the timer's credit for the clock path shared with the reference register, in `build/flow/credit` (`FINAL_DB`, `CREDIT_SPEF`, `CREDIT_FUNC_SDC`, `CREDIT_SHIFT_SDC`, `CREDIT_DIR`); `make eco1-output-credit` for the ECO's layout |
| `make check-skew-tolerance` | fails when lite_clk may come less than `SKEW_TOLERANCE_PS` (30) early or late against clk at either corner |
| `make check-scan`, `make check-xprop`, `make gate-latency` | the project's own checks on the final netlist |
| `make port-path` | the full path to one port (`PATH_PORT`) with its clock paths expanded, at one corner of the functional mode, on a layout and its parasitics (`FINAL_DB`, `CREDIT_SPEF`) |
| `make eco1` | ECO 1 alone: patched copies, their synthesis, the ECO stage on the routed database, fill, GDS and views in `build/eco1/flow` |
| `make eco1-sim TEST=errors`, `make eco1-bench` | one run, or the sign-off's bench check, on the patched RTL and bench |
| `make eco1-checks`, `make eco1-docs` | the project's own checks of the ECO's layout; its integration notes, bus plan and README picture |
| `make crossing-report`, `make check-skew-tolerance` | the clock-crossing slacks and the 30 ps pin-skew check of the final layout |
| `make grade` | the 1,200 MHz grade from a clean checkout: synthesis at 833.3 ps, the layout with release 1.1's pins and its views in `build/g1200/flow` |
| `make grade-bench`, `make grade-sim TEST=latency` | the sign-off's bench check, or one run, at the grade's periods |
| `make grade-views-case` | the view check's rejection case on the grade's views |
| `make grade-checks`, `make grade-docs` | the project's own checks of the grade's layout; its integration notes, bus plan and layout picture |
| `make grade-pin-file` | rewrites `flow/pins_release_1.1.txt`, the grade's pins, from release 1.1's final DEF |
| `make timing-profile`, `make grade-profile` | the endpoints near failing grouped by the stages at their ends, with the parts of each group's worst path |
| `make spare` | the spare cell stage on release 1.1's final layout, from `flow/spare_plan.txt`, with fill, GDS, the placed islands' check and views in `build/spare/flow` |
| `make spare-plan`, `make check-spare-plan`, `make check-spare-plan-case` | rewrites the plan from release 1.1's layout and `flow/spare_demand.txt`; checks it against the floorplan; shows the check failing on a bad plan |
| `make spare-checks`, `make spare-picture` | the project's own checks of the spare layout; the picture of the islands in the run record |
| `make eco2` | ECO 2 alone: doubly patched copies, their synthesis on the spare types, the patch, the metal-only stage on the spare layout, GDS and views in `build/eco2/flow` |
| `make eco2-sim TEST=errors`, `make eco2-bench` | one run, or the sign-off's bench check, on the doubly patched RTL and bench |
| `make eco2-checks`, `make eco2-docs`, `make eco2-picture` | the project's own checks of ECO 2's layout; the integration notes, bus plan, routed picture and overview picture from it; the picture of the spares it used |
| `make eco2-layout-overview` | the README's overview picture (`doc/layout_overview.png`) from ECO 2's final layout |
| `make spare-demand` | rewrites `flow/spare_demand.txt`, ECO 2's cells by type against release 1.1 |
| `make eco3`, `make eco4` | ECO 3 or ECO 4 alone: patched copies, their synthesis, the patch from the hand-written lines, the metal-only stage, GDS and views in `build/eco3/flow` or `build/eco4/flow` |
| `make eco4-bench`, `make eco4-sim TEST=latency_banks`, `make eco4-sizes` | the sign-off's bench check or one run on ECO 4's RTL and bench; the runs at 32 and 48 streams |
| `make eco4-checks`, `make eco4-docs`, `make eco4-picture` | the project's own checks of ECO 4's layout; the integration notes, bus plan and pictures from it; the picture of the spares it used |
| `make signoff` | the whole sign-off of the release, of ECO 1, of the 1,200 MHz grade, of the spare layout and of ECO 2, 3 and 4, one at a time; each configuration's own checks (for the release also `env-checks` and `formal`) run beside the next sign-off on `CHECK_THREADS`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` may be a link to a folder outside the checkout; every stage redoes when the content of its
inputs changes.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs the design off), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and Python 3, and
for `make formal` SymbiYosys with Yosys and Yices.
Synthesis, place and route, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review cases, those of ECO 1 among them, and the runs that cover them
- `doc/bus_plan.rst`: every register stage from the west to the east pins, with its location, layers
  and slack at the slow corner, and a picture
- `doc/integration.rst`: outline, pins, power, clocks, budgets and their clock-path credit, scan and
  views for the chip top
- `doc/integration_1200.rst`, `doc/bus_plan_1200.rst`: the same for the 1,200 MHz grade
- `flow/spare_plan.txt`: every spare cell island with its place, kind, clocks and mix (generated by
  `scripts/spare_plan`)
- `runs/`: the table of runs (`runs/runs.csv`), a record of each run that decided something, and
  `runs/signoff.csv`, the main figures written by the sign-off command's `--record` run
