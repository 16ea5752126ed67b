Random draw
===========

Up to release 1.3 the two random runs (``+test=random +seed=1`` and ``+seed=2``) printed identical
logs. The bench seeded only the setup block's own process with ``void'($urandom(seed))``, and every
run draws in an ``initial`` block of its own, which each simulator seeds apart from that call. So the
bench had one random draw, and every mutant of every configuration was judged against it.

Seeding
-------

The bench now draws from generators of its own (a small class with its state and a digest part). The
run thread, the forked traffic driver, the clk edge monitor (egress ready pattern and the descriptors
it sees), the idle gaps of each driver and the idle input noise each have one, seeded from ``+seed``
and a fixed index, so that no process takes a number that another would have taken when the
simulator wakes them in another order. Without ``+seed`` a run takes seed 1.

The first version still gave the two simulators different stimulus for one seed. Both produced the
same numbers, but used them differently: one evaluated two draws in a concatenation in the other
order, and one drew in the unselected branch of a ``?:``. Every draw now stands in a statement of its
own, and a comment at the generators says so. The noise process is drawn on every falling edge and
applied only after a rising edge with no block in progress, which removes a race with the end of a
block.

Each run prints ``seed N`` and, before its verdict, ``stimulus digest XXXXXXXX``: a hash of every
draw of every generator but the noise, of the descriptor of every accepted first beat and of the
ready value of every checked cycle, combined in a fixed order.

=========  ======================  ======================
random     the simulator           Verilator (sign-off)
=========  ======================  ======================
seed 1     4317bf58                4317bf58
seed 2     ba896212                ba896212
=========  ======================  ======================

ECO 1's, the grade's and ECO 2's bench checks print the same digests, the grade's other period
included. ``make check-digests`` runs the random run with seeds 1, 2 and 1 on the simulator, and
``scripts/check_digests`` fails when two seeds print one digest, when one seed prints two, or when a
log lacks its seed, digest or summary line. It was seen to fail on a seed 1 log relabelled as seed 2,
on a changed digest and on a log without its digest line. ``make check-digests-case`` (in CI) feeds
it two logs of seeds 1 and 2 with one digest and passes only on the expected rejection.

``eco/bench.patch`` and ``eco/bench2.patch`` were rebased onto the new bench. Each still fails on the
RTL before its change, in all twelve runs: the first with ``ID reads cb010040, expected cb0101 and a
legal stream count`` on release 1.0's RTL, the second with ``ID reads cb010140, expected cb0102`` and
four STATUS ERROR lines in the errors run on ECO 1's RTL. Each passes on its own RTL.

Sizing
------

The bench may have twelve runs, and all twelve were in use, so the random test keeps two seeds and
each seed reaches more by drawing phases. What the random runs must reach and the directed runs do
not is the mix: many streams at once and a few, closes back to back, commands (flush, disable,
setup) between the blocks of the streams they touch, idle gaps inside blocks, and egress stalls
while sectors close. Each run now draws eight phases of 150 steps, and each phase draws its own
profile:

- streams: 1, 2, 4, 8, 12, 24 or 64 in use, from a drawn first stream
- block lengths: mixed up to 2,500 bytes, up to 64 bytes, 1,025 to 4,096 bytes, or each block ending
  its sector
- idle gaps: none in three phases of four, else 10 to 40% of the cycles of a block
- commands: 5 to 40% of the steps
- egress: always ready (two in five, and always in phase 0), 70 to 95% ready, 20 to 50% ready, or
  long holds of 40 to 300 cycles

A step also draws bursts of two to eight blocks that each end a sector, flushes of several streams,
a disable followed by a setup, and the error blocks of the old random run. The guard latency is
judged only in phases with the egress always ready, and every phase ends with the egress drained.

Cost was the limit: the sign-off's gate simulation repeats every run on two netlists from four
starts, and the mutant check repeats the runs for every mutant. The figures below are from single
runs on a shared machine, before at commit 51a4b94 and after at 6a72cef; gate level is on release
1.0's synthesized netlist.

