========================
cbp_packer design review
========================

Each row is a failing case found against the specification, with its severity, the fix or the reason
for none, and the run that covers it. F1 to F9 were found before design work started, and F10 to F14
after the changes to pacing, stream state and the egress buffer. F15 to F18 are architecture changes
made while the RTL and the floorplan were built that change a fix or a budget. F19 to F23 were found by
reading the pacing, latency and throughput sections against the requirements after the first layout.

+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| id  | failing case                         | severity | fix                              | covered by               |
+=====+======================================+==========+==================================+==========================+
| F1  | Two streams hold 447 bytes and       | high     | Ingress paced on owed egress     | the latency run case     |
|     | one-beat blocks complete both within |          | beats, so a completing beat is   | (c), and                 |
|     | a few cycles. The second sector's    |          | accepted only while e <= 10.     | guard_latency_cycles in  |
|     | guard leaves 31 to 39 cycles after   |          |                                  | every run without        |
|     | its completing beat.                 |          |                                  | backpressure             |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F2  | One stream of 447-byte blocks needs  | high     | A write path for every aligned   | the workload run         |
|     | 28 cycles of a shared merge path per |          | beat and a separate readout      |                          |
|     | sector against 18 allowed            |          | lane, in different banks in each |                          |
|     | (throughput 64%).                    |          | cycle.                           |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F3  | Two short blocks back to back on one | high     | Stream state in flops and        | the one_stream run, the  |
|     | stream. The second reads the fill,   |          | updated at decode. The merge and | random run               |
|     | slot count and partial guard before  |          | the trailer builder forward      |                          |
|     | the first has written them.          |          | their last write.                |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F4  | A flushed sector, or one closed on   | high     | The readout lane zeroes bytes    | the flush and            |
|     | slot 3, carries stale slots and      |          | beyond the fill, and slots at or | small_blocks runs, with  |
|     | stale padding from an older sector   |          | above n are forced to zero.      | every run starting from  |
|     | or from unknown memory.              |          |                                  | random memory contents   |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F5  | After backpressure the egress writer | high     | Buffer written and read as beat  | the backpressure run     |
|     | and reader hit the same buffer macro |          | pairs across both macros, with a |                          |
|     | in every cycle and lose ten cycles   |          | four-beat read-ahead and a       |                          |
|     | or ten beats.                        |          | bypass.                          |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F6  | Small blocks close every sector on   | medium   | The figure takes the larger of   | the workload run, the    |
|     | slot 3, and the first throughput     |          | 16/14 B + 2 A and E.             | small_blocks run         |
|     | figure failed a design whose egress  |          |                                  |                          |
|     | is busy in every cycle.              |          |                                  |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F7  | A write's address is accepted and a  | medium   | The missing channel is accepted  | the reset_core run       |
|     | core reset starts before its data,   |          | and the write answered SLVERR    |                          |
|     | so the fabric waits out the reset    |          | without effect. A read in flight |                          |
|     | and the write lands on a fresh core. |          | gets SLVERR, and CORE_RESET      |                          |
|     |                                      |          | tells software.                  |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F8  | A flush after a close on slot 3      | medium   | A flush of a stream with n = 0   | the flush run            |
|     | sends an empty padding sector and    |          | sends nothing. There is no       |                          |
|     | shifts every later LBA of the        |          | in-band flush.                   |                          |
|     | stream.                              |          |                                  |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F9  | The latency table rotated the beat a | low      | Table recomputed. With the fill  | the latency run          |
|     | cycle before the fill was known.     |          | in flops the rotation is known   |                          |
|     |                                      |          | in the cycle after acceptance.   |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F10 | Flush commands served during long    | high     | A flush starts only while e <=   | the backpressure run     |
|     | egress backpressure push more        |          | 10, and flushes wait as          |                          |
|     | sectors into the egress buffer than  |          | per-stream pending bits.         |                          |
|     | it can hold.                         |          |                                  |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F11 | A sector closed by its fourth slot   | high     | The merged row is forwarded from | the latency run case (b) |
|     | in row 0 must merge that row first.  |          | the merge register to the        |                          |
|     | Reading it back from the store and   |          | readout lane, and the egress     |                          |
|     | through the buffer SRAMs puts beat 0 |          | bypasses its SRAMs when they are |                          |
|     | past cycle 11, and beat 15 misses 26 |          | empty.                           |                          |
|     | when 10 beats are owed.              |          |                                  |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F12 | With tready in a flop and the fill   | high     | Fill and slots in flops, and the | the latency run cases    |
|     | in memory, pacing could not tell     |          | offered descriptor classified    | (c) and (d)              |
|     | whether an offered beat completes a  |          | from a descriptor register, at   |                          |
|     | sector before accepting it.          |          | the cost of at most two idle     |                          |
|     |                                      |          | cycles.                          |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F13 | A block ends before its descriptor   | medium   | The block is zero-filled to L    | the errors run           |
|     | length, so its trailer and guard     |          | and placed, and the length error |                          |
|     | would describe bytes that never      |          | is counted.                      |                          |
|     | arrived.                             |          |                                  |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F14 | The ready rule lowers wready and     | medium   | The missing channel is exempt    | the reset_core run       |
|     | awready in a core reset, which       |          | from the ready rule.             |                          |
|     | blocks the missing channel of a      |          |                                  |                          |
|     | half-accepted write.                 |          |                                  |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F15 | The sector guard built from fragment | medium   | The sector guard is computed on  | every run, through the   |
|     | CRCs on both sides of each split     |          | the readout stream. The sector   | guard check of every     |
|     | needs a partial guard per stream (16 |          | combiner folds the CRC of each   | sector and block, and    |
|     | flops a stream, forwarded between    |          | payload row from the last bus    | the flush and            |
|     | back-to-back blocks) and a fold with |          | station, then the two trailer    | small_blocks runs for    |
|     | a variable shift on the decode path. |          | beats. The block guard is a      | padded sectors           |
|     |                                      |          | running CRC of the placed beats, |                          |
|     |                                      |          | compared with the descriptor's   |                          |
|     |                                      |          | guard scaled by the padding. The |                          |
|     |                                      |          | requirements' unit list names    |                          |
|     |                                      |          | fragment CRC engines on both     |                          |
|     |                                      |          | sides of a split. Ours compute   |                          |
|     |                                      |          | the CRC of whole 32-byte beats   |                          |
|     |                                      |          | only, and no beat is split for a |                          |
|     |                                      |          | CRC. No guard is kept per        |                          |
|     |                                      |          | stream.                          |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F16 | With two queue entries the port      | medium   | A queue of three entries with    | the workload run, the    |
|     | cannot take a beat while a block's   |          | its head in flops. Only a beat   | latency run              |
|     | first beat waits through its decode  |          | that cannot complete a sector    |                          |
|     | cycle, which costs a cycle for every |          | may use the third entry, so a    |                          |
|     | block.                               |          | completing beat has at most one  |                          |
|     |                                      |          | beat ahead of it and the latency |                          |
|     |                                      |          | table holds.                     |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F17 | At 64 streams the store field takes  | medium   | The context macros are stacked   | the floorplan stage's    |
|     | 183 um of the core's width, and      |          | under the west trailer macro in  | zone and macro checks    |
|     | context macros in the west zone      |          | the east, with their pins facing |                          |
|     | would take width that the west logic |          | west onto the central channel.   |                          |
|     | needs.                               |          | The west zone is 42.8 um wide    |                          |
|     |                                      |          | plus the west end of the central |                          |
|     |                                      |          | channel, and the floorplan stops |                          |
|     |                                      |          | below 30 um.                     |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F18 | The outline, the store margin and    | medium   | NUM_STREAMS = 64, with 22        | the sizing synthesis,    |
|     | the macro count assume 48 streams,   |          | macros. The outline is derived   | the floorplan stage, the |
|     | but the first synthesis puts 64      |          | again from the frozen design's   | floorplan and scan       |
|     | streams nearest the planned cell     |          | measured areas with scan flops,  | target check             |
|     | count.                               |          | which give a 315.36 x 157.68 um  |                          |
|     |                                      |          | core that the scan netlist fills |                          |
|     |                                      |          | to 51.6%. The first derivation,  |                          |
|     |                                      |          | without scan flops, gave 304.56  |                          |
|     |                                      |          | x 152.28 um at 52.0%, which the  |                          |
|     |                                      |          | frozen areas would fill to       |                          |
|     |                                      |          | 55.4%. The store has 32 spare    |                          |
|     |                                      |          | accesses a sector, and every     |                          |
|     |                                      |          | stream number in a descriptor or |                          |
|     |                                      |          | command is in range.             |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F19 | The close-risk flag misses a first   | high     | None in the RTL. The design did  | the latency run, two     |
|     | beat taken in the same cycle. At e = |          | not fail: the beat behind a      | directed cases           |
|     | 20 two 4-byte one-beat blocks arrive |          | taken last beat is treated as    |                          |
|     | on a stream at f = 8 with n = 2. The |          | possibly completing, so it waits |                          |
|     | first is taken unseen, and if the    |          | for e <= 10, and the closing     |                          |
|     | flag stays clear the second closes   |          | beat was taken at e = 9 in both  |                          |
|     | the sector on slot 3 with 19 beats   |          | forms. The specification now     |                          |
|     | owed and its guard leaves about 35   |          | says when tready may stay high.  |                          |
|     | cycles later. A 64-byte block at f = |          |                                  |                          |
|     | 400 whose second beat closes the     |          |                                  |                          |
|     | sector has the same gap.             |          |                                  |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F20 | The owed count goes negative under   | high     | The owed count is signed, from   | the latency run, cut-    |
|     | cut-through. At e = 0 a 64-byte      |          | -14 to 26, with signed compares, | through case             |
|     | block on a stream at f = 384 starts  |          | and assertions hold it in that   |                          |
|     | the readout lane at its decode, and  |          | range. Seen to fail before the   |                          |
|     | the source then holds tvalid low for |          | fix (the lane's first early row  |                          |
|     | 20 cycles, so e reaches -12 before   |          | wrapped the count and beat 1 was |                          |
|     | the sector is counted. The unsigned  |          | never taken).                    |                          |
|     | count wrapped, and the ingress       |          |                                  |                          |
|     | deadlocked.                          |          |                                  |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F21 | A zero fill closes two sectors. A    | high     | None in the RTL. The design did  | the latency run, two-    |
|     | one-beat block with L = 1000 on a    |          | not fail: after a tlast that may | sector fill case         |
|     | stream at f = 0 is filled with 968   |          | end a short block, first beats   |                          |
|     | zero bytes and closes sectors at the |          | wait until the scheduler is idle |                          |
|     | 13th and 27th fill beat. A closing   |          | with an empty queue, which is    |                          |
|     | block on another stream accepted     |          | after the last fill beat. The    |                          |
|     | after the first close would wait     |          | specification now says so.       |                          |
|     | behind the fill while the fill waits |          |                                  |                          |
|     | for e <= 10.                         |          |                                  |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F22 | The throughput rule cannot be met.   | medium   | The rule counts H, the cycles    | the small_blocks run,    |
|     | It leaves out the cycles in which    |          | the latency bound forbids (the   | three windows, and the   |
|     | the latency bound stops the ingress, |          | specification, section           | workload run             |
|     | so N streams of 4-byte blocks need E |          | Throughput budget). A register   |                          |
|     | = C, which no design reaches for N   |          | of one risk bit a stream feeds a |                          |
|     | >= 9. Measured by the corrected      |          | 64-way select of the offered     |                          |
|     | rule, the design gave 92.5, 95.8 and |          | stream into the tready flop, so  |                          |
|     | 97.1 at N = 2, 4 and 8, because a    |          | a first beat on a clear stream   |                          |
|     | waiting first beat was taken two     |          | is taken one cycle after it is   |                          |
|     | cycles after it was offered.         |          | offered. The figures are 100.4,  |                          |
|     |                                      |          | 100.3 and 101.4.                 |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+
| F23 | Two outlines in the documents. The   | low      | Zones, channel, station regions  | the floorplan and scan   |
|     | F18 row and the floorplan sections   |          | and pin spans measured again on  | target check, the        |
|     | gave a 304.56 x 152.28 um core and   |          | the frozen core from the final   | integration notes        |
|     | zones that match it, while the       |          | layout, and one outline stated   |                          |
|     | frozen core is 315.36 x 157.68 um.   |          | in every document.               |                          |
+-----+--------------------------------------+----------+----------------------------------+--------------------------+

