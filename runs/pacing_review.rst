Pacing review cases and the waiting first beat
==============================================

A reading of the pacing, latency and throughput sections against the requirements gave three cases
in the ingress logic and a throughput rule that no design could meet (design review, F19 to F22).
Each case was first run on the RTL of commit 2198f89, in scratch stimulus and then as directed cases
in the latency run, and the RTL was changed only where a case failed or the throughput figure
missed.

Cases
-----

========================================  ===================================  =========================
case                                      RTL of 2198f89                       after
========================================  ===================================  =========================
F19 close-risk flag, one-beat blocks and  passes: the closing beat is taken    unchanged
64-byte block at f = 400, e = 11 to 25    at e = 9
F20 cut-through at f = 384, tvalid low    fails: ingress hangs, the owed count passes, lowest owed -12
for 5 to 30 cycles                        wraps below 0
F21 zero fill closing two sectors         passes: the stream-7 block waits 45  unchanged
                                          cycles, latency 23
========================================  ===================================  =========================

For F20 the Verilator bench stopped at 8,695 ns on the scheduler's assertion that no beat is reported
sent while nothing is owed, as the lane's first early row left. In the simulator the seven-bit count
wrapped and beat 1 of the stream-4 block was never taken. The count is now signed, from -14 to 26,
with signed compares, and the scheduler's assertions hold it in that range. Both bounds were seen to
fire on scratch copies with the pacing limit moved to 20 and with each sent beat counted twice.

Throughput
----------

The small-block windows by the corrected rule (the specification, section Throughput budget), from
the testbench's small_blocks run:

==========================  ============  ==============================
window                      RTL 2198f89   RTL fe52110 (commit 75319c2)
==========================  ============  ==============================
4-byte blocks, 2 streams    92.5          100.4
4-byte blocks, 4 streams    95.8          100.3
4-byte blocks, 8 streams    97.1          101.4
workload run                101.2 (old    107.3
                            rule)
==========================  ============  ==============================

A waiting first beat was classified from the descriptor register and taken two cycles after it was
offered. The ingress port now keeps one risk bit a stream (f >= 416, n = 3, or an unstarted block of
the stream in the queue), loaded a cycle ahead, and only a 64-way select of that register follows
s_axis_tuser into the tready flop. A first beat on a clear stream is taken one cycle after it is
offered. Selecting the live stream state instead missed the port path after placement; four
versions of it read -118.0, -91.9, -8.3 and +0.1 ps before the lookup was registered.

====================================================  ==============  ==============
figure                                                RTL 2198f89     RTL fe52110
====================================================  ==============  ==============
standard cells after synthesis                        44,304          44,176
SLVT share                                            4.5%            4.8%
s_axis_tuser to the tready flop, SS, after placement  +25.9 ps        +16.6 ps
guard latency, 150 random seeds in the simulator      26              26 (seed 11)
====================================================  ==============  ==============

The port-path figures come from a timing script run on the placed database of a scratch build, and
the routed figures are those of the whole sign-off (run record "Release 1.0").

What was not done
-----------------

- N = 2 and N = 4 meet the rule by 0.1 and 0.3 cycles a round. The scheduler starts an appended
  one-beat block at most every third cycle, because the partial-row read of row 0 cannot follow the
  previous block's write in the same bank. That limit was left as it is.
- A first beat on a stream at f >= 416 or n = 3 still goes through the descriptor register, whatever
  its length, and costs two cycles.
- The first-beat wait check that the mutant work added failed one_stream on the new RTL, where a
  first beat right behind a block of its own stream waits until that block has started. The check
  now exempts that case, and with its limit set to one idle edge it still fails in all three runs
  where it is on.
