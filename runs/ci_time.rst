CI time
=======

CI runs ``.ci/run`` on a clean clone with an empty HOME, and ``make ci THREADS=8`` times each step.
It aims at 20 minutes. On a clean clone of commit b315d19 it took 39 min 21 s, and the sign-off
command's bench, coverage and mutant checks took 2,202 s of it.

Cause
-----

Each of those three checks builds the testbench in Verilator, and the C++ build took 18 minutes
(bench check 1,112 s, most of it in one compiler process). All runs were called from one initial
block, so Verilator inlined every task of every run into one routine of about 160,000 lines in one
file of 11 MB. Marking the tasks as not inlined is refused for tasks that use module variables.

Fix
---

Each run now has an initial block of its own that waits for the common power-up and register
checks (commit 3c3f1d3). The largest routine is about 35,000 lines, the files split evenly, and
the build takes under a minute at four jobs. The runs and their order did not change, and the bench
check gave the same figures. The simulated length of the runs was left alone: all twelve take
about 0.7 s together, and a hung run now ends at its first ingress beat that is never taken.

Results
-------

Both runs were ``env -i HOME=<empty> bash .ci/run`` on a clean clone, with nothing else heavy on the
machine for the second.

======================  ==============  ==================
step                    b315d19         5cfaab1
======================  ==============  ==================
bench, coverage,        2,202 s         431 s
mutants
synth                   7 s             7 s
check-cells             0 s             0 s
floorplan               2 s             2 s
place                   11 s            10 s
check-floorplan         8 s             8 s
check-floorplan-case    0 s             0 s
equiv                   13 s            13 s
early                   116 s           110 s
whole, with packages    39 min 21 s     9 min 43 s
verdict                 9 passed        9 passed
======================  ==============  ==================

The mutant check is open in both (22 and 24 of 30), which CI takes as a pass because the row
stands in ``signoff/pending``. The lock check reads N/A in a clone outside the project's own folder.
The commit after 5cfaab1 adds only this record and a README line.

With the ECO 1 configuration's bench check and the pin-skew rejection case added to ``make ci``,
``.ci/run`` on a clean clone of commit ea6c1f4 with an empty HOME passed all 11 steps in 11 min 29 s.
The ECO's bench check took about 2 minutes of it.

