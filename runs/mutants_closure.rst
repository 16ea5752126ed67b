Mutant survivors
================

The whole sign-off on commit e3794e2 caught 22 of the 30 drawn mutants against the 26 needed, and 16
of the 20 in control logic against 14. Every survivor was rerun from its command in the mutant
folder, and the outputs of each run were compared cycle by cycle with the run without the mutant
(tready, the egress port, the AXI4-Lite port and scan_out). New cases went into the twelve runs of
the main testbench, with no other seed, no kept module and no change to the RTL.

Cases added
-----------

- A first-beat wait check in the workload, latency and one_stream runs: a first beat that cannot
  complete a sector, and whose next beat cannot either, is taken after at most two idle edges,
  unless a command comes just before it or it follows a block of its own stream within two cycles
  (the specification, section Classification of a first beat). It caught 25 on the RTL of e3794e2.
  With the new first-beat timing the same-stream exemption became necessary, and 25 survives again,
  because its extra wait falls only on first beats right behind a block of their own stream.
- A back-to-back check in the latency run: three short blocks on stream 3 that end two bytes short
  of a sector end must have their body beats taken in consecutive cycles. It catches 30, which holds
  the third beat one cycle (``3 beats of a 84-byte block on stream 3 that completes no sector took 4
  cycles``).
- Checks of the egress and AXI4-Lite outputs while their valid is low, in every cycle of every run
  (the interface description). They caught no survivor.

Results
-------

=========================================  ===========  ===========  =========================
draw                                       e3794e2      f05846f      59e28bf (release run)
=========================================  ===========  ===========  =========================
all modules, caught of 30 (26 needed)      22           23           see run record
                                                                     "Release 1.0"
control logic, caught of 20 (14 needed)    16           16           see run record
                                                                     "Release 1.0"
=========================================  ===========  ===========  =========================

On the draw of the RTL after the pacing changes, survivor 20 (op 3 of the command decode) was set
aside by the sign-off command and redrawn. A sweep of all 150 mutant slots over the twelve runs, on
a rebuild of that draw with the bench of commit a925281, caught 112 against 111 before, with only 30
added and nothing lost.

Survivors
---------

=====  ============================================  ==================================================
#      place                                         finding
=====  ============================================  ==================================================
1      left_valid reset value                        cannot be reached: a block on a stream without a
                                                     SETUP is dropped, and the SETUP clears left_valid
25     block-start hold (done-row compare)           changes only tready, by one cycle on a first beat
                                                     right behind a block of its own stream, which the
                                                     specification allows
2      trailer queue entry 2                         no output changes; the third entry fills only if
                                                     closes come faster than pacing lets them
19     lane row-hazard capture                       no output changes
29     trailer bit 388                               no output changes
34     lane parity in the leftover compare           no output changes
95     block parity (control)                        tready rises earlier on body beats; data correct
91,    lane stream match, lane select, busy-stream   no output changes
99,    compare (control)
101
=====  ============================================  ==================================================

For 19 and 34, pacing holds the egress to 40 beats against a buffer of 128, so the lane never backs
up behind the write path, and a write into a row that the lane has not read yet is always covered by
the capture or the hazard hold. For 2, closes come at most about one in 16 cycles. These are
arguments from reading and from the probes below, not proofs.

Probes tried that caught nothing and were not kept: 448-byte blocks back to back on one stream, on
and off the 32-byte grid; a flush or a zero-fill close right after a completed sector, followed by
more blocks of that stream; a close on slot 3 while the lane reads another stream's sector; sixteen
streams of 4-byte blocks with and without egress backpressure; completing and just-short blocks on
the first to third beat with the egress stopped at 16 owed beats; appends right after a close with
gaps of 0 to 15 cycles.

The twelve Verilator runs take about 0.7 s together, and the new cases add under 0.01 s.
