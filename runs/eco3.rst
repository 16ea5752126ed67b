ECO 3
=====

ECO 3 fixes the guard latency fault of releases 1.0 to 1.3 (run record "Random draw") by a metal-only
change of ECO 2's routed layout (``build/eco2/flow/6_final.odb``, run record "ECO 2"). It takes free
spares for its new logic, rewires them and routes only what changed. No cell is added, removed, moved
or resized. The earlier configurations' files are unchanged, so make still rebuilds ECO 2's layout,
and the ECO works on copies. The figures below come from ``make eco3`` on the files of commit 06b967d,
whose final DEF the clean-checkout run of release 1.4 rebuilt to the same hash (run record "Release
1.4", which gives ECO 3's sign-off, own checks and routed-netlist guard latencies), unless a section
names another run.

The change
----------

=============================  ===========================================================================
file                           change
=============================  ===========================================================================
``eco/rtl3.patch``             after ``eco/rtl2.patch``: a block whose first beat needs a partial-row read
                               starts only when the token register holds no write to the read's bank, the
                               readout lane's view shows no unread row 0 with a buffer slot, and no
                               leftover that ends a closing sector is ready to be written. An idle
                               scheduler with a block at the head writes such a leftover in that cycle,
                               ahead of a read and beside the drop of a block with a descriptor error.
                               ID bits 15:8 read 3, so ID reads 0xCB010340. No register is added.
``eco/bench3.patch``           after ``eco/bench2.patch``: ID 0xCB010340, and a third part of the latency
                               run with directed cases, all checked at the ports (below).
``eco/eco3_lines.txt``         the patch lines against ECO 2's routed netlist (below).
=============================  ===========================================================================

The specification's sections "Store", "Latency budget" (case (e)) and "Throughput budget" and the
interface description give the rule, the worst case and the revision. The reference model carries no
store or cycle timing, so it needs no change: it checks every beat and guard of every run, the held
blocks' among them.

Cause and worst case
--------------------

A closing sector's beat 0 leaves six cycles after the lane reads its row 0, and the budget of the
specification's section "Latency budget" leaves X <= 11, so row 0 must be read by cycle 5 after the
completing beat's acceptance. Between the decode (cycle 1) and that read, these can take row 0's bank
(bank 0 at 64 streams, which holds row 0 of every stream and rows 4, 8 and 12):

- a token write: the closing beat's own row, written two cycles after its issue (cycle 4);
- a leftover write: the previous block's leftover, flushed at the closing block's decode (cycle 3);
- a partial-row read: the next block's read, which takes the store one cycle after its issue;
- flush and zero-fill writes, which the scheduler issues only without a block at the head or in the
  closing block itself (a fill beat after the completing one writes the next sector's rows, whose
  row 0 the lane captures from the write);
- commands, which take no bank;
- the lane's own other rows, which never come before row 0 on port 0;
- the registered early push, which starts the lane's reads in cycle 3.

The writes cannot wait. Release 1.3.1's RTL let the next block's read take bank 0 in cycle 5 after
the two writes, so row 0 was read in cycle 6 and X = 12. The formal worst case is in section
"Formal".

Directed cases
--------------

The latency run's third part, from ``eco/bench3.patch``, builds each case from stream set-ups and
blocks, checks at the ports that nothing is owed when the closing block is offered and that the next
block's first beat is taken in the cycle that the case names, and prints the closing sector's guard
latency. The model checks the held blocks' beats and guards, and the streams are flushed afterwards,
so their sectors are read out and compared. Guard latency of the closing sector, in cycles (limit 26):

=====================================================================  ============  ============
case                                                                   ECO 2's RTL   ECO 3's RTL
=====================================================================  ============  ============
row 0 behind three bank 0 accesses (release 1.3.1's case)              27            26
next block at the queue head in cycle 3                                27            26
next block at the queue head in cycle 4                                27            26
next block at the queue head in cycles 5, 6 and 7                      26            26
a read into bank 1 (row 1 waits)                                       26            26
a read into bank 2 and into bank 3                                     25            25
closing sector ending in its own leftover row, read into that bank     25            24
closing sector ending in its leftover row 1, read into bank 0, bank 1  26, 25        24, 24
the same, behind another stream's leftover in row 4                    27            25
=====================================================================  ============  ============

The cycle in which the next block reaches the head is two cycles after its first beat is offered: the
beat is offered in cycle gap + 1 with tready low, taken a cycle later and at the head in cycle gap + 3.
Cycle 3 is the earliest, because the closing beat holds the head until its issue in cycle 2. On ECO 2's
RTL the latency run fails with four ERROR lines (27 cycles), and every run fails on the ID. On ECO 3's
RTL all twelve runs pass in both simulators. The bank 1 to 3 cases and the cases in cycles 5 to 7
cannot fail on ECO 2's RTL, since only row 0 has no slack; they are kept because the fix acts in them.

The bench's random run with seeds 3 to 22 (not part of the bench) gave no error on ECO 3's RTL, at most
26 cycles.

Functional patch
----------------

``make eco3-spare-synth`` synthesizes the triply patched copy on the spare types. The block start's
conditions (IDLE, a valid head without a descriptor error, a partial-row read) hold together on too
few of ``scripts/eco_patch``'s random patterns to be matched by sampling, so the patch lines are
written by hand in ``eco/eco3_lines.txt`` against ECO 2's routed netlist, and the script builds the
new terms from start nets, checks the start nets that the lines name and verifies the whole patch on
patterns of another seed. The RTL keeps the terms as nets of their own (``read_token_busy``,
``read_wait``, ``read_left_first``, ``idle_head`` and ``left_flush_plan``) for this.

==========================  =================================================================
start net                   role
==========================  =================================================================
``_018454_`` (AND3)         c, the token's bank conflict (``holds`` check against
                            ``read_token_busy``)
``_018455_`` (AO22x2)       N1 = A1 A2 + c B2, into the OR2x6 ``_051741_`` that heads the
                            block start's buffer tree, and into ``_076169_``
``_018512_`` (OR3)          M, the OR2x6's other input, and input A of the OR3 ``_052683_``
                            (M + A1 + c, which the token's read flop loads inverted)
``net2174``                 B2
``_019470_`` (AO32x2)       the plan's leftover flush (``holds`` check against
                            ``left_flush_plan``)
==========================  =================================================================

c and N1 lie on the tightest block start path, into ``beat_blocked`` (+53.4 ps at SS before the
change, sign-off parasitics), while M has +92.5 ps, the OR3 +148.3 ps and ``_076169_`` +185.8 ps. So
c stays as it is, and the lane's term W (``read_wait``) enters on the other side: the OR2x6 takes
M + W B2, the OR3 takes M + W, and ``_076169_`` takes N1 + W B2. Together they give every load of c
the function of c + W. The plan's flush takes an OR with the idle head and the leftover's term
(``idle_head`` and ``read_left_first``). An OR with an AND term is one AO22 spare whose second
pair of inputs both take the OR's other net. A first draft tied that pair high to the islands' TIEHI
cells instead, which had no connection before, and sign-off's frozen check counted those three cells
as added.

``tools/equiv`` proves the netlist of each attempt below equal to the triply patched RTL, register by
register, and sign-off's equivalence check proves the final one. A ``holds`` line that names the
wrong start net stops the script (``start net net2174 does not hold u_core.u_scheduler.read_decode``,
seen on a draft).

Attempts
--------

Each attempt was judged at global route (``make eco3-global``, global-route parasitics on the changed
nets) before the detailed router ran.

======================================================  ==============  ===============================
attempt                                                 SS setup, GR    worst path
======================================================  ==============  ===============================
1. splice after c: every load of c takes c + L from     -12.2 ps        ``hot[11]`` ... c, INVx1, OAI21x1
   synthesis on the spare types (INV and OAI21), L      (one ending)    (+34.8 ps), AO22x2, OR2x6, ...
   with the bank compare                                                ``beat_blocked``
2. L without the bank compare, entered on M and N1      -6.6 ps         ``hot[11]`` ... B2, NAND2x1,
   by NAND2 pairs                                                       NAND2x1 (+62.5 ps), OR2x6, ...
                                                                        ``beat_blocked``
2b. the same, and 26 of the 31 loads of the start       -8.5 ps         the same, through the next
   tree's inverter ``rebuffer3621`` moved to a spare                    branch of the start tree
   INVx2                                                                (``rebuffer4480``)
3. one AO22 for each OR (a tied input in the first      +8.0 ps at GR,  ``hot[4]`` ... B2, AO22x1,
   draft), spares placed by the start cell that they    +25.3 ps after  OR2x6, ... ``beat_blocked``
   feed, and the leftover flush (accepted)              routing
======================================================  ==============  ===============================

In attempt 1 the bank compare needs the late stream select, so the lane's term arrived as late as c,
and any OR after c costs a gate on the tightest path. Attempt 2 took the bank compare out (design
review, M7) and moved the OR to M, but B2 then passed two NAND2x1 and their wires, 62.5 ps against
the AO22x2's 30. Attempt 3 gives B2 and M one AO22x1 each. The third attempt met timing with spares
and metal alone, so ECO 3 is metal-only and no all-layer change was made.

Spares
------

``flow/eco3.tcl`` gives each new gate the nearest free spare of its type, to the start cell that the
patch lines name for it (``near``) or else to the mean place of what it connects to. The first five
rows form the lane's term W and the leftover's term from the lane's view flops and the scheduler's
leftover flops, which have time to spare. The others sit at the block start's OR2x6, the OR3, the
state logic and the plan's flush.

==========  =======================  ============================  ========================
island      spare                    role                          distance from its target
==========  =======================  ============================  ========================
s46         2 OR4x1                  W: row 0 unread, the lane     4.0 and 6.2 um
                                     reads with a slot free
s42         2 NAND2x1, NOR2x1,       W, the leftover's term and    4.0 to 8.8 um
            INVx1                    the idle head
s28         INVx1                    the idle head                 11.3 um
s42         AO22x1                   OR2x6 input B: M + W B2       6.4 um
s42         AO22x1                   OR3 input A: M + W            6.7 um
s64         AO22x1                   ``_076169_`` B2: N1 + W B2    10.8 um
s28         AO22x1                   the plan's flush              9.2 um
==========  =======================  ============================  ========================

Three start cells lose their load: ECO 2's three cells of ID bit 8 (``spare_s54_INVx1_2``,
``spare_s54_AOI21x1_0`` and ``spare_s05_AO22x1_0``), since bit 8 of the revision is now 1 and the
read data register's input takes an existing net (``eco1_net_1``). They stay in place.

