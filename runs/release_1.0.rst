Release 1.0
===========

Release 1.0 takes the layout and figures of commit 59e28bf. That commit was cloned into an empty
folder with no build/, and ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` was run there with an
empty HOME. It rebuilt synthesis, the flow to GDS, the views, the bus plan and the clock report,
ran the sign-off command on every check in both modes, and then the project's own checks. It took
32 min 21 s and wrote ``runs/signoff.csv``. ``signoff run signoff/cbp_packer.toml -j 14 --release
--out build/signoff_release`` followed on the same build. The commits after 59e28bf change only the
README and the run records.

Verdicts
--------

Whole run::

    OPEN  mutants      1 of 2 items passed, 1012 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 6 set aside)
    SIGNOFF OPEN cbp_packer (not signed off): 27 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Release run::

    FAIL  mutants      1 of 2 items passed, 914 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 6 set aside)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL cbp_packer (not signed off): 28 passed; failed: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults

At a release nothing may be open, so the pending mutant row does not count and the check fails. The
record check compared the run's figures with ``runs/signoff.csv`` and found them equal. The release
run took 23 min 46 s.

Every own check passed: check-cells, check-floorplan (11 of 11), clock-report, check-scan (SCAN
PASS), check-xprop (XPROP PASS) and gate-latency (FIGURE guard_latency_cycles 26).

Figures
-------

=====================================  ==============================================================
figure                                 value
=====================================  ==============================================================
setup at SS, func                      +42.2 ps, context macro to context macro (estimate)
hold at FF, func and shift             +5.3 ps, trailer queue to a trailer macro address (estimate)
setup at SS, shift                     +9,153.4 ps
standard cells after synthesis         44,176 (44,023 without buffers and ties, the size check)
cell area                              9,004.2 um2
placed cells besides fill and taps     53,501, of which 4,864 hold buffers
wire                                   690,021 um, 0 router violations
DRC                                    pass on 113 of 561 windows; 81,995 markers in 14 rules that
                                       stock blocks break too, not judged
power, workload run at TT              165.7 mW (estimate)
IR drop                                1.40% VDD, 1.47% VSS (estimate)
throughput, workload run               107.3
throughput, 4-byte blocks              100.4, 100.3 and 101.4 on 2, 4 and 8 streams
guard latency, RTL and routed netlist  at most 26 in the runs without backpressure (bound 26)
coverage                               98.67% of lines, 96.74% of branches
gate simulation                        24 of 24 runs, synthesized and final netlist
clk skew                               17.3 ps at SS, 11.2 ps at FF
mutants                                24 of 30 (26 needed), control 16 of 20 (14 needed)
=====================================  ==============================================================

Figures through the SRAM macros, the power and the IR drop rest on the macros' typical-only views
and are estimates.

Classes of the closure work
---------------------------

========================  ===============================================  ===============================
class                     before (e3794e2 unless named)                    release 1.0
========================  ===============================================  ===============================
locked limits             two pending rows on the lock's wording           lock renewed, rows removed,
                                                                           die area goal met at 52,488 um2
review cases              F20 hangs the ingress; F19, F21 pass             all pass (run record "Pacing
                                                                           review cases and the waiting
                                                                           first beat")
small-block throughput    73.9 (old rule), 92.5 to 97.1 (corrected rule)   100.3 to 101.4
mutants                   22 of 30                                         24 of 30, open (run record
                                                                           "Mutant survivors")
gate simulation           failed on a stale pending row                    24 of 24, pass
hold repair               13,944 hold buffers, 63,144 placed cells         4,864 and 53,501 (run record
                                                                           "Scan chains in clock tree
                                                                           order")
scan chain balance        15 chains of 785 or 786 and one of 169           unchanged, reason stated in the
                                                                           specification, section Clocks
                                                                           and modes
CI                        2,361 s on a clean clone                         see run record "CI time"
========================  ===============================================  ===============================

The first whole run of these changes, on commit f05846f, gave the same figures with 23 of 30
mutants; commit a925281 added the case that catches the 24th.

Hand-off views
--------------

``make views`` wrote these files into ``build/flow/views`` in the whole run:

======================  ===========  ==========================================================
file                    bytes        content
======================  ===========  ==========================================================
6_final.gds             134,806,136  layout, SRAMs as abstracts (the kit has no SRAM layout)
6_final.odb             278,304,741  routed database
cbp_packer.lef          143,224      abstract
cbp_packer_ss.lib       2,446,884    timing model at SS, written in a session of its own
cbp_packer_ff.lib       2,446,078    timing model at FF, written in a session of its own
cbp_packer.v            7,354,341    final netlist
cbp_packer.spef         98,334,900   parasitics
cbp_packer_func.sdc     3,074        constraints, func mode
cbp_packer_shift.sdc    2,505        constraints, shift mode
view_ss.sdc, view_ff.sdc  3,011 each  constraints the timing models were written from
bus_plan.txt, .rst,     2,744,       bus plan of every stage, with its picture
.svg                    6,041,
                        211,092
======================  ===========  ==========================================================

The timing models and every figure through the macros rest on the SRAMs' typical-only views.

What was not run or stays open
------------------------------

- Mutants stay open at 24 of 30, with each survivor's cause in ``signoff/pending``.
- The domain-crossing slacks in the integration notes were measured by a script outside the project
  on this layout.