Changes to earlier fixes
========================

- F5 is now fixed by the paired beat FIFO. Every buffer access uses both macros, so writes and reads
  can no longer clash on one macro, and the read-ahead and bypass keep the latency low.
- F3 and F12 moved the fill, slot count, enabled flag and flush-pending bit into flops, with a sector
  parity bit a stream for the row hazard. After F15 no partial guard is kept. The context macros keep
  only the next LBA and the application tag.
- F1 now rests on the three-entry queue of F16 with a flop tready, and on pacing flags in place of an
  adder on the ready path. F9's table rests on the readout lane starting at the decode of a block whose
  first or second beat closes a sector, and on the bypass at the egress.
- F6's figure is now taken by the rule of F22. Back-to-back one-beat blocks meet it by a small
  margin, 0.1 to 0.3 cycles a round at N = 2 and 4, because the scheduler starts an appended
  one-beat block at most every third cycle.

The checks of the first review that found no fault still hold: field widths, memory sizes and bank
addressing at 32, 48 and 64 streams, the CRC combination rule, the outline (the frozen 315.36 x
157.68 um core, which the scan netlist fills to 51.6%), the fit of the macros and channels in each
zone, pin counts against edge tracks, the port budgets and the SRAM read stage. IR drop and the SLVT
share could not be judged before layout and are left to sign-off.