.. image:: eco3_region.svg

Routing and masks
-----------------

The stage destroys and routes again 32 nets: the 11 new nets, 17 start nets that gain or lose a pin
and the tie nets of the four islands whose spares it takes. The detailed router ends with no
violation, and sign-off counts 33 nets rerouted, with one beside them whose wires moved. The
``[frozen]`` table is ECO 2's: base_layers, placement, clock_tree, pins, pin_order and outline kept,
V0, M8, M9 and V7 to V9 unchanged, no cell added, removed, moved or resized.

Timing before and after
-----------------------

The stage's own timing (router extraction, ECO 2's layout before and ECO 3's after, one session):

=====================================================  ==========  ==========
path group                                             before      after
=====================================================  ==========  ==========
design, setup at SS                                    +31.3 ps    +25.3 ps
design, hold at FF                                     +7.3 ps     +7.3 ps
into the beat token, setup at SS                       +31.3 ps    +31.3 ps
into the beat token, hold at FF                        +13.9 ps    +13.9 ps
into the stream clock-gate enables, setup at SS        +149.0 ps   +132.0 ps
into the stream clock-gate enables, hold at FF         +65.2 ps    +65.2 ps
into the block registers, setup at SS                  +64.5 ps    +64.5 ps
into the scheduler's state, setup at SS                +185.8 ps   +113.9 ps
into the ingress queue and tready, setup at SS         +51.4 ps    +51.4 ps
through the new nets, setup at SS (into beat_blocked)  (+53.4 ps)  +25.3 ps
through the new nets, hold at FF                                   +65.4 ps
=====================================================  ==========  ==========

