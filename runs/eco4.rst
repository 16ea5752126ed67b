ECO 4
=====

ECO 4 mends two faults of release 1.4's RTL: the guard latency at NUM_STREAMS = 32, and a CORE_RESET
bit cleared although a core reset was still active at the lite reset's first edge. It changes ECO 3's
routed layout (``build/eco3/flow/6_final.odb``, run record "ECO 3") by metal alone. No cell is
added, removed, moved or resized, and the earlier configurations' files are unchanged, so make still
rebuilds ECO 3's layout and the ECO works on copies. The figures below come from ``make eco4`` and
``make eco4-sizes`` on the files of commit 4bf0be5 on this machine, unless a section names another
run.

The change
----------

=============================  ===========================================================================
file                           change
=============================  ===========================================================================
``eco/rtl4.patch``             after ``eco/rtl3.patch``: CORE_RESET is set at every lite_clk edge that
                               samples rst_n low and cleared at the edge that first samples lite_rst_n
                               low, where the set wins. ``lite_rst_delayed`` now holds the lite pin's
                               last sample. At two banks a partial-row read also waits while the lane's
                               first unread row lies in the read's bank and the buffer slot of the row
                               two after it is free. ID bits 15:8 read 4 (ID 0xCB010440). No register is
                               added.
``eco/bench4.patch``           after ``eco/bench3.patch``: the bench's NUM_STREAMS with a sized top, the
                               latency_banks run, the core reset sweep in reset_both, and revision 4.
``eco/eco4_lines.txt``         the patch lines of CORE_RESET against ECO 3's routed netlist (below).
=============================  ===========================================================================

The specification's sections "Store", "Latency budget", "Throughput budget" and "Resets" and the
interface description's register table give the rules and the revision.

Guard latency at two banks
--------------------------

At 32 streams row 0 of every stream and rows 2, 4, ..., 12 of a sector lie in bank 0. Each append
into a row 0 takes bank 0 twice, once for its partial-row read and once for the write of the merged
row. With an append every second or third cycle behind a close, bank 0 was free for the lane in about
one cycle in three while it needed it every second row, so its read-ahead ran out and the egress idled
inside the sector. ECO 3's wait held a read only while the lane's first unread row was row 0. From
three banks on the lane needs a bank for at most every third row, which the read-ahead covers.

The lane reads up to two rows a cycle, one from each bank, so at two banks its first unread row can
stay in one bank for a whole readout. Holding a read while that row lies in the read's bank therefore
held it for most of a sector. We ran four forms of the term on the bench at 32 streams, each beside
ECO 3's row 0 term:

=============================================  =============  ========  =============================
the read also waits while the first unread     latency_banks  workload  workload run
row lies in its bank and                       worst          figure
=============================================  =============  ========  =============================
(ECO 3's RTL, no such term)                    37             106.8     pass
its own slot is free                           24             98.1      fail, a first beat waits 5
the slot of the next row is free               24             99.3      fail
the slot of the row two after it is free       24             101.2     pass (chosen)
the slot of the row three after it is free     24             103.4     pass
=============================================  =============  ========  =============================

The worst 37 comes from the release RTL with the bench's error limit lifted (311 of the 619 cases over
26 cycles). We took the third form: it holds the read only once the lane has fallen behind, and it
keeps one row more of margin than the fourth, at 2.2 points of workload. The small_blocks figures
stay at 100.4, 100.3 and 101.4 in every form.

Directed cases
--------------

``latency_banks`` closes a sector on stream 2 with nothing owed and follows it with appends into open
sectors of other streams: the ten appends of the failing input first, then a sweep of 619 cases (one
or two beats, 1 to 14 appends, back to back, with an idle cycle before each or every second, into row
0, row 1, alternating rows and rows 0 to 12, and a second close among the appends). The bench's own
latency checker judges every sector at the ports. ``reset_both`` gains a sweep of the core reset's start
from -12 to +10 clk edges around the lite reset's first edge, at 8/4, 12/4, 8/6 and 10/5 (core clk
cycles / lite_clk cycles), and reads STATUS and the lite-domain and stream registers after both.

====================================  ==========================  =====================
run                                   release 1.4's RTL           ECO 4's RTL
====================================  ==========================  =====================
latency_banks, 32 streams             27 (first ERROR)            24
latency_banks, 48 and 64 streams      24                          24
reset_both, 64 streams                CORE_RESET reads 0 at       92 of 92 points as
                                      starts -7 to -5 (8/4,       the rule
                                      8/6), -11 to -9 (12/4),
                                      -9 to -7 (10/5)
all twelve runs, 64 streams           fail on the ID              pass
====================================  ==========================  =====================

