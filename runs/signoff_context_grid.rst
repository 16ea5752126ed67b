Whole sign-off with the context macro grid
==========================================

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit 5b6315f, which rebuilt the layout
with the context macros' own power grid (run record "Static IR drop at the context macros") and
the testbench with the scan probe, ran the sign-off command on every check in both modes, and then
the project's own checks. The command took 5,099 s and wrote ``runs/signoff.csv``.

Result
------

``SIGNOFF FAIL cbp_packer (not signed off): 25 passed; failed: gatesim; open: mutants, goals; not
applicable: frozen, antenna, rebuilt, levels, faults, record``

============  ======  ==========================================================================
Check         Result  Figures and notes from the report
============  ======  ==========================================================================
slack         pass    setup +68.6 ps (func, SS), hold +6.7 ps (func, FF), 53,438 endpoints
clocks        pass    latency 327 ps, skew 21.1 ps, port skew 7.6 ps, clock slew 29.7 ps
ir            pass    1.40% on VDD, 1.47% on VSS, worst at the store macros of bank 0
power         pass    166.6 mW over the workload's traffic, from 2,175 ns
drc           pass    0 violations in the drawn windows
lvs           pass    SRAMs as black boxes, metal and vias traced to the cells' pins
routing       pass    706,629 um of wire on M2 to M7, 0 router violations
equiv, rtl    pass    scan_en = 0
bench         pass    16 of 16, throughput 101.2, guard latency 25
coverage      pass    98.65% of lines, 96.55% of branches
gatesim       fail    23 of 24; the final netlist's random run with seed 2 gives 35 cycles
mutants       open    22 of 30 caught (85% needed), control logic 16 of 20
goals         open    bench_small_block_throughput_pct 73.9, at least 100
============  ======  ==========================================================================

The other checks (lock, size, structure, design, crossings, placement, grid, electrical,
parasitics, corners, macros, exceptions, constrained, sdc) passed. The layout holds 64,510 cells
after routing.

The gatesim failure
-------------------

::

  fail final/test=random,seed=2: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
  ERROR random cycle 5665: sector 194 (stream 0) guard latency 35 cycles, limit 26

The run on the synthesized netlist passed, and so did the RTL's. In Verilator the final netlist
sees other random traffic than the RTL. Each random seed from 1 to 5 and the workload, latency and
flush runs check a different number of sectors on it, while the RTL and the synthesized netlist
agree exactly. The project's simulator runs the same final netlist with the RTL's sector and latency
counts. Both equivalence checks pass. We did not find out why the traffic differs in Verilator.
The SRAM models draw $urandom at start-up, and a different order of those calls against the
testbench's seeded stream would explain it, but this was not checked.

The traffic itself exposes a design miss. Random runs of the RTL outside the twelve runs of the
testbench also break the bound:

============================  ==========================  ===============================
Simulator                     Seeds run                   Seeds over 26 cycles
============================  ==========================  ===============================
Verilator                     1 to 60                     23 (29 cycles), 24 (30)
the project's simulator       1 to 200                    26 (70), 30 (28), 35 (76),
                                                          140 (28), 166 (28)
============================  ==========================  ===============================

We traced seed 30 in the project's simulator. Sector 41 (stream 11) is counted with no beat owed.
Its first beat leaves five cycles later, and after nine beats the egress idles for five cycles
while seven or eight beats are owed. The readout lane waits at row 9, the sector's last payload
row. The store writes rows 7 and 8 of the stream in cycles 1400 and 1401, but row 9 stays in the
write path's leftover register until cycle 1413, when the next block moves it out. The lane's
capture path, which the mutant analysis found never fires, does not take the row either. The miss
was listed in ``signoff/pending`` and then fixed (run record "Leftover row during a dropped
block").

Own checks
----------

All passed after the command, on the same layout:

- ``check-cells``: 44,188 standard cells, SLVT 3.1%
- ``check-floorplan``: 11 of 11 targets, 51.6% of the core, 16 chains of 169 to 786 flops
- ``clock-report``: clk skew 21.9 ps at SS and 13.2 ps at FF, worst clock slew 56.8 ps, in both
  modes
- ``check-scan``: every chain shifts with 0 wrong bits
- ``check-xprop``: no control output unknown from the first clk edge after the resets
- ``gate-latency``: eleven runs on the routed netlist itself in the project's simulator, guard
  latency 25 cycles; the six runs with the scan probe saw 16 chains, whose outputs changed 337 to
  786 cycles into the ones phase
