ECO 1 testbench cases
=====================

ECO 1 gives ID bits 15:8 the read-only field revision, which reads 1, and relies on the released
rule that a first beat with any of tuser[127:115] set is a descriptor error. The testbench patch of
the ECO, which the ECO's source stage applies with the RTL patch, makes the bench expect revision 1
and adds the cases of the design review, section ECO 1, inside the twelve runs. No new test name was
added. The model was left as it is, because it already drops a block with a reserved bit set and
leaves every stream unchanged.

What was added
--------------

============  ===================================================================================
run           added
============  ===================================================================================
every run     ID bits 31:8 must read 0xCB0101 at power-up, and every later ID read must give
              {0xCB01, 1, NUM_STREAMS}, so 0xCB010140 at 64 streams
errors        each of bits 115 to 127 alone and all 13 together (14 one-beat blocks), ERR_DESC
              read before, after each block and after a clear; reserved bits with L = 0, L = 5000,
              a disabled stream and a stream out of range; dropped short and long blocks with a bad
              guard; six beats of a dropped block in six cycles; the count held back with its tlast
              beat; reads and clears 0 to 11 cycles ahead of a dropped block; ID at byte offsets
              after writes of all ones; a dropped block between two blocks of one stream; the
              worked example of stream 5 with dropped blocks at (440, 1) and (20, 3); dropped
              blocks around FLUSH, SETUP and DISABLE; the zero-fill hold after a dropped block
              with L = 1000 (recorded); at the end, ID and the ten addresses one word-address bit
              away from it
latency       dropped blocks while owed at (20, 3), at f = 400, between two blocks of one stream
              and on a clear stream with tready low; a dropped block at (440, 1) with e <= 10 and
              the closing block behind it; closing blocks at f = 447 and (12, 3) right behind a
              three-beat dropped block
small_blocks  a dropped block between a4 and b4 of the last two-stream round, after the window
reset_core    a core reset inside a dropped block and its last two beats after it; a reset right
              after a dropped tlast; an ID read offered in a reset; an ID read accepted just before
              a reset (recorded)
reset_lite    a lite reset inside a dropped block
reset_both    ID after every pair of resets
============  ===================================================================================

The P5 block of the small_blocks run comes after the two-stream window has closed, so that the
window and its FIGURE line stay as they were. The new cases of the errors and latency runs sit in
tasks and initial blocks of their own. With them inside the runs' own tasks, the errors run became
one routine of 79,565 lines of C++ in the Verilator build, and the bench check took 306 s against
125 s for the release bench. Split off, the largest routine has 43,827 lines (43,323 in the release
bench) and the check takes 121 s. The new initial blocks stand after all the others, because placed
among them they moved the random streams of the runs behind them.

Two cases failed at first on the bench, not on the design. Six beats of a dropped block took seven
cycles on stream 3 at n = 3, because a first beat taken unseen on a risky stream counts as completing
for one cycle, and a good block there has the same gap. The case now runs on a stream at (0, 0) with
no stream at risk. A dropped block offered when the ports showed e = 10 found tready low, because the
scheduler sees a sent beat one cycle late. That case now starts at e <= 8.

The sign-off's mutant check on the ECO configuration left a survivor in the ID decode of the control
port. With word-address bit 5 stuck at 0 in that decode, ID would also answer at byte address 0x080,
which no run read. The errors run now ends with a read of ID and of the ten addresses that differ from
it in exactly one bit of the word address (0x004, 0x008, 0x010 and so on to 0x800). Each read must be
answered OKAY with the value that the register table and the model give. STATUS, CMD, SETUP_APPTAG
and ERR_GUARD sit at the first four, and the other six decode to no register and must read 0. The
reads come after every other case of the run in an initial block of their own, so no random stream
of the run moves.

Results
-------

The twelve runs on the patched bench and RTL (``make eco1-sim``) against the release bench on the
release RTL (``make sim``). Times are wall times of the make command, build included.

==================  =============  =============  =================  =================
run                 time (s),      time (s),      sectors checked    guard latency
                    release        ECO 1          release / ECO 1    release / ECO 1
==================  =============  =============  =================  =================
workload            1.06           1.45           339 / 339          25 / 25
small_blocks        0.87           1.17           183 / 184          26 / 25
backpressure        1.00           1.40           257 / 257          not measured
latency             0.90           1.26           191 / 211          25 / 25
one_stream          1.00           1.43           357 / 357          26 / 26
flush               0.87           1.21           113 / 113          25 / 25
errors              0.77           1.14           40 / 51            24 / 24
reset_core          0.80           1.10           82 / 90            25 / 25
reset_lite          0.68           1.14           73 / 86            24 / 24
reset_both          0.72           1.20           49 / 49            25 / 25
random, seed 1      0.84           1.47           220 / 220          25 / 25
random, seed 2      0.77           1.36           220 / 220          25 / 25
==================  =============  =============  =================  =================

