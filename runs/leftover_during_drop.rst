Leftover row during a dropped block
===================================

The whole sign-off with the context macro grid failed one gate simulation run (the final netlist's
random run with seed 2, 35 cycles of guard latency against 26), and random seeds outside the
testbench's twelve runs showed the RTL missing the bound too (run record "Whole sign-off with the
context macro grid").

Diagnosis
---------

We traced seed 30 in the project's simulator. Sector 41 (stream 11) closed with its last payload
row (row 9) still in the write path's leftover register, which the scheduler marks urgent. The
next block was malformed, so the scheduler dropped its beats in its drop state for ten cycles.
Only the idle state wrote an urgent leftover, so row 9 reached the store in cycle 1413 instead of
1401, and the readout lane stopped at row 9 for those cycles. A count of the cycles in which an
urgent leftover waited gave the same picture in every seed:

===========  ============================  ==================================
Seed         Guard latency before the fix  Urgent cycles in the drop states
===========  ============================  ==================================
1            pass                          0
2            pass                          0
26           70 cycles                     51
30           28 cycles                     11
35           76 cycles                     56
140          28 cycles                     11
166          28 cycles                     8
===========  ============================  ==================================

Fix
---

The drop states now write an urgent leftover as the idle state does, unless the row hazard holds
it (``rtl/cbp_scheduler.sv``, commit 524826c). Dropped beats never use the store, so the write has
the cycle to itself. The specification's aligner description says when the row is written.

Results
-------

=======================================  ==============================  ==============================
Check                                    Before                          After
=======================================  ==============================  ==============================
Random seeds, project's simulator        5 of seeds 1 to 200 over 26     0 of seeds 1 to 300
Random seeds, Verilator                  seeds 23 and 24 of 1 to 60      0 of seeds 1 to 100
Ten directed runs, project's simulator   pass                            pass, same figures
Routed setup at SS (flow's figure)       +63.0 ps                        +39.2 ps
Routed hold at FF (flow's figure)        +8.3 ps                         +8.2 ps
Synthesized standard cells               44,188                          44,304
SLVT share after synthesis               3.1%                            4.5%
=======================================  ==============================  ==============================

Whole sign-off after the fix
----------------------------

We ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on commit e3794e2. The command took
3,228 s and wrote ``runs/signoff.csv``:

``SIGNOFF FAIL cbp_packer (not signed off): 25 passed; failed: gatesim; open: mutants, goals``

Every one of the 24 gate simulation runs passed, the final netlist's random run with seed 2
included. The check failed only on its item for the pending list, because the row
``cbp_packer:gatesim`` still stood there with nothing under it (``nothing fails under the pending
row cbp_packer:gatesim: remove the row``). We removed that row and the row for the random traffic.

=============  ======  ===================================================================
Check          Result  Figures
=============  ======  ===================================================================
slack          pass    setup +42.1 ps (func, SS), hold +7.5 ps (func, FF)
clocks         pass    latency 319 ps, skew 21.1 ps, port skew 10.1 ps, clock slew 30.6 ps
ir             pass    1.40% on VDD, 1.47% on VSS
power          pass    166.2 mW
routing, drc   pass    702,152 um of wire, 0 router and 0 DRC violations
bench          pass    16 of 16, throughput 101.2, guard latency 25
coverage       pass    98.53% of lines, 96.39% of branches
gatesim        see     24 of 24 runs pass
mutants        open    22 of 30 caught, control logic 16 of 20
goals          open    bench_small_block_throughput_pct 73.9
=============  ======  ===================================================================

The other checks passed as in the run before. The layout holds 63,144 cells after routing.

The project's own checks then passed on the same layout: 44,304 cells with 4.5% SLVT, 11 of 11
floorplan and scan targets, clk skew 18.9 ps at SS and 12.8 ps at FF with a worst clock slew of
53.9 ps, every chain shifting, no control output unknown after the resets, and a guard latency of
25 cycles in the eleven runs on the routed netlist.