The splice point is the OR2x6 ``_051741_`` that heads the block start's buffer tree; the new terms
enter on its input B, ahead of the tree. The worst path through the new nets runs from the queue
head's one-hot stream flops through B2 and the AO22 into that OR and on to ``beat_blocked``. The
figure in brackets is the same start net's worst path before the change, from sign-off's parasitics.

Formal
------

``formal/latency`` models the core at 64 streams, four store banks, so the banks are those of the
released design: the ingress port, the scheduler, the aligner, the readout lane, both bus stations
and the sector combiner are the RTL's own, with the clock gates turned into enables. The store's
data, the trailer builder and the block combiner are stubs, and the egress is replaced by rule L5.
Only streams 21, 29, 38 and 46 are used, by assumption on the descriptor and command fields. At reset
the fill, slots, enabled and parity flops of those streams take free values that are consistent
(fill at most 447, no slots exactly when no bytes), and the inputs stay quiet for two cycles. The
solver picks any accepted beat that completes a sector with nothing owed after its handshake, and
every row k must leave the lane by cycle 6 + k, which gives X = 11 and beat 15 by cycle 26 (the five
cycles from the lane to the port follow the specification's pipeline and are not modelled).

=====  ===========================================================================  =======================
rule   input rule of the model (``latency_env_check.sv``)                           bound into
=====  ===========================================================================  =======================
L1     an offered ingress beat stays valid and unchanged until its handshake        ``cbp_core``
L2     a command stays unchanged until taken, and is withdrawn after ``cmd_taken``  ``cbp_core``
L3     ``event_space`` is always high                                               ``cbp_core``
L4     ``trailer_valid`` is high whenever the sector combiner's phase is not 0      ``cbp_sector_combiner``
L5     while m_axis_tready has been high since reset or since an empty egress,      ``cbp_egress``
       ``beat_sent`` equals ``beat_valid`` three cycles earlier
=====  ===========================================================================  =======================

``make env-checks`` binds the rules as assertions into all twelve runs beside the earlier checkers,
and none fires. L5 is compared in every cycle of ten runs and in part of the backpressure and random
runs. ``make env-checks-case`` breaks each rule once in the checker's own testbench, and each case
prints its rule.

Results, one thread a task (``make formal-latency`` on the release RTL, ``make formal-latency-fixed``
on ECO 3's):

===================================  ======  ==============================  ========================
task                                 RTL     result                          meaning
===================================  ======  ==============================  ========================
x12, cover: row 0 leaves the lane    1.3.1   reached at step 16              the fault, X = 12
at cycle 7 or later
run3, cover: a third bank 0 use in   1.3.1   reached at step 14              leftover, closing row,
a row while row 0 waits                                                      read
run4, cover: a fourth                1.3.1   unreached to depth 24           
never_run4_pdr                       1.3.1   proved (PDR)                    no fourth use can occur
x13, cover: X >= 13                  1.3.1   unreached through step 21,      bounded only
                                             time-out
never_x13_pdr, never_read7_pdr       1.3.1   undecided, time-out             no result
fixed_hold, cover: the lane's term   ECO 3   reached at step 9               the hold fires, with the
refuses a read                                                               token's bank free
fixed_deadline                       ECO 3   see below                       every row's deadline
===================================  ======  ==============================  ========================

A read is always followed by a free bank cycle, and no read follows a bank 0 write held in the token
register, so the longest run of uses is write, write, read, which never_run4_pdr proves. The worst
case on the release RTL (the x12 trace) is the specification's case (e) with other streams: a
leftover of stream 38 in row 12, the closing row 12 of stream 46, and stream 29's read of its row 12,
so row 0 of stream 46 is read in cycle 6 and X = 12.

fixed_deadline found a miss on each earlier form of the fix: on the first, a held read delayed a
closing sector's leftover row 1 (the design review's M6); on the second and third, blocks with a
descriptor error at the head of an idle scheduler did the same, and the release RTL fails on those
inputs too (M8). The three traces are kept in ``tests/cases/latency_traces`` and ``make
formal-latency-replay`` replays them: all three meet every deadline on ECO 3's RTL, and the two drop
traces fail on the release RTL. The row deadlines on ECO 3's RTL hold to the model's depth only,
and the PDR runs on the second and third forms stopped undecided after an hour, so no unbounded
proof of the latency bound exists; the directed cases of the latency run and the replays stand for
the worst cases.
