ECO 2
=====

ECO 2 changes the spare layout (``build/spare/flow/6_final.odb``, run record "Spare cells") by metal
alone: it takes free spares for its new logic, rewires them by query and routes only what changed.
No cell is added, removed, moved or resized. The release's, ECO 1's and the spare stage's files are
unchanged, so make still rebuilds the spare layout, and the ECO works on copies. The figures below
come from ``make eco2`` on the files of commit fe4d671 and, where a section says so, from the
clean-checkout run of release 1.3 (run record "Release 1.3").

The change
----------

=============================  ===========================================================================
file                           change
=============================  ===========================================================================
``eco/rtl2.patch``             after ``eco/rtl.patch``: STATUS bit 3 (ERROR) is the OR of the three error
                               counters, formed in the clk domain and read into the same read data
                               register as bits 1 and 2. ID bits 15:8 read 2, so ID reads 0xCB010240.
                               No register is added.
``eco/bench2.patch``           after ``eco/bench.patch``: the bench's model of a STATUS read gives bit 3
                               from the model's counters, so every STATUS read checks it, and the errors,
                               reset_core and reset_lite runs read ERROR with each counter alone not 0,
                               with all three at 0, after each clear, after a write of 1 to bit 3, after a
                               core reset and after a lite reset alone. ID is read as 0xCB010240.
=============================  ===========================================================================

The reference model (``model/cbp_model.sv``) already keeps the three counters through clears and
both resets, and the bench's register model reads bit 3 from them, so the model file needs no change.
The interface description and the specification give the new bit and the revision. The change was
worked through before the RTL patch was written (design review, section "Release 1.3", K1 to K10).

The bench patch fails on ECO 1's RTL: every run reports the old ID at power-up, and the errors,
reset_core, reset_lite, latency, small_blocks and random runs report ERROR reading 0 where it must be
1. On the doubly patched RTL all twelve runs pass (workload 107.3% throughput and 25 cycles of guard
latency, as before).

Functional patch
----------------

``make eco2-spare-synth`` synthesizes the doubly patched copy with every combinational cell barred but
the spare types, in LVT. ``scripts/eco_patch`` compares it with the spare layout's own netlist, with
the spare cells left out (``--spare 'spare_*'``), on 8,192 random patterns. Of 12,123 register and
macro inputs and 364 outputs, three differ: the next state of ``s_axil_rdata[3]``, ``[8]`` and
``[9]``. The new logic in front of them is copied gate by gate, and the copy stops at a start net
whose patterns match the new net's and, with ``--same-support``, which reads the same registers,
macro outputs and ports. That gave 58 cells:

=========  =====  =================================================================
type       cells  role
=========  =====  =================================================================
AND4x1     36     the 96 counter bits, taken from the flops' inverted outputs, in a
                  tree whose root is ERROR's complement, and the read decode
OR4x1      2      the read data decode
NAND2x1    5
NOR2x1     4
INVx1      4
AO22x1     4      the read data multiplexers of bits 3, 8 and 9
OAI21x1    2
AOI21x1    1
=========  =====  =================================================================

Nine start cells lose their load: ``_052951_``, ``_052948_``, ``_052923_`` and ``_052922_`` of
release 1.0, and ECO 1's five cells of bit 8 (``eco1_cell_1`` to ``eco1_cell_5``). They stay in place,
since a metal change cannot remove them. The script applies its own patch to the start netlist and
simulates it on patterns of another seed, and every register, macro and output agrees with the new
synthesis.

The first layout
----------------

The first layout of ECO 2 took a patch of 54 cells built without the support rule. Its routing,
frozen table and timing were clean, but sign-off's equivalence check found that the next state of
``s_axil_rdata[3]`` differs from the resynthesized RTL, and the gate-level errors run read STREAM_SEL
as 0x37 after 0x3F was written (``make eco2-checks``, gate-latency). The copy had stopped at a start
net whose patterns matched the new net's on all 8,192 patterns, but whose logic does not read the
stream_sel register at all: the read of bit 3 of STREAM_SEL is switched on by a few flags and one
address at once, which the random patterns never set together with the other terms. The script's own
check of the finished patch shares that blind spot, so it passed. Support equality refuses such a
net, and the copy goes on to the read data multiplexer, 4 cells more. The accepted patch passes both
the equivalence check and all eleven gate-level runs. The equivalence check is the proof; the support
rule only keeps a sampled match from dropping a term.

Spares
------

``flow/eco2.tcl`` gives each new gate the nearest free spare of its type to the mean place of what it
connects to, the gates on start nets first. The spares it took, by island:

========  ======================================  ==========================================
island    spares                                  where
========  ======================================  ==========================================
s00       7 AND4x1                                at the counters
s01       9 AND4x1, NAND2x1, NOR2x1               at the counters
s02       7 AND4x1                                at the counters
s03       8 AND4x1                                at the counters
s04       5 AND4x1, AO22x1, INVx1, 2 NAND2x1,     at the read data registers (the control
          NOR2x1, OR4x1                           corner)
s05       AO22x1, NAND2x1, OAI21x1                at the read data registers
s06       INVx1, NOR2x1, OAI21x1                  the mouth of the first south store channel
s34       AO22x1                                  control registers, 20 um north-east of s04
s50       NAND2x1, OR4x1                          in the AXI4-Lite logic, south-west
s54       AO22x1, AOI21x1, INVx1, NOR2x1          control registers, 10 um north-east of s05
s59       INVx1                                   between the counters and the read data
========  ======================================  ==========================================