===============================================  ==============  ==========================
item                                             before          after
===============================================  ==============  ==========================
random runs, phases, steps                       2, 1, 300       2, 8, 150 each
sectors checked, seed 1 and seed 2, Verilator    206 and 246     2,250 and 1,506
Verilator, random seed 1 and seed 2              0.09, 0.09 s    0.85, 0.62 s
all twelve runs, sign-off's rtl_simulation_s     1.10 s          1.96 s (release), 2.15 s
                                                                 (grade)
gate level, random seed 1, with compile          4.9 s           6.9 s
mutant check, release, ``-j 3``, side by side    669 s           681 s (6a72cef)
mutant check, release, ``-j 7``                  not run         352 s (6a72cef)
===============================================  ==============  ==========================

The mutant check's time hardly moves, because building the mutated models and the analysis that
replaces proved and set-aside mutants take most of it, not the runs. Both draws catch the same 24 of
30. Neither seed draws the hold pattern in any phase (one in five for each phase after the first). The
draw was not tuned to change that.

Design fault
------------

An earlier state of the new bench, before the evaluation-order fix, failed seed 2 under Verilator on
release 1.0's RTL:

::

  ERROR random cycle 2470: sector 43 (stream 29) guard latency 27 cycles, limit 26

The bench measured what the specification's section "Latency budget" states: m_axis_tready was high
from cycle 2443 to 2470, the sector was completed by an accepted beat, and e was 0 at its
acceptance. The lane could read the sector's row 0 only at cycle 2449:

=====  ======  ======================================================  ============================
rel    cycle   sector 43 (stream 29, f = 128, n = 3, 6-byte block)     bank 0
=====  ======  ======================================================  ============================
0      2443    completing beat accepted, e = 0                         
1      2444    decoded; stream 21's leftover row flushed               
2      2445    issued, lane pushed early with release                  
3      2446    row 0 not eligible                                      stream 21's leftover row 4
                                                                       written
4      2447    row 0 not eligible                                      stream 29's row 4 written
5      2448    row 0 not eligible                                      partial-row read of stream
                                                                       38's row 0
6      2449    row 0 read                                              
12     2455    beat 0 at the port (X = 12)                             
27     2470    beat 15 at the port                                     
=====  ======  ======================================================  ============================

The lane gives way to the write path on a bank (``cbp_readout_lane.sv``, the row eligibility), and at
64 streams bank 0 holds row 0 of every stream and rows 4, 8 and 12. The leftover row of the previous
block is written at the closing block's start, the closing row follows, and the next block's first
beat reads its partial row 0 in the following cycle, a read that the scheduler checks only against
the token's own write bank and never against the lane. With e = 0 the budget is max(X, e + 1) + 15,
and X = 12 breaks the budget's X <= 11. No flush, command or pacing gap is involved. The
specification's section "Store" says only that a bank held by the write path delays its own row,
and the latency budget assumes that row 0 is read at once. Even without the conflict the lane read
row 0 a cycle later than the budget's case (a), because the early lane push is registered, so the
margin was two cycles, not three.

The evaluation-order fix changed seed 2's stimulus, and it now passes. So that the failing test
stays in, the latency run has a directed case written from this diagnosis ("closing sector whose
row 0 waits behind three bank 0 accesses": streams 21, 29 and 30 at 64 streams). It fails on the
released RTL of every configuration in both simulators, with the same digest, and nothing else in
the run fails:

::

  ERROR latency cycle 10022: sector 177 (stream 29) guard latency 27 cycles, limit 26

Variants with four bank 0 accesses in a row were tried and reached no more than 27 cycles, because
the lane starts two cycles after the decode and a leftover write lands two cycles after its issue,
which always leaves a free cycle on the bank. The released RTL is not changed in this release. The
bench and gate simulation rows of every configuration are in ``signoff/pending``.

With this run failing, the sign-off's mutant check cannot judge the bench, because every run must
pass without a mutant. The mutant figures of this release therefore come from the bench one commit
before the case (6a72cef, the new draw without it), run record "Release 1.3.1".