Every run ends with BENCH PASS and no error. The sign-off bench check on the ECO's configuration
(``make eco1-bench THREADS=4``) passed 16 of 16 items:

``PASS  bench        16 of 16 items passed, 121 s``

With the ID reads added, the twelve runs were run again. They gave the same sectors, guard latencies
and figures as in the tables here, the errors run took 1.17 s, and the bench check passed again:

``PASS  bench        16 of 16 items passed, 119 s``

The twelve Verilator runs took 0.85 s together, against 0.67 s for the release bench
(``make bench THREADS=4``, whose check took 125 s).

==================================  ===========  ======
FIGURE (sign-off bench check)       release      ECO 1
==================================  ===========  ======
throughput_pct                      107.3        107.3
guard_latency_cycles (workload)     25           25
guard_latency_cycles, all runs      24 to 26     24 to 26
small_block_throughput_n2_pct       100.4        100.4
small_block_throughput_n4_pct       100.3        100.3
small_block_throughput_n8_pct       101.4        101.4
==================================  ===========  ======

What the runs printed
---------------------

::

  dropped block at n = 3 offered with 20 beats owed and tready 0, taken after 2 idle cycles
  two-beat dropped block at f = 400 offered with 20 beats owed, first beat after 0 idle cycles, second 2 cycles later
  closing block behind the dropped block offered with 7 beats owed, taken after 2 idle cycles
  dropped block at n = 3 between a4 and b4 offered with 20 beats owed, taken after 2 idle cycles
  b4 taken 16 cycles after a4 with a dropped block between them, 16 without
  ERR_DESC read started 0 to 11 cycles ahead of a dropped block: after after before before ...
  ERR_DESC after a clear started 0 to 11 cycles ahead of a dropped block: 0 0 1 1 1 1 1 1 1 1 1 1
  RECORD first beat after a one-beat dropped block with L = 1000 taken after 2 idle cycles, after its good twin 37
  RECORD ID read accepted one lite_clk cycle before a core reset: response 2, data 00000000

The design classifies a dropped block from the descriptor register and takes it two cycles after its
offer at any e, so the acceptance and throughput rules hold for it. It answers a cut ID read with
SLVERR and rdata 0, and it holds no first beat after a dropped block with L = 1000.

At 48 and 32 streams the errors and latency runs passed in a scratch build whose copy of the bench
sets NUM_STREAMS on the instance (the sign-off's testbench rules do not allow that in the bench
itself). ID read 0xCB010130 and 0xCB010120.

The new checks fail on a bad design
-----------------------------------

Each change below was made to the patched copy in build/eco1/src alone, run with
``make eco1-sim TEST=...``, and then undone.

=======================================  ============  =======================================================
change                                   run           first failing lines
=======================================  ============  =======================================================
revision 0 in the control port           errors        ``ID reads cb010040, expected cb0101 and a legal stream
                                                       count``, then ``read of 000 (ID): expected cb010140
                                                       actual cb010040``
classification without reserved bits     latency       ``dropped block at n = 3 taken after 11 idle cycles with
                                                       20 beats owed, expected 2``, then ``ingress beat 1 of a
                                                       block on stream 11 not accepted`` (the two-beat case
                                                       hangs)
the same                                 small_blocks  ``dropped block between a4 and b4 offered with 20 beats
                                                       owed, taken after 15 idle cycles``, ``b4 taken 19 cycles
                                                       after a4 behind a dropped block, 16 without it``
the same                                 errors        ``ingress beat 3 of a block on stream 3 not accepted``
                                                       (the run ends at the hang)
decode without reserved bits             errors        ``sector 4 (stream 2) beat 0`` mismatch and ``egress beat
                                                       0 with no sector owed``, from the release's own
                                                       reserved-bit blocks
ID decode ignoring word-address bit 5    errors        ``read of 080 (word address bit 5 away from ID):
                                                       expected 00000000 actual cb010140``
=======================================  ============  =======================================================

Not checked
-----------

- C4, the counter at 0xFFFFFFFF, needs a force inside the design.
- The exact clk cycle of a read or clear against an increment (C2, C3) cannot be seen at the ports.
  The runs only show that both outcomes occur and that no clear is lost.
- That the readout lane is not started for a dropped 4,096-byte block at (440, 1) (D8) shows only as
  the absence of a sector.
- T1 is a static timing case.
- The failing demonstrations are scratch edits and are not kept as committed cases.
- The sign-off's mutant check on the ECO's configuration was run again with the ID reads in place
  (``signoff run signoff/cbp_packer_eco1.toml --only mutants``): 24 of 30 caught, with survivor 10
  among the caught and the six survivors of the release's draw left. Coverage and the gate
  simulations of the ECO run in its whole sign-off (run record "Release 1.1").
- ``make sim`` and ``make eco1-sim`` exit 0 on a run that ends with BENCH FAIL; the verdict is the
  BENCH PASS line, which the sign-off's bench check reads.
