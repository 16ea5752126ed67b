Whole sign-off on the frozen layout
===================================

We ran ``make signoff THREADS=8`` on commit 13919ee, which rebuilt the flow from synthesis to GDS on
the frozen outline (1 min 54 s), ran the sign-off command on every check in both modes, and then the
project's own checks. The sign-off command took 5,096 s. The layout is the one of the run record
"Layout on the frozen outline", rebuilt with identical figures.

Result
------

``SIGNOFF FAIL cbp_packer (not signed off): 23 passed; failed: gatesim, power, ir, record; open:
mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults``

============  ======  ==========================================================================
Check         Result  Figures and notes from the report
============  ======  ==========================================================================
slack         pass    setup +44.4 ps (func, SS), hold +8.2 ps (func, FF), 53,438 endpoints
clocks        pass    clock latency 303 ps, skew 18.8 ps, port skew 8.3 ps, clock slew 28.6 ps
electrical    pass    13 of 13, "neither Liberty nor the SDC limits fanout"
drc           pass    113 of 561 windows, 0 violations, 76,947 markers in 14 stock rules
lvs           pass    SRAMs as black boxes, metal and vias traced to the cells' pins
routing       pass    697,673 um of wire on M2 to M7, 0 router violations
equiv, rtl    pass    scan_en = 0; rtl: 288 of 38,572 points on 20,000 random cycles
bench         pass    16 of 16, throughput 101.2, guard latency 25
coverage      pass    98.65% of lines, 96.55% of branches
gatesim       fail    synthesized netlist 12 of 12; final netlist 0 of 12, every run at cycle 3
power, ir     error   the workload run fails on the final netlist, as in gatesim
mutants       open    22 of 30 caught (85% needed), control logic 16 of 20
goals         open    bench_small_block_throughput_pct 73.9, at least 100
record        error   "runs/signoff.csv has no row for cbp_packer"
============  ======  ==========================================================================

The remaining checks (lock, size, structure, design, crossings, placement, grid, parasitics,
corners, macros, exceptions, constrained, sdc) passed.

Cause of the gatesim, power and ir failures
-------------------------------------------

Every run on the final netlist ended with ``ERROR workload cycle 3: scan_out 9789, expected 0``.
The testbench held ``scan_out`` to zero in every cycle, which is true of the RTL and of the
synthesized netlist, where the outputs are tied low. In the final netlist the chain ends drive
``scan_out``. Our own routed-netlist latency check had hidden this, because it wraps the netlist with
the outputs held low. The fix is in the testbench, which now tells the two cases apart by a scan
probe before the first reset. The design is unchanged.

The record check needs a row in ``runs/signoff.csv``, which ``make signoff SIGNOFF_FLAGS=--record``
writes.

Own checks
----------

All passed after the command, on the same layout:

- ``check-cells``: 44,188 standard cells, SLVT 3.1%
- ``check-floorplan``: 11 of 11 targets, 51.6% of the core, 16 chains of 169 to 786 flops
- ``clock-report``: clk skew 19.7 ps at SS, 12.7 ps at FF, worst clock slew 58.1 ps, in both modes
- ``check-scan``: every chain shifts with 0 wrong bits
- ``check-xprop``: no control output unknown from the first clk edge after the resets
- ``gate-latency``: eleven runs on the routed netlist, guard latency 25 cycles
