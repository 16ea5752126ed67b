Release 1.4
===========

Release 1.4 adds ECO 3, the fix of the guard latency fault by a metal-only change of ECO 2's layout
(run record "ECO 3"). Releases 1.0 to 1.3 and their layouts are unchanged. It was built and judged
from a clean clone with build/ empty and an empty HOME:

::

  make signoff THREADS=14 CHECK_THREADS=2 SIGNOFF_FLAGS=--record
  signoff run signoff/cbp_packer_eco3.toml -j 14 --release --out build/signoff_release_eco3

The run started at commit 3f2cb07. The ECO 3 patch then changed once more (the design review's M8),
so while the run was in ECO 1's sign-off the clone was moved to commit 06b967d, whose changes touch
only ECO 3's RTL patch, bench patch, patch lines and configuration, the formal and environment check
targets, and documents. No stamp of the earlier configurations reads those files, and their layouts
were already built or rebuilt from unchanged inputs. ECO 3 was built, signed off and checked on
06b967d. The release's own checks had started on 3f2cb07, so its environment checks ran without the
latency model's checker; ``make env-checks`` on 06b967d, with it, is reported below. The run took
219 min 53 s, and make exited nonzero because the gate-latency check fails in the five earlier
configurations.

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
ECO 3          280a1408972b2917    new; the same as the ECO 3 stage on this machine before the run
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
  SIGNOFF OPEN cbp_packer_eco3 (not signed off): 27 passed; open: mutants, equiv;
    not applicable: antenna, rebuilt, levels, faults, record

The five earlier configurations keep the guard latency fault, and their open items are its rows, as
in release 1.3.1. ECO 3 passes the bench (16 of 16 in the sign-off's simulator), gate simulation on
both netlists (24 of 24, the latency run among them), coverage (98.79% of lines, 96.91% of
branches), frozen (12 of 12) and goals (11 of 11: 0 cells added, removed, moved or resized, 33 nets
rerouted, throughput 107.2 and 100.4, 100.3 and 101.4, guard latency at most 26), with setup +38.8
ps at SS (ECO 2: +42.2 ps) and hold +5.3 ps at FF (the same). The worst setup path at SS is now the
patch's, from the queue head's stream flops through B2 and the AO22 into the block start's OR and on
to ``beat_blocked``; ECO 2's was between the two context macros. Power at TT is 165.59 mW (ECO 2:
165.588). Its open items:

- mutants: 23 of 30 (85% needed), control 16 of 20. The survivors are release 1.1's (1, 2, 19, 25, 29
  and 34) and 20, which changes the core only for an op that the control port never hands to it;
  none lies in ECO 3's lines.
- equiv: 16 of 11,958 registers undecided, the sector guard's (``tool:`` row). ``make eco3-equiv``
  proves every register of the same netlist against the resynthesized RTL, and sign-off's rtl check
  passes.

The project's own checks
------------------------

::

  release: check-cells, check-floorplan (11 passed), clock report PASSED, SCAN PASS, XPROP PASS,
           gate-latency FAILED (latency run 27 cycles), env-checks passed (0 checker lines in all
           twelve runs), formal passed (every task of the six targets with its expected status)
  eco1:    clock report PASSED, tolerance SS late 69.6 early 83.7, FF late 40.5 early 36.2,
           SKEW PASS, CREDIT PASS (72 rows), SCAN PASS, XPROP PASS, gate-latency FAILED (27)
  grade:   clock report PASSED, SCAN PASS, XPROP PASS, gate-latency FAILED (27), tolerance SS late
           51.3 early 89.8, FF late 39.4 early 48.7, SKEW PASS, CREDIT PASS
  spare:   clock report PASSED, tolerance SS late 68.5 early 83.5, FF late 44.0 early 36.3,
           SKEW PASS, SCAN PASS, XPROP PASS, gate-latency FAILED (27)
  eco2:    clock report PASSED, tolerance SS late 69.0 early 51.3, FF late 43.9 early 36.4,
           SKEW PASS, CREDIT PASS (72 rows), SCAN PASS, XPROP PASS (read of 000: cb010240),
           gate-latency FAILED (27)
  eco3:    eco3-equiv EQUIVALENT (every register), clock report PASSED, tolerance SS late 69.0
           early 51.3, FF late 43.9 early 36.4, SKEW PASS, CREDIT PASS (72 rows), SCAN PASS,
           XPROP PASS (read of 000: cb010340), gate-latency passed (at most 26 in all eleven
           runs, the latency run 26)

The routed netlist of ECO 3 gives these guard latencies (cycles, make eco3-checks, gate-latency):

==============  ======  ==============  ======
run             cycles  run             cycles
==============  ======  ==============  ======
workload        25      reset_core      24
small_blocks    24      reset_lite      25
latency         26      reset_both      24
one_stream      25      random, seed 1  25
flush           25      random, seed 2  25
errors          24
==============  ======  ==============  ======

On 06b967d, outside this run but on the same machine: ``make env-checks`` with the latency model's
checker (0 checker lines in all twelve runs), ``make env-checks-case`` (every rule of the model
fires), ``make formal-latency`` (x12 and run3 reached, run4 unreached, never_run4_pdr proved, each as
expected) and ``make formal-latency-replay`` (the three traces meet every deadline on ECO 3's RTL, the
two drop traces fail on the release RTL). ``make formal-latency-fixed`` fails: fixed_hold is reached, but
fixed_deadline's k-induction timed out after its base case reached step 18 without a miss, so the
deadlines hold to that depth only, and an undecided proof is not a pass.

The release run of ECO 3
------------------------

``signoff run signoff/cbp_packer_eco3.toml -j 14 --release`` on the same build, started when ECO 3's
sign-off had ended and its own checks ran beside it, took 28 min 25 s:

::

  FAIL  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught
  ERROR equiv        5 of 6 items passed
        error registers: 16 of 11958 registers' next states are undecided (the sector guard)
  PASS  record       20 of 20 items passed
  SIGNOFF FAIL cbp_packer_eco3 (not signed off): 28 passed; failed: mutants, equiv;
    not applicable: antenna, rebuilt, levels, faults

At a release nothing may be open, so the two pending rows fail it. Every other check passed, the
bench, gate simulation, coverage, frozen table, goals and record among them.

CI
--

On a clean clone of 3f2cb07 ``.ci/run`` passed all 20 steps in 16 min 15 s while this run shared the
machine (run record "CI time"). Between 3f2cb07 and 06b967d the CI steps changed only in
``env-checks-case``, which now also fires the latency model's rules; it passed on 06b967d in 2 s.

Open
----

- Mutants in every configuration: 23 of 30 on ECO 3, 24 of 30 on the others, against 26, with the
  survivors' causes in ``signoff/pending``.
- Sign-off's equivalence check on ECO 3 leaves the sector guard's 16 CRC registers undecided
  (``tool:`` row); ``make eco3-equiv`` stands in.
- No unbounded proof of the latency bound on ECO 3's RTL; the directed cases, the replays and the
  bounded runs stand for the worst cases.
- The guard latency fault stays in release 1.0, ECO 1, the grade, the spare layout and ECO 2.
- ECO 2 and ECO 3 keep M8, M9 and V7 to V9, but not M1.