ECO 1
=====

ECO 1 makes any set bit in tuser[127:115] of a first beat a descriptor error and adds the read-only
field revision in ID bits 15:8, with the value 1, so ID reads 0xCB010140 at 64 streams. The error
rule is already in the specification and the released RTL, so the ID field is the only change to the
RTL. We worked 34 cases against the specification and the interface description and ran every one
that the ports can show inside the twelve testbench runs. Cases are named by group: D for
descriptors, P for pacing, C for the counter, R for resets, I for ID and T for timing. The rows below
are the cases that showed a fault or an open point.

+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| id  | failing case                         | severity | fix                                  | covered by               |
+=====+======================================+==========+======================================+==========================+
| E1  | P3, P4 and P5. If the classification | high     | None in the RTL. The reserved bits   | the latency run, dropped |
|     | of a first beat ignored the reserved |          | enter the classification from the    | blocks at (20, 3) and at |
|     | bits, a dropped block on a stream at |          | descriptor register, off the path    | f = 400 while owed; the  |
|     | f >= 416 or n = 3 would be paced as  |          | from s_axis_tuser to the tready      | small_blocks run, a      |
|     | its good twin. It would wait for e   |          | flop, so a dropped block completes   | dropped block between a4 |
|     | <= 10, about ten cycles where the    |          | no sector. At e = 20 it was taken    | and b4 after the         |
|     | throughput budget allows two, and    |          | two cycles after its offer, and the  | two-stream window        |
|     | the two-stream round of 4-byte       |          | second beat of a two-beat one two    |                          |
|     | blocks would grow from 36 to about   |          | cycles after the first. With the     |                          |
|     | 39 cycles.                           |          | reserved-bit term removed from the   |                          |
|     |                                      |          | classification in a scratch copy,    |                          |
|     |                                      |          | the first beat at (20, 3) waited 11  |                          |
|     |                                      |          | cycles, the one between a4 and b4    |                          |
|     |                                      |          | waited 15, and b4 came 3 cycles      |                          |
|     |                                      |          | later.                               |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| E2  | T1. A 30 ps skew between the clk and | low      | None. The setup slack of the         | static timing of the ECO |
|     | lite_clk pins costs setup on the     |          | crossing paths is far above 30 ps    | layout, not a testbench  |
|     | crossing paths launched by the late  |          | (see the crossing report in the      | case                     |
|     | clock, besides the hold that the ECO |          | integration notes). The ECO's hold   |                          |
|     | covers.                              |          | margin of 10 + 30 ps covers both     |                          |
|     |                                      |          | directions.                          |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| E3  | R5. An ID read accepted one lite_clk | low      | The design answers SLVERR with rdata | the reset_core run,      |
|     | cycle before a core reset is         |          | 0, the specification's rule for any  | which records the answer |
|     | sampled, with its response not yet   |          | transfer in flight (the run prints   | and fails only on a      |
|     | presented. The interface lists only  |          | response 2, data 00000000). The      | third outcome            |
|     | reads of clk-domain registers among  |          | interface description should name    |                          |
|     | the transfers that a reset cuts.     |          | reads of lite-domain registers in    |                          |
|     |                                      |          | its table as well.                   |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| E4  | D9. A one-beat dropped block with L  | low      | The design starts no fill for a      | the errors run, recorded |
|     | = 1000 and full tkeep, then a first  |          | dropped block and holds no first     | only                     |
|     | beat on a clear stream. The ready    |          | beat. The next first beat was taken  |                          |
|     | rule holds first beats after a tlast |          | after 2 idle cycles, and after 37    |                          |
|     | that may end a short block until the |          | behind the good twin, whose fill     |                          |
|     | last fill beat, which a dropped      |          | closes two sectors. The              |                          |
|     | block never generates.               |          | specification should say that a      |                          |
|     |                                      |          | dropped block releases the hold once |                          |
|     |                                      |          | the scheduler is idle.               |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| E5  | P5. The specification does not say   | low      | None. No measured window holds a     | the small_blocks run     |
|     | how a dropped block counts in B and  |          | dropped block. The P5 block comes    |                          |
|     | A of a throughput window.            |          | after the two-stream window has      |                          |
|     |                                      |          | closed, so the small-block figures   |                          |
|     |                                      |          | stay at 100.4, 100.3 and 101.4.      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| E6  | C1. No bound is given from the tlast | low      | None. The testbench reads ERR_DESC   | the errors run           |
|     | handshake of a dropped block to its  |          | eight cycles after the tlast         |                          |
|     | count.                               |          | handshake with the ingress idle.     |                          |
|     |                                      |          | With the tlast beat held back for 50 |                          |
|     |                                      |          | cycles, the count read 0 during the  |                          |
|     |                                      |          | hold and 1 after it.                 |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+

