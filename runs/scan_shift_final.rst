Scan shift on the final netlist
===============================

The 16 scan chains of the routed layout were shifted end to end in a zero-delay simulation of its
netlist. In shift mode (``scan_en`` = 1, ``clk`` and ``lite_clk`` on one 10 ns scan clock) every
``scan_in`` bit carries its own random pattern. Each ``scan_out`` must return the pattern after
exactly the chain's length in cycles, inverted once for every flop whose only output is ``QN``. All
16 chains were checked at once, from an unknown start.

Layout
------

The layout is ``build/flow/6_final.odb`` of commit 2163114 with the working tree's uncommitted flow
edits, at the stage stamp ``3cac7913``. Its netlist was written by ``scripts/write_netlist.tcl``
without taps and fill (62,513 standard cells and 22 macros). The chain list is the one that the
same run's scan stitch wrote.

Results
-------

Command: ``make check-scan``, 3.2 s with the netlist written, 1.3 s for the simulation alone.

======== ====== ========== ============= =====
chains   flops  inverting  bits compared wrong
======== ====== ========== ============= =====
0        785    yes        819           0
1 to 14  786    no         818 each      0
15       169    yes        1,435         0
======== ====== ========== ============= =====

Before it simulates, the bench writer checks that every flop on the list is a scan flop of the
netlist and that the netlist has no scan flop off the list. Both held for the 11,958 flops.

The check must reject the netlist in ``tests/cases/scan_bad`` (``make check-scan-case``, 0.6 s).

=============================================== ==================== ===============
Input                                           Chains that fail     Result
=============================================== ==================== ===============
Bad case: one flop skipped, an inverter added,  1, 2, 3              SCAN FAIL
a clock gate with its test enable tied low
Final netlist                                   none                 SCAN PASS
=============================================== ==================== ===============

Lines from the bad case::

    chain 1: 3 flops, inverting, 35 bits compared, 17 wrong
    chain 2: 3 flops, inverting, 35 bits compared, 35 wrong
    chain 3: 3 flops, inverting, 35 bits compared, 35 wrong
    SCAN FAIL in 3 of 4 chains

Unchecked
---------

- A shift proves the length and the inversion of each chain, not the order of its flops, and no
  capture cycle was run.
- The simulation has no delays, so shift timing rests on the router's hold repair of the shift mode.