Release 1.2 added the grade's bench check, the rejection cases of ``make sim``, of a sign-off run
folder and of the port credit table, and the grade's flow through placement with its floorplan check
and early sign-off. ``.ci/run`` on a clean clone of commit e29d331 with an empty HOME passed all 17
steps in 17 min 52 s, while the clean-checkout sign-off run of release 1.2 (ECO 1's own checks, then
the grade's flow and sign-off) shared the machine, so the figure is an upper bound:

==========================  ======
step                        e29d331
==========================  ======
bench-ci                    420 s
eco1-bench                  126 s
grade-bench                 131 s
check-sim-case              1 s
synth                       7 s
place and floorplan         13 s
check-floorplan and case    9 s
rejection cases             1 s
equiv                       14 s
early                       158 s
grade-place                 36 s
grade-place-checks          153 s
==========================  ======

On a clean clone of commit 485340a, with nothing else heavy on the machine, ``.ci/run`` passed all 17
steps in 16 min 11 s (bench, coverage and mutants 417 s, the ECO's and the grade's bench checks 120 s
and 117 s, early 120 s, the grade's placement checks 122 s).

Release 1.3 adds ECO 2's bench check and the spare plan check with its failing case. On a clean clone
of commit 36fa0e7 ``.ci/run`` took 21 min 33 s and failed one step: the plan case's expected lines
held the verdict line, which the make rule leaves out of its comparison (fixed in fe4d671). On a clean
clone of commit abcfd35 it passed all 20 steps in 21 min 27 s, while the clean-checkout sign-off run
of release 1.3 used 14 threads beside it, so the figure is an upper bound:

==========================  ======
step                        abcfd35
==========================  ======
bench-ci                    496 s
eco1-bench                  130 s
grade-bench                 140 s
eco2-bench                  159 s
check-sim-case              1 s
synth                       9 s
place and floorplan         21 s
check-floorplan and case    9 s
spare plan and case         4 s
rejection cases             1 s
equiv                       17 s
early                       138 s
grade-place                 23 s
grade-place-checks          136 s
==========================  ======

After the release run, with nothing else heavy on the machine, ``.ci/run`` on a clean clone of commit
6c774c3 passed all 20 steps in 21 min 26 s: bench-ci 450 s, the bench checks of ECO 1, the grade and
ECO 2 166, 169 and 150 s, early 128 s and the grade's placement checks 136 s. That is about 1.5
minutes over the aim of 20 minutes. The bench checks of ECO 1 and the grade took 46 and 52 s more than
on 485340a with the same bench, and ECO 2's bench check adds 150 s. Running the three configurations'
bench checks side by side, or leaving one out of CI, would bring it under 20 minutes; neither was
done.

Release 1.3.1 runs the release's bench, coverage and mutant check side by side with the bench checks
of ECO 1, the grade and ECO 2 (``make benches-ci``: the release's on THREADS, the other three on two
threads each, after their design files are made one at a time), and adds the digest check with its
rejection case and the environment checkers' rejection cases. The longer random runs are in every
bench check. With the latency run failing on the guard latency fault, the coverage and mutant checks
stop at that run, so CI no longer spends the mutant check's full time; both are open in
``signoff/pending``.

The first clean clone (5f0fab4) failed one step in 12 min 7 s: the coverage check stopped at the
failing latency run, which had no pending row yet (added in e8ddc58). On a clean clone of commit
cf17fbe, with an empty HOME and while the clean-checkout sign-off of release 1.3.1 used 16 threads
beside it, ``.ci/run`` passed all 20 steps in 13 min 34 s:

==========================  ======
step                        cf17fbe
==========================  ======
benches-ci                  430 s
check-sim-case              2 s
check-digests and case      6 s
env-checks-case             1 s
synth                       9 s
place and floorplan         24 s
check-floorplan and case    11 s
spare plan and case         4 s
rejection cases             2 s
equiv                       17 s
early                       143 s
grade-place                 28 s
grade-place-checks          133 s
==========================  ======

Inside benches-ci the release's bench check took 265 s and its mutant check stopped after 425 s; the
bench checks of ECO 1, the grade and ECO 2 took 395, 396 and 387 s on two threads each.

Release 1.4 adds ECO 3's bench check to the side-by-side bench checks. On a clean clone of commit
3f2cb07, with an empty HOME and while the clean-checkout sign-off of release 1.4 used 16 threads
beside it, ``.ci/run`` passed all 20 steps in 16 min 15 s (975 s). During its first ten minutes,
processes of an earlier CI start that had been stopped by hand were still running in a removed
folder and took CPU as well. benches-ci took 637 s, of which ECO 3's bench check took 631 s on two
threads; the other steps took 343 s together (early 117 s, grade-place-checks 121 s).


Release 1.5 judges coverage and mutants on ECO 4, the configuration that ships, on eight threads,
and runs the release's bench check alone beside those of ECO 1, the grade, ECO 2 and ECO 3 on two
threads each. It also adds ``eco4-sizes``. On a clean clone of commit 4bf0be5, with an empty HOME and
the machine otherwise idle, ``make ci THREADS=8`` passed all 21 steps in 15 min 4 s (904 s); the
apt step of ``.ci/run`` was not part of the run. benches-ci took 628 s. In it ECO 4's bench and
coverage took 291 s and its mutant check ended at 623 s, OPEN on the figure alone under its pending
row (23 of 30, control logic 16 of 20 passing). The five bench checks on two threads took 321 to 355
s. eco4-sizes took 4 s, and the other steps 272 s together (early 96 s, grade-place-checks 106 s).