The other cases came out as worked, in these runs:

+---------------+-----------------+------------------------------------------------------------------------------+
| cases         | run             | what is checked                                                              |
+===============+=================+==============================================================================+
| D1, D2, D3    | errors          | Each of bits 115 to 127 alone and all 13 together on stream 3 at (100, 1),   |
|               |                 | each taken in the cycle it is offered and counted once, with ERR_DESC read   |
|               |                 | before, after each block and after a clear. The stream stays at (100, 1). A  |
|               |                 | clean block and one whose body beat carries every reserved bit are placed    |
|               |                 | without error.                                                               |
+---------------+-----------------+------------------------------------------------------------------------------+
| D4, C5, D7    | errors          | Reserved bits with L = 0, with L = 5000, on a disabled stream and, below 64  |
|               |                 | streams, on a stream out of range, then short and long dropped blocks with a |
|               |                 | bad guard. Each counts 1 in ERR_DESC and nothing in ERR_GUARD or ERR_LENGTH. |
|               |                 | Six beats of a long dropped block are taken in six cycles.                   |
+---------------+-----------------+------------------------------------------------------------------------------+
| D5, P6        | errors, latency | A dropped block offered in the cycle after the tlast of its stream's block   |
|               |                 | and followed by a third block, at e = 0 and at e = 20. The flushed sector    |
|               |                 | equals the model's, which never places a dropped block, so the third block   |
|               |                 | is at offset 64 in slot 1.                                                   |
+---------------+-----------------+------------------------------------------------------------------------------+
| D6            | latency         | A one-beat dropped block on a clear stream, offered at e = 20 with tready    |
|               |                 | low, is taken one cycle after its offer, and no first beat is taken in the   |
|               |                 | cycle after it.                                                              |
+---------------+-----------------+------------------------------------------------------------------------------+
| D8, P1        | errors          | The worked example of stream 5 with dropped blocks of 4,096 and 20 bytes at  |
|               |                 | (440, 1) and of 4 bytes at (20, 3). The sectors and PIs are those of the     |
|               |                 | example.                                                                     |
+---------------+-----------------+------------------------------------------------------------------------------+
| D10, D11, D12 | errors          | Dropped blocks behind a FLUSH of their stream, before a FLUSH at (200, 2)    |
|               |                 | and at (0, 0), and in flight when DISABLE or SETUP is handed over.           |
+---------------+-----------------+------------------------------------------------------------------------------+
| P2, P7, P8    | latency         | A dropped block at (440, 1) is taken unseen at e <= 10, and the closing      |
|               |                 | block behind it two cycles after its offer. One-beat closing blocks at f =   |
|               |                 | 447 and at (12, 3) are taken in the cycle after a three-beat dropped block,  |
|               |                 | within the guard latency of 26.                                              |
+---------------+-----------------+------------------------------------------------------------------------------+
| C1            | errors          | ERR_DESC reads 0 while the tlast beat of a six-beat dropped block is held    |
|               |                 | back for 50 cycles, and 1 after it.                                          |
+---------------+-----------------+------------------------------------------------------------------------------+
| C2, C3        | errors          | Reads and clears started 0 to 11 cycles ahead of a one-beat dropped block. A |
|               |                 | read returns the count before or after it and a clear leaves 0 or 1, and     |
|               |                 | both outcomes occur. The exact cycle of the increment cannot be seen at the  |
|               |                 | ports.                                                                       |
+---------------+-----------------+------------------------------------------------------------------------------+
| C4            | none            | Saturation needs the counter forced inside the design, which the sign-off's  |
|               |                 | testbench rules do not allow.                                                |
+---------------+-----------------+------------------------------------------------------------------------------+
| R1, R2, R4    | reset_core      | A core reset after two beats of a dropped block, then its last two beats     |
|               |                 | (one count), a reset right after a dropped tlast (count 0), and an ID read   |
|               |                 | offered during a reset (OKAY with the ID).                                   |
+---------------+-----------------+------------------------------------------------------------------------------+
| R3            | reset_lite      | A lite reset inside a dropped block. ERR_DESC counts 1, the streams are      |
|               |                 | unchanged and ID reads as before.                                            |
+---------------+-----------------+------------------------------------------------------------------------------+
| R6, I1, I2    | reset_both,     | ID reads 0xCB010140 at 64 streams after power-up and after every reset, also |
|               | every run,      | at byte offsets 1 to 3 after writes of all ones. At 48 and 32 streams it     |
|               | errors          | reads 0xCB010130 and 0xCB010120 in a scratch build with the parameter set.   |
+---------------+-----------------+------------------------------------------------------------------------------+

