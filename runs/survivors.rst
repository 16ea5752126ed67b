Mutant survivors, formal
========================

Six survivors of the sign-off mutant check sit in three units: 1, 25 and 34 in the stream scheduler,
2 and 29 in the trailer builder and 19 in the readout lane. For each one we placed the unit beside a
mutated copy with the same inputs and asked the solver whether any output of the unit can differ.
The mutated copy is made at build time from rtl/ with the patch in formal/<unit>/, and nothing
generated is committed. Both copies start from zero in every flop and memory word, which is the
start state of the sign-off analysis, except two scheduler flops without reset (see Scheduler).
Scheduler and readout lane runs hold reset for the first two edges, and trailer builder runs hold
it through the first rising edge.

Where the unconstrained miter differs only on inputs that the neighbouring units cannot produce, the
missing rules were written as assumptions. In the scheduler the same checker module is the
assumption in the formal build and the assertion in simulation, through a ``bind`` on the unit. The
trailer builder and readout lane assumptions are written in their miters and restated as assertions
in a checker module of their own, bound the same way.
``make env-checks`` builds the bench with all three checkers bound into the release RTL and runs the
twelve runs of design.json, and it fails on any checker message, on a nonzero exit and on a run that
ends without a verdict. Two lane rules, E5 and E9, are not in the checker, so they are checked in
no bench run.

We use three words for the results. Proved means an unbounded proof under the listed assumptions.
Bounded means no difference up to the stated depth, and says nothing beyond it. Undecided means the
solver stopped without a result, which is never counted as a pass. A link between a proved property
and the unit's outputs that was argued by reading the RTL is marked as such.

Summary
-------

======  ================  ===================================================================
mutant  unit              outcome
======  ================  ===================================================================
1       scheduler         proved unreachable under A1 and A2, with the link to the outputs
                          argued by reading
34      scheduler         bounded only, on a case that the cover shows reachable
25      scheduler         reachable, one extra cycle of ``s_axis_tready`` low
2       trailer builder   queue bound proved under E1 to E3, R1 to R10 (R3 split in two), with the link to the
                          outputs argued by reading
29      trailer builder   bounded only, 9 clock cycles with four streams
19      readout lane      open, covers reached only on inputs the write path cannot produce
======  ================  ===================================================================

Make targets
------------

Every target runs its tasks one at a time on one thread, and a task passes only when its status is
the expected one. A task that ends UNKNOWN or ERROR, or that the timeout (``FORMAL_TIMEOUT``, 1800 s)
stops, fails the target. The work folders are ``build/formal/<target>/<task>``. The times below are
from one run of each target, at most three at a time, on a shared machine.

=========================  ================================================  ========  ======
command                    tasks and their statuses                          result    time
=========================  ================================================  ========  ======
make formal-scheduler-1    free FAIL (step 5), leftover PASS,                passed    27 s
                           leftover_free FAIL (step 3)
make formal-scheduler-25   free FAIL (step 4), env FAIL (step 4)             passed    41 s
make formal-scheduler-34   gap_bmc PASS (depth 21)                           passed    120 s
make formal-scheduler-34   gap_bmc PASS (depth 21), gap_cover PASS           passed    154 s
                           (cover, step 17)
make formal-trailer-2      bmc_2_few FAIL (step 15), pdr_2_queue PASS        passed    75 s
make formal-trailer-29     bmc_29 FAIL (step 9), bmc_29_env_few PASS         passed    519 s
                           (depth 18)
make formal-lane-19        free PASS (cover, step 9), environment PASS       passed    716 s
                           (cover, step 8), pacing PASS (cover, step 8)
=========================  ================================================  ========  ======

``make formal`` runs all six. The long proofs of the whole miter are left out of the targets, and
their task definitions stay in the sby files so that they can be run by hand from the target's
``src`` folder, for example ``cd build/formal/scheduler-1/src && sby -d ../pdr scheduler.sby pdr``:

- scheduler.sby: ``pdr``, ``prove`` and ``gap`` (all undecided)
- trailer_builder.sby: ``pdr_2_env_few``, ``pdr_29_env_few`` (both undecided) and ``prove_29_env``
- lane_19.sby: ``prove`` (never run)