The bench of release 1.4 with only the revision set back to 3 fails exactly these two runs on
release 1.4's RTL. ``make eco4-sizes`` runs latency_banks, latency, workload and small_blocks at 32 and
48 streams in the simulator, and on the RTL without the scheduler change it fails at 32 streams with
``ERROR latency_banks cycle 519: sector 1 (stream 2) guard latency 27 cycles, limit 26``. The sized
top passes NUM_STREAMS through a configuration, which the sign-off's simulator cannot elaborate, so
these runs stand outside the sign-off bench.

========  ==============  ========  ========  ================================
streams   latency_banks   latency   workload  small_blocks (n2, n4, n8)
========  ==============  ========  ========  ================================
32        24              26        101.2     100.4, 100.3, 101.4
48        24              26        107.2     100.4, 100.3, 101.4
========  ==============  ========  ========  ================================

CORE_RESET patch
----------------

In ECO 3's routed netlist the flop takes D = NAND(A, AO331(lite_rst, ~lite_rst_delayed,
~lite_rst_delayed; the STATUS write's clear terms; ~Q)), with A the inverted core reset pipeline.
Every new term exists as a net already. The inverted lite_rst_n pin (``net9873``, behind the hold
buffers of the lite reset pipeline's first flop) replaces lite_rst at the AO331 and at
``lite_rst_delayed``'s D. The buffered rst_n pin in A missed hold into the flop by 27.9 ps at FF at
global route, so A takes a spare inverter on the inverted rst_n pin after two of the core reset
pipeline's hold buffers (``net5994``). ``scripts/eco_patch`` finds no other changed point from these
lines but ID bits 8 to 10, which it builds from six spares, and checks the patched netlist against the
new synthesis on patterns of a second seed.

At 48 and 64 streams the scheduler's new term is not elaborated, and the patch finds no changed point
in the scheduler.

The ECO on the layout
---------------------

Seven spares, each within 16 um of its target, and 32 nets routed again: the 7 new nets, 21 start
nets that gain or lose a pin, and the tie nets of the islands s04, s34, s50 and s54. Thirteen start
cells of the old ID bits are left without a load: two of the first layout, five that ECO 1 added and
six spares that earlier ECOs took. The router ends with no violation.

The stage's own timing (router extraction, ECO 3's layout before and ECO 4's after, one session):

=====================================  =========  =========
path group                             before     after
=====================================  =========  =========
worst setup, SS                        +25.3 ps   +25.3 ps
worst hold, FF                         +7.3 ps    +7.3 ps
into CORE_RESET, setup at SS           +133.7 ps  +135.7 ps
into CORE_RESET, hold at FF            +33.0 ps   +10.8 ps
into the read data, setup at SS        +51.8 ps   +58.3 ps
=====================================  =========  =========

Sign-off and own checks
-----------------------

The whole sign-off on commit 4bf0be5 (``make eco4-signoff THREADS=12 SIGNOFF_FLAGS=--record``, 2,017
s), on the final DEF ec4a21b69e0772fa:

::

  OPEN  equiv        5 of 6 items passed
        error registers: 16 of 11958 registers' next states are undecided: u_core.u_sector_combiner.sector_guard[0], ...
  PASS  coverage     4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 5 set aside)
  SIGNOFF OPEN cbp_packer_eco4 (not signed off): 27 passed; open: mutants, equiv; not applicable:
    antenna, rebuilt, levels, faults, record

Setup is +38.8 ps at SS and hold +5.3 ps at FF, as on ECO 3, and the frozen table passes with 34
nets rerouted (the 32 of the stage and two whose wires the router moved). The survivors are ECO 3's
(1, 2, 19, 20, 25, 29 and 34).

The release run (``signoff run signoff/cbp_packer_eco4.toml -j 11 --release``, 1,937 s, beside
``make eco4-checks`` on four threads) gave ``SIGNOFF FAIL cbp_packer_eco4 (not signed off): 28
passed; failed: mutants, equiv``, the record check passing on the 20 recorded figures.

``make eco4-checks`` passed: the paired proof of every register (``make eco4-equiv``), the clock
report, the crossing report on the sign-off run's parasitics (lite_clk late 69.4 / early 55.6 ps at
SS, 43.9 / 36.1 ps at FF; the new path from rst_n into CORE_RESET is among the clk to lite_clk
paths), the port credit table, SCAN PASS, XPROP PASS with ID 0xCB010440, and the routed netlist's
guard latency at most 26 in all eleven runs. ``make env-checks`` on ECO 4's sources gave no checker
line in any of the twelve runs. A clean clone of 4bf0be5 with an empty HOME rebuilt ECO 3's and ECO
4's final DEFs to the same hashes in 612 s.

What was not run
----------------

- The bound at two banks rests on the directed sweep and the twelve runs at 32 streams. There is no
  formal model at 32 or 48 streams.
- The claim that three banks and more need no wait rests on the same sweep at 48 and 64 streams.
- The runs at 32 and 48 streams use the simulator alone, not the sign-off's Verilator bench, coverage
  or mutants.
