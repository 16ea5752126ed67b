Release 1.3.1
=============

Release 1.3.1 is commit cf17fbe. It changes the testbench, the checks and the documents, and not the
design: the RTL, the constraints and the layouts are those of release 1.3. It was built and judged
from a clean clone of that commit with build/ empty and an empty HOME:

::

  make signoff THREADS=14 CHECK_THREADS=2 SIGNOFF_FLAGS=--record
  signoff run signoff/cbp_packer_eco2.toml -j 14 --release --out build/signoff_release_eco2

The first rebuilt every configuration and ran the five sign-offs one at a time, each configuration's
own checks running beside the next sign-off. It took 154 min 5 s (199 min 40 s for release 1.3, with the checks after each sign-off), and make
exited nonzero because the gate-latency check failed in every configuration. A first start of this run, at
commit e8ddc58, died after six minutes when the machine's disk filled with the build folders of
earlier releases; they were removed and the run started again at cf17fbe, whose commits after e8ddc58
change only documents, run records and ``tools/README.rst``.

Final DEFs
----------

=============  ==================  ==========================
layout         SHA-256 (start)     as recorded
=============  ==================  ==========================
release 1.0    27f22e3ea10f52a3    yes (release 1.0)
ECO 1          b10c076380e84c5b    yes (release 1.1)
grade          3d68df65937835bb    yes (release 1.2)
spare layout   79c38f824270fe26    yes (release 1.3)
ECO 2          f5db3e1281ded498    yes (release 1.3)
=============  ==================  ==========================

Verdicts
--------

::

  SIGNOFF OPEN cbp_packer (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN cbp_packer_eco1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN cbp_packer_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN cbp_packer_spare (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN cbp_packer_eco2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, faults, record

Every failing item is the latency run and what follows from it: ``bench`` fails
``run/test=latency``, ``gatesim`` fails ``synth/test=latency`` and ``final/test=latency``, and
``coverage`` and ``mutants`` stop with ``error run`` because that run does not pass without a
mutant. Everything else passed as in release 1.3: setup +42.2 ps at SS and hold +5.3 ps at FF (the
grade +38.8 and +3.2 ps), equivalence, frozen tables (ECO 2: 0 cells added, removed, resized or
moved, 206 nets rerouted), routing, DRC, LVS, IR drop and power. ``runs/signoff.csv`` changed only in
the workload's throughput (107.3 to 107.2) and power (for example ECO 2 165.887 to 165.588 mW),
because the redrawn bench gives the workload run other descriptors and data.

The new draw in every configuration
-----------------------------------

The bench now follows ``+seed`` (run record "Random draw"). Every configuration was judged again with
it. Because the latency run now holds the directed case of the guard latency fault, the coverage and
mutant checks of the whole sign-off stop at that run, so both were also run on the bench one commit
before that case (a clean clone of 6a72cef, ``signoff run <configuration> --only mutants`` and
``--only coverage``):

=============  =========================  ======================  ===================  =================
configuration  bench on RTL               gate simulation         coverage (6a72cef)   mutants (6a72cef)
=============  =========================  ======================  ===================  =================
release 1.0    15 of 16, latency fails    22 of 24, latency on    98.79% lines,        24 of 30, control
                                          both netlists           96.91% branches      16 of 20
ECO 1          15 of 16, latency fails    22 of 24, the same      98.79%, 96.91%       24 of 30, 16 of 20
grade          15 of 16, latency fails    22 of 24, the same      98.79%, 96.91%       24 of 30, 16 of 20
spare layout   15 of 16, latency fails    22 of 24, the same      98.79%, 96.91%       24 of 30, 16 of 20
ECO 2          15 of 16, latency fails    22 of 24, the same      98.79%, 96.91%       24 of 30, 16 of 20
=============  =========================  ======================  ===================  =================

The survivors are 1, 2, 19, 25, 29 and 34 in every configuration, as before, with 91, 95, 99 and 101
left in the control draw, which passes. The draw's mutant on the ID line (10) is caught in ECO 1,
the grade, the spare layout and ECO 2. Coverage was 98.67% of lines and 96.74% of branches with the
old draw.

The only failing run is the latency run's guard latency case:

::

  ERROR latency cycle 10022: sector 177 (stream 29) guard latency 27 cycles, limit 26

It is a design fault of the released RTL (run record "Random draw"), so its rows are in
``signoff/pending`` and the RTL is not changed in this release.

The project's own checks
------------------------

::

  release: check-cells, check-floorplan (11 passed), clock report PASSED, SCAN PASS, XPROP PASS,
           gate-latency FAILED (latency run 27 cycles), env-checks passed (0 checker lines in all
           twelve runs), formal passed (every task of the six targets with its expected status)
  eco1:    clock report PASSED, SKEW PASS, CREDIT PASS (72 rows), SCAN PASS, XPROP PASS,
           gate-latency FAILED (27)
  grade:   clock report PASSED, SCAN PASS, XPROP PASS, gate-latency FAILED (27), tolerance SS late
           51.3 early 89.8, FF late 39.4 early 48.7, SKEW PASS, CREDIT PASS
  spare:   clock report PASSED, tolerance SS late 68.5 early 83.5, FF late 44.0 early 36.3,
           SKEW PASS, SCAN PASS, XPROP PASS, gate-latency FAILED (27)
  eco2:    clock report PASSED, tolerance SS late 69.0 early 51.3, FF late 43.9 early 36.4,
           SKEW PASS, CREDIT PASS (72 rows), SCAN PASS, XPROP PASS (read of 000: cb010240),
           gate-latency FAILED (27)

The gate-latency check times the eleven runs without backpressure on the routed netlist and fails
on the latency run's guard latency case, the same design fault. Every other project check passed,
with the figures of release 1.3. The formal targets took from 3 s (pdr_2_queue) to 582 s (the lane's
pacing cover) a task.

The release run of ECO 2
------------------------

``signoff run signoff/cbp_packer_eco2.toml -j 14 --release`` on the same build, started when ECO 2's
sign-off had ended and only its own checks ran beside it, took 25 min 38 s:

::

  FAIL  bench        15 of 16 items passed
  ERROR coverage     1 of 2 items passed
        error run: run test=latency of cbp_packer_tb does not pass: BENCH FAIL, after: ERROR latency
        cycle 11174: sector 197 (stream 29) guard latency 27 cycles, limit 26
  ERROR mutants      0 of 1 items passed
  FAIL  gatesim      22 of 24 items passed
  PASS  frozen       12 of 12 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF FAIL cbp_packer_eco2 (not signed off): 26 passed; failed: bench, coverage, mutants,
    gatesim; not applicable: antenna, rebuilt, levels, faults

At a release nothing may be open, so the four rows of the guard latency fault fail it. Every other
check passed, the record check among them, so the figures of ``runs/signoff.csv`` from the first run
stand.

CI
--

On a clean clone of cf17fbe ``.ci/run`` passed all 20 steps in 13 min 34 s while this run shared the
machine (run record "CI time").

Open
----

- The guard latency fault in every configuration, with the bench, gate simulation, coverage and
  mutant rows that follow from it.
- Mutants in every configuration, 24 of 30 against 26, with the survivors' causes in
  ``signoff/pending`` and the run record "Mutant survivors, formal".
- ECO 2 keeps M8, M9 and V7 to V9, but not M1, as in release 1.3.