Scheduler
---------

The scheduler runs use 16 streams (one store bank), turn the four gated blocks into enabled flops
on ``clk``, and remove the unit's own range assertions. The leftover flops ``left_stream`` and
``left_continues`` have no reset, so both copies start them from the same free value. The miter
compares all 63 outputs in every cycle.

===  ====================  ===================================================================
#    assumption            why the environment keeps it
===  ====================  ===================================================================
A1   head_hot_ok           the ingress port loads ``hot`` with ``user`` in the same flop and
                           drives ``head_stream_hot`` and ``head_user`` from entry 0
A2   descriptor_hot_ok     the ingress port loads ``descriptor`` and its one-hot copy together
                           under ``descriptor_load``
===  ====================  ===================================================================

Survivor 1 (``left_valid`` resets to 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The free miter differs at step 5, on a head whose tuser names stream 14 while its one-hot names
stream 15. The ingress port cannot give such a head. Under A1 and A2, ``leftover`` proves by
k-induction that while the ghost flag ``since_reset`` is set, the leftover stream is not enabled and
no head on it is decoded without error in STATE_IDLE. Without A1 the same task fails at step 3, so
the assumption is needed. That no output differs follows by reading: ``left_valid`` is read only in
``decode_continue``, the two copies can differ only while ``since_reset`` holds, and the proof gives
``decode_continue = 0`` in both copies then. The argument does not use the stream count.

==========  ===========================================================================
outcome     proved unreachable under A1 and A2, link to the outputs by reading
depth       k-induction, depth 4
solver      smtbmc with yices (leftover), ABC ``scorr; dc2; bmc3`` (free)
time        free 31 s, leftover 4 s in the first runs. 22 s and 2 s in make formal-scheduler-1
undecided   ``pdr`` stopped at its 900 s timeout in frame 7. ``prove`` stopped at its 400 s limit
            with the basecase at step 8
commands    ``make formal-scheduler-1``
==========  ===========================================================================

Survivor 34 (``lane_parity`` stuck at 1 in ``push_meets_left``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutated arm matters only for a lane push without an advance whose ``left_blocked`` is read in
the next cycle. Reading the RTL, a flush close only meets a clean leftover, and an early push in
STATE_BLOCK leaves ``left_blocked`` unread. The remaining case is an early push in STATE_GAP with
``block_stream == left_stream``, which we believe cannot happen with consistent bookkeeping. Task
``gap_bmc`` asserts that it does not. The cover ``gap_cover`` reaches an early push in STATE_GAP at
step 17, inside the bound, so the bounded result is not vacuous. There is no free-input trace for
34, because the runs were stopped at step 7.

==========  ===========================================================================
outcome     bounded only
depth       steps 0 to 22 in a run at depth 40 that was stopped (6 min 25 s). The target runs
            depth 21
solver      smtbmc with yices
time        gap_bmc 120 s and gap_cover 35 s (run by hand) in the first run of
            make formal-scheduler-34, then 117 s and 37 s in the second run with gap_cover added
undecided   ``gap`` (k-induction, depth 12) passes the basecase and fails the induction step. The
            full miter reached step 7 at about 2 minutes per step
commands    ``make formal-scheduler-34``
==========  ===========================================================================

An inductive invariant that ties the leftover row and parity to the stream flops is still missing.

Survivor 25 (``row >= done_rows`` inverted in ``beat_blocked_start``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outputs differ at step 4 both with free inputs and under A1 and A2. At a block start the mutant
holds the first row when the lane has already read it, for a lane sector of the same stream with the
other parity, where the original holds it while it is unread. The unmutated ``beat_blocked_stay``
clears the hold in the next cycle, so it lasts exactly one cycle. The reverse case, in which the
mutant would not hold a row that is really unread, was not seen in any run or probe, and it was not
proved unreachable either.

At the ports this is one extra cycle of ``s_axis_tready`` low. All twelve runs pass on the mutant.
In ten of them the first port difference is one cycle with tready low where the original has it
high (tvalid high): on a body beat in backpressure, flush, random seeds 1 and 2, reset_both and
workload, and on a waiting first beat in errors, one_stream, reset_core and reset_lite. In latency
(cycle 2780) and small_blocks (cycle 3116) the first difference is ``m_axis_tvalid`` one cycle
later. No data difference was seen. A probe on stream 3 sent a block of ``448 - f + 64 k`` bytes
and then at once a short block, and counted the cycles from its first to its last accepted beat:

===  =============================  ================  ================
k    128 B (4 beats), orig/mutant   192 B (6 beats)   256 B (8 beats)
===  =============================  ================  ================
0    4 / 4                          6 / 6             8 / 8
1    4 / 5                          6 / 7             8 / 9
2    4 / 5                          6 / 7             8 / 9
3    4 / 5                          6 / 7             9 / 10
===  =============================  ================  ================

The original is not back to back in every case (k = 3 with 256 B takes 9 cycles). A test case
written for the latency run, placed just before the case with the closing beat held back, sends the
k = 1 and 2 cases with 128 B on stream 3 (``send`` then ``send_unbroken``) and asserts that the four
beats are accepted back to back. In a copy of the committed bench with the case in the latency run,
the original passed (``latency: 187 sectors checked, 184 latencies measured, 0 errors``) and mutant
25 failed with ``4 beats of a 128-byte block on stream 3 that completes no sector took 5 cycles`` at
cycles 9968 and 10022. The case adds about 100 cycles to the latency run. The other eleven runs were
not rerun with the case in, and the case's loop variable was renamed after that build. The
specification does not state this back-to-back acceptance, so the case is not in the bench.

The specification leaves this timing free, and the bench does not check it. We do not think a user
would expect it bounded. The host sees at most one idle cycle at the start of a block that follows a
sector-closing block of its own stream, and the specification's throughput rules, which the workload
and small-block windows judge, still hold with it (the mutant passes them). A bound at the ports would
have to name the lane's read position, which the ports do not show, and the original itself takes a
cycle more in some of these cases (k = 3 with 256 B). So no bound goes into the specification, and
the pending row keeps its reason.

==========  ===========================================================================
outcome     reachable with the bench's own traffic, tready and egress timing only
depth       difference at step 4
solver      ABC ``scorr; dc2; bmc3`` (free, env), smtbmc cover (5 s)
time        free 36 s, env 31 s in the first runs. 20 s and 21 s in make formal-scheduler-25
commands    ``make formal-scheduler-25``
==========  ===========================================================================

Trailer builder
---------------

The trailer builder runs use the behavioural memory models with every word at zero, a latch model
of the clock gate and ``multiclock on``, so two solver steps make one clock cycle. The "few" tasks
drive only four streams, which restricts the model and not the environment. The unit's own two
assertions are removed, and the first of them is restated as E1.

===  ==========================================================================================
#    rule on the unit's inputs
===  ==========================================================================================
E1   ``event_valid -> event_space``
E2   ``event_valid -> event_kind != 3``
E3   ``trailer_pop -> trailer_valid``
E4   a close that takes slot 1 from memory comes only after a slot-1 event of its stream that
     follows the last slot-0 event and the last reset
R1   closes issued minus trailer pops is at most 2, counting the close being issued
R2   no beat event in the cycle after a slot event
R3   no beat event within two cycles after a SETUP or a flush close (as first written; replaced by
     R3a and R3b below)
R4   a slot event right after a close is even
R5   no close in the cycle right after a close
R6   SETUPs at least 4 cycles apart
R7   no close in the 5 cycles after a flush close
R8   no flush close right after a SETUP
R9   a flush close right after a slot event needs no event in the two cycles before that slot
===  ==========================================================================================

R2 to R10 come from reading the scheduler and the specification, not from a proof.

Survivor 2 (``g_queue[2].load`` inverted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant loads entry 2 exactly when the original does not, and entry 2 is read only at three or
more entries. Free inputs give a difference at step 15 (cycle 7). ``pdr_2_queue`` proves that the
original queue never holds more than 2 entries under E1 to E3, R1, R2, R4 to R9 and the three rules
below, which replace R3. That the outputs then match is argued by reading: below three entries both
copies keep the same entries 0 and 1 and the same count.

====  =====================================================================================
#     rule on the unit's inputs
====  =====================================================================================
R3a   no beat event in the cycle right after a SETUP
R3b   no beat event within two cycles after a flush close
R10   no SETUP in the cycle right after a flush close
====  =====================================================================================

R3 first held a SETUP two cycles clear of beat events, and the checker fired on it in reset_both.
A one-beat block of stream 2 ends with a slot event, the SETUP of stream 63 follows in the next
cycle, and a one-beat block of stream 1 ends with a slot event two cycles after the SETUP. The
command register was loaded in the same cycle in which the tready flop, set a cycle earlier while no
command waited, took the first beat of stream 1. The ingress queue was still empty in that cycle, so
the scheduler ran the command first, decoded the block in the next cycle and issued its beat in the
one after. A SETUP and a flush close both leave the scheduler in STATE_IDLE, so the next cycle can
at most decode a block (R3a). A flush close keeps the two cycles (R3b). First beats are held in the
cycle before it and in the close cycle itself (``flush_any``, ``internal_wait``), and ``flush_any``
stays high for one more cycle. By our reading the first beat event comes five cycles after the
close at the earliest.

R10 is new. ``flush_any`` follows the flush bits a cycle late, so it is still high in the cycle
after a flush close and holds the command branch off. Without it ``pdr_2_queue`` fails at step 23
with a flush close, a SETUP in the next cycle, slot events 2 and 4 cycles after the SETUP, a close
with a closing piece, an even slot and a SETUP in three adjacent cycles. The queue then holds the
close, the slot and the SETUP. With R3b shortened to one cycle the proof fails at step 27, on a
slot event two cycles after a flush close. The first failing trace of the relaxed R3 (step 23,
both halves shortened to one cycle) has the same kind of beat after a flush close. We found the
SETUP after a flush close and the early beat impossible in the scheduler, so none of these traces
gives a bench case.

The traces without R10 and with the relaxed R3 start with a flush close right after the first slot
event after reset. R9 sees no
history there, while the scheduler needs a block start and two more cycles before a flush. The
proof holds without a rule for this, so none was added.

==========================================  =======================  =======
run (make formal-trailer-2 unless named)    result                   time
==========================================  =======================  =======
bmc_2_few                                   FAIL at step 15          80 s
pdr_2_queue, R3 as first written (by hand)  PASS                     4 s
pdr_2_queue, R3 shortened (by hand)         FAIL at step 23          3 s
pdr_2_queue, R3a and R3b (by hand)          FAIL at step 23          5 s
pdr_2_queue, R3b at one cycle (by hand)     FAIL at step 27          3 s
pdr_2_queue, R3a, R3b and R10               PASS                     4 s
make env-checks, R3 as first written        reset_both fired R3      9 s
make env-checks, R3a, R3b and R10           no checker line          9 s
==========================================  =======================  =======

Two checks confirm that the assumptions leave the queue busy. With the bound lowered to one entry
``pdr_2_queue`` fails at step 9, and a bound that excludes two entries together with a valid trailer
and a recent SETUP fails at step 17. In the last env-checks run, latency ended BENCH FAIL on
``sector 177 (stream 29) guard latency 27 cycles, limit 26``, with no checker line. The checker's
own cases ``setup_beat`` (R3a) and ``flush_setup`` (R10) were run by hand and each printed its own
message, and the case ``idle`` now breaks R3b. The two new cases are not in make env-checks-case.

==========  ===========================================================================
outcome     queue bound proved under E1 to E3, R1, R2, R3a, R3b and R4 to R10, link to the
            outputs by reading
depth       unbounded (ABC pdr)
solver      ABC bmc3 (bmc_2_few), ABC pdr (pdr_2_queue)
time        bmc_2_few 80 s and pdr_2_queue 4 s in make formal-trailer-2
undecided   ``pdr_2_env_few`` (outputs equal, four streams) at frame 8 after about 15 min,
            not rerun with the new rules
commands    ``make formal-trailer-2``
==========  ===========================================================================

Survivor 29 (bit 388 of the slot-write data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 388 is ``tag[4]`` of the slot-1 piece in trailer row 0. It reaches ``trailer_low`` only when a
close reads slot 1 from memory with no slot-1 write after the last slot-0 write. Free inputs give a
difference at step 9. Under E1 to E4 nothing differs within the bound. A close that reads slot 1
needs only about 5 cycles, so the bound covers short sequences and not long histories.

==========  ===========================================================================
outcome     bounded only
depth       steps 0 to 18 (9 cycles) with four streams, in a run at depth 60 that was stopped.
            Steps 0 to 10 with 64 streams. The target runs depth 18
solver      ABC bmc3
time        bmc_29_env_few 438 s in the first run, 486 s in make formal-trailer-29
undecided   ``pdr_29_env_few`` at its 20 min timeout
commands    ``make formal-trailer-29``
==========  ===========================================================================

Readout lane
------------

With ``capture`` high the mutant leaves the captured row not taken, so the lane reads it again from
the store, which by then holds the next sector's word. That word would reach ``m_axis_tdata`` and
the sector guard. The lane runs use a single clock with a pass-through clock gate, except ``free``,
which uses the latch model with ``multiclock on``.

Survivor 19 (capture does not mark the row taken)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The covers are reached in 4 to 5 cycles with and without the assumptions written so far (E1 to E8,
E8 order, E8 link and the pacing bound E9). Every trace examined needs inputs that the write path
cannot produce. The last one found a hole in E8, which does not constrain the first cycle after
reset, so ``left_pending`` can start high. In simulation no capture was seen in the twelve runs or
in random seeds 3 to 150. A realistic trace would have to beat E8 order and E9 together, which
needs 30 or more cycles, and that depth was not reached.

==========  ===========================================================================
outcome     open, no realistic trace found and no proof
depth       covers reached at step 9 (free) and step 8 (environment, pacing)
solver      smtbmc with yices
time        free 33 s, environment 146 s, pacing 239 s in the first runs. free 5 s,
            environment 149 s and pacing 561 s in make formal-lane-19
undecided   ``prove`` never run
commands    ``make formal-lane-19``
==========  ===========================================================================

Environment checks
------------------

``make env-checks`` runs the twelve runs of design.json in the simulator with the three checkers
bound in. ``make env-checks-case`` runs each checker's own testbench: the scheduler head mismatch,
the 13 trailer builder cases and the two lane cases must each print their own rule's message, and
the clean cases (trailer ``none``, lane ``+clean``) must print none. Both were seen to fail once on a
bad input: a bench top that does not exist ended every run without a verdict, and a trailer case
checked against another rule's message did not match.

=======================  ==================================================  ========  =====
command                  result                                              verdict   time
=======================  ==================================================  ========  =====
make env-checks-case     every case fired its rule, clean cases silent       passed    2 s
make env-checks          11 runs clean, reset_both: one R3 message           failed    9 s (twice)
=======================  ==================================================  ========  =====

In reset_both, a slot event of stream 2 is followed by a SETUP in the next cycle and by a slot event
of stream 1 two cycles after the SETUP, which breaks R3 (``beat event within two cycles of a SETUP or
flush close``). The bench of commit d90aba7 gives the same message in reset_both when built by
hand with the same files and checkers, while the bench of commit 4e11e45 gave no checker message in
any of the twelve runs and ended BENCH PASS in all of them. Both ``make env-checks`` runs used the
working-tree bench, which was being edited. In the first, all twelve runs ended BENCH PASS. In the
second, a few minutes later, latency ended BENCH FAIL on ``sector 177 (stream 29) guard latency 27
cycles, limit 26``, which the target does not count, and reset_both gave the same R3 message.
R3 is one of the rules behind the queue bound of survivor 2, so that result holds only
for traffic that keeps R3, and the sequence above must be explained before it is relied on.

The first simulator build fired the lane rule ``leftover changed without a beat`` 51 times in
one_stream. The leftover fields have no reset and stay X until the first beat in a four-state
simulator, and an X compared with ``==`` fails. The hold is now compared with ``===``, and the run
is clean.

What was not run
----------------

- the proofs of the whole miter for 1, 2 and 29 beyond the stopped runs above, and ``prove`` for 19
- E5 and E9 of the lane in simulation, because they are not in the checker
- the other eleven runs with the 25 test case in