P4 takes its stream at f = 400 with n = 1, since a fill of 400 needs one slot. The interface
description now states the error rule in the Formats row for bits 127:115, lists ID bits 15:8 as the
revision field and gives ID as 0xCB010140 at 64 streams. It also extends the core-reset rows to reads
of lite-domain registers (E3), and the specification says that a dropped block holds no first beat
behind it (E4).

Release 1.3: spare cells and ECO 2
==================================

Release 1.3 lays spare cell islands into the final layout of release 1.1 and then makes ECO 2 by
metal alone on that layout. ECO 2 adds STATUS bit 3 (ERROR, the OR of the three error counters) and
sets the ID revision to 2. The plan of the spare cells was reviewed before work started (S1 to S3).
ECO 2's change was then worked through against the specification and the interface description
alone, before its RTL patch was written (K1 to K10, in the order of the review).

+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| id  | failing case                         | severity | fix                                  | covered by               |
+=====+======================================+==========+======================================+==========================+
| S1  | ERROR is an OR of 96 counter bits,   | high     | The islands near the counters and    | the spare plan check     |
|     | which takes at least 32 four-input   |          | the read data registers are sized    | (demand rule), the ECO 2 |
|     | AND or OR cells. Islands spread      |          | from a synthesis of ECO 2's patch on | stage's report of the    |
|     | evenly at 1 to 2% of the cell area   |          | the spare types (35 AND4, 2 OR4 and  | spares it took, and the  |
|     | hold 3 to 7 of them, so gates would  |          | 17 others), with half as many again  | counters' increment      |
|     | come from 75 to 150 um away and load |          | for margin. The counters' increment  | slack before and after   |
|     | each counter bit with 13 to 26 fF.   |          | paths are reported before and after. | (run record "ECO 2")     |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| S2  | The pin channels keep their rows for | medium   | The 25 um rule holds outside the     | the spare plan check     |
|     | hold buffers, so a site at a         |          | channels. Islands are laid across    | and its failing case in  |
|     | channel's far end is 42 to 49 um     |          | each channel's mouth, and the        | CI, and the same check   |
|     | from any island, and a 25 um rule    |          | channels get their own figures of 45 | on the placed islands    |
|     | fails every legal plan.              |          | um (store banks) and 55 um (east     | after the spare stage    |
|     |                                      |          | macros, whose mouth is half filled   |                          |
|     |                                      |          | by egress logic). A buffer and an    |                          |
|     |                                      |          | inverter stand at mid-depth in each  |                          |
|     |                                      |          | channel.                             |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| S3  | A spare flop with a tied clock pin   | medium   | Each spare flop joins an ungated     | sign-off's constrained   |
|     | is an unclocked register, which the  |          | leaf of clk, or of lite_clk beside   | and clocks checks on the |
|     | floorplan check and sign-off refuse, |          | the AXI4-Lite registers, with D, SI  | spare layout, its frozen |
|     | and a later change would have to     |          | and SE tied low. It stands beside a  | table (the 82 new sinks  |
|     | move the clock pin and so the tree's |          | sink of that leaf, and a leaf takes  | listed), the clock       |
|     | sinks.                               |          | at most two. The tree is measured    | report and the crossing  |
|     |                                      |          | again on the spare layout.           | tolerance                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| K1  | A STATUS read whose sample falls in  | medium   | Bit 3 is formed from the counters    | the errors run (12 reads |
|     | the clk cycle of a counter's         |          | and captured by the read data        | from 4 cycles before to  |
|     | increment from 0. Nothing said       |          | register at the edge that captures   | 7 after a dropped block, |
|     | whether bit 3 shows 0 or 1.          |          | bits 1 and 2, so it shows the value  | either value allowed);   |
|     |                                      |          | before the increment. The interface  | the exact cycle is not   |
|     |                                      |          | description now says so.             | visible at the ports     |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| K2  | A write to ERR_GUARD, ERR_DESC or    | medium   | The interface description treats     | the errors run: clears   |
|     | ERR_LENGTH against a STATUS read.    |          | them as one register for the access  | of one of two non-zero   |
|     | The access rules spoke of one        |          | rules. One transfer runs at a time,  | counters (bit 3 stays 1) |
|     | register only.                       |          | so a read never samples in the cycle | and of the last one      |
|     |                                      |          | of a clear.                          | (bit 3 falls)            |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| K3  | After a core reset every stream is   | medium   | The interface description says that  | the reset_core run: 1    |
|     | disabled, so a block sent before a   |          | ERROR is 0 after a core reset and    | for the first error      |
|     | SETUP is a descriptor error, and the |          | rises with the first error counted   | after a core reset, 0    |
|     | first STATUS read may show 0x9.      |          | after it.                            | after a reset right      |
|     |                                      |          |                                      | behind a dropped tlast   |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| K4  | ERROR held in the lite domain would  | medium   | Bit 3 is formed in the clk domain    | the reset_lite run: a    |
|     | be cleared by a lite reset alone     |          | and holds no state of its own.       | lite reset alone with    |
|     | while a counter is not 0.            |          |                                      | ERR_DESC = 1 leaves      |
|     |                                      |          |                                      | ERROR at 1               |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| K5  | The register table had no row for    | low      | Row added: RO, reset 0.              | every run's STATUS reads |
|     | bit 3.                               |          |                                      | against the model        |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| K6  | A STATUS read cut by a core reset:   | low      | The list of clk-domain reads under   | the reset_core run: a    |
|     | the transfers that a reset cuts      |          | "Transfers cut by a reset" now names | read cut by a core reset |
|     | named STATUS bits 1 and 2 only.      |          | bits 1 to 3.                         | answers SLVERR with 0    |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| K7  | A write of 1 to bit 3 might be taken | low      | The interface description says that  | the errors run: a write  |
|     | to clear the counters, as bit 0 and  |          | writes to bit 3 are ignored.         | of 0x8 to STATUS leaves  |
|     | the counters clear on writes.        |          |                                      | ERROR and ERR_GUARD      |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| K8  | The interface description still gave | medium   | Revision 2 and 0xCB010240 at 64      | every run's ID read at   |
|     | revision 1 and 0xCB010140.           |          | streams.                             | power-up, the errors run |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| K9  | The new path from the counters to    | low      | The specification names it among the | the crossing tolerance   |
|     | the read data register crosses from  |          | transfers that keep 30 ps of hold    | of ECO 2's layout        |
|     | clk to lite_clk and must keep the    |          | slack beyond the uncertainty.        | (``make eco2-checks``)   |
|     | 30 ps of hold margin.                |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| K10 | Saturation at 0xFFFFFFFF, an error   | none     | The existing rules settle them. Bit  | saturation is not run    |
|     | counted as a core reset takes        |          | 3 stays 1 at saturation, an          | (C4 above); the others   |
|     | effect, a block with both a length   |          | increment lost to the reset leaves   | in the reset_core and    |
|     | and a guard error.                   |          | 0, and a read between the two counts | errors runs              |
|     |                                      |          | shows 1.                             |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+

Release 1.4: ECO 3, the guard latency fault
===========================================

Release 1.4 fixes the guard latency fault that the seeded draw of release 1.3.1 found (run record
"Random draw") by ECO 3, a metal-only change of ECO 2's layout. The plan review of the release
raised L1 to L5. The first form of the fix (a partial-row read waits while the lane's first unread
row is in its bank) was then worked through by hand before any RTL, against the requirements, the
specification's sections on the store, pacing, the ready decision and the latency and throughput
budgets, and the fault's record (M1 to M5). The directed cases of the ECO bench, written from the
specification and the fix, found one more fault in the reviewed form (M6), the layout's timing
asked for one change of form (M7), and the formal model of the guard latency at 64 streams found a
last case that the release RTL shares (M8).

+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| id  | failing case                         | severity | fix                                  | covered by               |
+=====+======================================+==========+======================================+==========================+
| L1  | A hold of one cycle: the next block  | high     | The condition is judged in every     | the latency run's cases  |
|     | reaches the head at cycle 3, where   |          | cycle from the lane's view flops.    | with the next block at   |
|     | the token's bank 0 write blocks it   |          | The exemption that L1 asks for       | the head in cycles 3 to  |
|     | anyway, and a one-cycle hold spent   |          | became unneeded (M1): the hold now   | 7 (27 cycles on ECO 2's  |
|     | there releases the read into bank 0  |          | concerns row 0 alone, and a leftover | RTL in cycles 3 and 4,   |
|     | at cycle 5, so X = 12 again.         |          | that ends a sector is written first  | at most 26 on ECO 3's)   |
|     |                                      |          | (M6).                                |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| L2  | A proof at 16 streams has one bank,  | high     | Formal runs at 64 streams with the   | run record "ECO 3",      |
|     | so the three-use case is reachable   |          | streams in use restricted by         | section "Formal"         |
|     | there for another reason; without    |          | assumption, and the property names   |                          |
|     | the ingress port and aligner the     |          | each row's deadline.                 |                          |
|     | proof fails on traces the port       |          |                                      |                          |
|     | cannot make.                         |          |                                      |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| L3  | Setup, not hold, limits the          | medium   | The lane's term comes from its view  | the ECO 3 stage's paths  |
|     | metal-only change: the condition     |          | flops alone (no bank compare, M7),   | at global route and      |
|     | joins the block start, which drives  |          | no new flop, and enters the block    | after routing (run       |
|     | the stream gates, the token and the  |          | start's OR on its input with time to | record "ECO 3"), and     |
|     | queue pop in the tightest stage.     |          | spare, ahead of the buffer tree.     | sign-off's slack check   |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| L4  | Regenerating the spare plan from the | medium   | The plan is kept. The header's area  | run record "Spare        |
|     | 58-cell demand moves the spare       |          | comes from a run with the LVT cell   | cells"; ECO 2's final    |
|     | layout and every later DEF.          |          | LEF alone (121.3 um2 of SLVT cells   | DEF rebuilds to its      |
|     |                                      |          | left out).                           | recorded hash            |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| L5  | Checks that could not fail: the      | medium   | The pending rows of the fault name   | signoff/pending; the ECO |
|     | coverage glob also matched ECO 3, a  |          | the five configurations that keep    | bench's cases fail on    |
|     | counter of the hold asserts nothing, |          | it. Every new case is checked at the | ECO 2's RTL and run on   |
|     | seed 2 no longer reaches the         |          | ports and fails on ECO 2's RTL where | ECO 3's netlists; the    |
|     | conflict, and a probe does not exist |          | the fault can show, and the formal   | formal cover of the hold |
|     | in the routed netlist.               |          | set covers the hold firing.          |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| M1  | Two banks (32 streams): an advance   | high     | The read waits only while the lane's | the small_blocks and     |
|     | of two keeps the lane's view in one  |          | first unread row is row 0 of its     | workload runs (100.4,    |
|     | bank, so a read behind it would wait |          | sector. Row 0 alone sets X, and a    | 100.3, 101.4 and 107.2,  |
|     | out a whole sector, and throughput   |          | later row delayed one cycle is       | as on ECO 2's RTL)       |
|     | falls to about 78.                   |          | absorbed by the lane's read-ahead.   |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| M2  | The bound on the wait was left open, | medium   | The specification gives the bound    | the small_blocks and     |
|     | and the 2 A allowance is spent.      |          | per closing sector (three cycles)    | workload runs            |
|     |                                      |          | and shows that it falls in cycles in |                          |
|     |                                      |          | which the egress is busy.            |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| M3  | The exemption compared row numbers   | low      | No exemption is left (M1, M6).       | the latency run's        |
|     | only.                                |          |                                      | leftover cases           |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| M4  | The fix note's walkthrough was one   | low      | The specification's case (e) gives   | the latency run's case   |
|     | cycle out (rows 1 to 3 are read      |          | the cycles, with X = 11 and no       | with the head in cycle 3 |
|     | ahead at cycles 3 and 4).            |          | margin.                              |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| M5  | A block whose own first or second    | low      | With the hold on row 0 alone, the    | the latency run; the     |
|     | beat closes a sector could be held   |          | sector before it has long read its   | random runs              |
|     | by the sector before it.             |          | row 0 when e <= 10 lets the block's  |                          |
|     |                                      |          | completing beat in.                  |                          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| M6  | A closing beat that spills its last  | high     | A leftover that ends a closing       | the latency run's cases  |
|     | bytes into the next row leaves an    |          | sector is written ahead of a block   | "closing sector ending   |
|     | urgent leftover, which the next      |          | that starts with a partial-row read  | in its leftover row 1"   |
|     | block writes only after its read.    |          | (one cycle earlier than before), and | (27 and 28 cycles on the |
|     | Holding that read held the leftover  |          | the read waits meanwhile.            | reviewed form, 27 on ECO |
|     | too: 27 and 28 cycles.               |          |                                      | 2's RTL behind a second  |
|     |                                      |          |                                      | leftover)                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| M7  | The bank compare needs the late      | medium   | The lane's term leaves the bank out. | the ECO 3 stage's        |
|     | stream select, so the lane's term    |          | A read into another bank then waits  | attempts (run record     |
|     | arrived as late as the token's       |          | too, within the same three cycles.   | "ECO 3"); the            |
|     | conflict and cost 12 ps of setup.    |          |                                      | small_blocks and         |
|     |                                      |          |                                      | workload runs            |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
| M8  | Blocks with a descriptor error at    | high     | An idle scheduler with a block at    | make                     |
|     | the head of an idle scheduler: each  |          | the head writes a closing sector's   | formal-latency-replay    |
|     | is popped in a cycle that writes     |          | leftover in that cycle whatever the  | (the solver's traces     |
|     | nothing, so a closing sector's       |          | block is, as the specification's     | fail on the release RTL  |
|     | leftover waits behind them and its   |          | "drops a block" asks; a descriptor   | and meet the deadlines   |
|     | row 1 leaves late (27 cycles, on the |          | error is dropped beside the write.   | on ECO 3's); the latency |
|     | release RTL too).                    |          |                                      | run's dropped-block      |
|     |                                      |          |                                      | cases, which pass on     |
|     |                                      |          |                                      | both                     |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------+