A spare stood 6.1 um from its target at the median and 24.7 um at most. The longest new wire is
``eco2_net_46``, 42.6 um (``scripts/rerouted_nets --length``). ERROR leaves the counters' tree at a
NAND2 in island s01, crosses 39.7 um to an inverter in island s59 and 38.4 um more, as its
complement, to the OAI21 in front of ``s_axil_rdata[3]`` in island s05. The inverter serves as a
repeater midway, and no buffer was needed.

.. image:: eco2_region.svg

Routing and masks
-----------------

The connections touch 195 nets: the 58 new nets, 126 start nets that gain or lose a pin (94 of the
96 counter outputs among them) and the tie nets of the 11 islands whose spares were taken. Their wires
are destroyed and routed again by an incremental global route and the detailed router, which ends
with no violation. It also moved the wires of 11 nets beside them: _007065_, _008894_, _013523_,
_013792_, _019952_, _020362_, _031964_, net1036, net4424, net4450 and net4461. Sign-off counts 206
nets rerouted.

A frozen check of the first layout with every layer listed (in a scratch configuration) gave the
masks that change: M1 to M7 and V1 to V6. M8, M9, V0 and V7 to V9 are unchanged, stand in the
configuration's ``layers`` and pass on the accepted layout. M1 holds no new wire: its changes are the
M1 enclosures of V1 vias that the router landed on cell pins (167 on the first layout), the spares'
outputs among them, which had no via before. A change that connects a spare's open output cannot keep
M1 under that count, so M1 is not among the kept layers, which the change was asked to hold.

Frozen table
------------

The ``[frozen]`` table starts from the spare layout's final DEF and keeps base_layers, placement,
clock_tree, pins, pin_order and outline, and the layers above. Sign-off's frozen check passes.

===============  =====  ==============================================
figure           value  bound
===============  =====  ==============================================
cells_added      0      at most 0
cells_removed    0      at most 0
cells_moved      0      at most 0
cells_resized    0      at most 0
nets_rerouted    206    at most 206, as derived above
===============  =====  ==============================================

Timing before and after
-----------------------

The new branches load 94 of the counters' outputs, which also feed the counters' own increment. The
stage's own timing (router extraction, before and after the ECO on the same session's constraints):

==========================================  ==========  ==========
path group                                  before      after
==========================================  ==========  ==========
into the counters, setup at SS              +130.8 ps   +112.8 ps
into the counters, hold at FF               +29.5 ps    +34.0 ps
into the read data registers, setup at SS   +119.1 ps   +51.8 ps
into the read data registers, hold at FF    +12.6 ps    +12.7 ps
==========================================  ==========  ==========

The worst read data path after the ECO ends at ``s_axil_rdata[9]``. Sign-off's figures, from the
clean-checkout run of release 1.3 (spare layout before, ECO 2 after):

==================================  ==================  ==================
figure                              spare layout        ECO 2
==================================  ==================  ==================
setup slack, func SS / TT / FF      +42.2 / +153.1 /    +42.2 / +153.1 /
                                    +210.5 ps           +210.6 ps
hold slack, func SS / TT / FF       +26.3 / +14.5 /     +25.7 / +14.5 /
                                    +5.3 ps             +5.3 ps
setup slack, shift SS / FF          +9,153.4 /          +9,153.4 /
                                    +9,331.2 ps         +9,331.3 ps
hold slack, shift SS / FF           +26.3 / +5.3 ps     +25.7 / +5.3 ps
crossing setup, clk to lite_clk,    +113.0 ps           +51.3 ps
SS
crossing tolerance, SS late / early 68.5 / 83.5 ps      69.0 / 51.3 ps
crossing tolerance, FF late / early 44.0 / 36.3 ps      43.9 / 36.4 ps
clock skew, sign-off                17.9 ps             18.0 ps
power, workload at TT               165.9 mW            165.9 mW
static IR drop                      1.469%              1.469%
wire                                695,339 um          696,836 um
vias                                690,950             692,060
router violations                   0                   0
==================================  ==================  ==================

The worst setup path at SS is still the one between the two context macros. The worst path from
clk to lite_clk at SS now runs from ``rst_n`` (an input timed on clk, which gates every answer through
the core's live signal) through ECO 2's new read data logic to ``s_axil_rdata[9]``, at +51.3 ps. It
sets the tolerance for lite_clk arriving early at SS, 51.3 ps against the 30 ps that the
specification asks. The crossing figures are ``make crossing-report`` on each configuration's
sign-off parasitics.
Figures through the SRAMs rest on their typical-only views and are estimates.

Checks
------

In the clean-checkout run of release 1.3, ECO 2's sign-off passed 28 checks, equiv and rtl against
the resynthesized doubly patched RTL among them (11,958 of 11,958 registers' next states proved equal
to the synthesised netlist), gatesim on the ECO's netlist, frozen (12 of 12) and goals. The mutant
check drew over the doubly patched RTL and caught 24 of 30, with release 1.1's survivors (1, 2, 19,
25, 29 and 34) and none in ECO 2's lines; the draw's one mutant on a patched line (10, on the ID
line) is caught by the errors run. The configuration had no pending row for that check at commit
abcfd35, so the run's verdict was SIGNOFF FAIL on it alone; the row was added in commit 83c358e.

The project's own checks of ECO 2's layout, in the same run, passed: the scan shift simulation (16
chains, 11,958 flops, the 82 spare flops named off the chains), the four-state reset check (ID reads
0xCB010240), the guard latency on the routed netlist (26 cycles at most), the clock report, the skew
tolerance and the port credit table (72 rows). The hand-off views, the integration notes, the bus
plan and the README picture come from this layout (``make eco2-docs``).
