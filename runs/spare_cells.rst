Spare cells
===========

The spare stage (``make spare``, ``flow/spare.tcl``) lays spare cell islands into the final layout of
release 1.1 (``build/eco1/flow/6_final.odb``). Release 1.1's RTL, bench, constraints and scripts are
unchanged, so make still rebuilds that layout, and the stage works on a copy. The figures below come
from the stage and the whole sign-off of the spare layout (``signoff run
signoff/cbp_packer_spare.toml``), both run on the stage script, plan and configuration of commit
10122cf before it was made, and the release 1.1 column from the clean-checkout sign-off of release
1.2 (commit e29d331), which rebuilt release 1.1 to its recorded DEF.

Plan
----

``scripts/spare_plan`` (``make spare-plan``) derives the plan from release 1.1's final DEF and writes
``flow/spare_plan.txt``, which is committed. ``scripts/check_spare_plan`` (``make check-spare-plan``)
checks the plan against the rows of the floorplan, and the same check runs on the placed islands
at the end of the stage. ``make check-spare-plan-case`` runs it on a copy of the plan without the four
islands at the east edge, one channel pair, the control corner's lite_clk flop and ECO 2's
four-input ANDs, and expects four failures (CI runs it).

- **Reach.** Every site outside the macro halos and pin channels must lie within 25 um (Manhattan) of
  an island. The plan places islands greedily, each covering the most sites still out of reach, with
  a radius of 22 um so that legalization has 3 um to spread an island.
- **Control logic.** In the scheduler's and the control registers' regions (the 20th to 80th
  percentile of their registers' places) the plan radius is 12 um and the check's limit 15 um, as most
  later changes land there. Islands there get a second inverter, NAND2, NOR2, AND4, OR4 and AO22.
- **Pin channels.** The channels between the two macros of each store bank and between the east
  macros keep their rows for hold buffers on the macro inputs. Islands are laid across each channel's
  mouth in one row, one island for a store channel and two for an east channel. The far end is then
  the channel's depth away (42.0 and 46.8 um) plus the halo and a row, so the check allows 45 um in the
  store channels and 55 um in the east channels. The egress logic fills the rows in front of the west
  half of the egress channel's mouth, so its islands sit in the east half, and that channel's far
  west corner measures 54.2 um. A BUFx2 and INVx1 pair with its own tie cell stands at mid-depth in
  each of the ten channels.
- **ECO 2.** ECO 2's patch was synthesized on the spare types first (``make spare-demand``): 54 cells,
  35 AND4x1, 2 OR4x1, 4 INVx1, 4 NAND2x1, 3 NOR2x1, 3 AO22x1, 2 OAI21x1 and 1 AOI21x1
  (``flow/spare_demand.txt``). Six islands stand at the error counters and the read data registers,
  and the demand is shared over them with half as much again for margin. Within 15 um of those
  registers the placed islands hold 64 AND4x1 against the 35 needed.
  That demand was taken before the patch script refused start nets of another support. ``make
  spare-demand`` now passes ``--same-support`` as the ECO stage does, and gives the 58 cells of the
  patch that ECO 2 used: 36 AND4x1, 2 OR4x1, 4 INVx1, 5 NAND2x1, 4 NOR2x1, 4 AO22x1, 2 OAI21x1 and 1
  AOI21x1, the same counts by type as ECO 2's own patch. ``flow/spare_demand.txt`` holds these now.
  The plan was kept: ``scripts/spare_plan`` on the new demand gives one more AND4x1 in island s03
  (9 in place of 8) and no other change, which would change the spare layout, and the islands
  already hold ECO 2's 58 cells. The plan's header gives 8,886.1 um2 of standard cells and 1.73%,
  while ``make spare-plan`` reads 9,007.4 um2 and 1.71% from the same layout. The generator counts
  only cells whose width it finds in the LEFs that it is given. Run on release 1.1's final DEF with
  the LVT cell LEF alone (and the macros'), it writes a plan byte for byte equal to the committed one,
  header included, so the committed plan was made without the SLVT cell LEF, and the layout's SLVT
  cells (121.3 um2) were left out of the standard cell area. The area figure only scales the header's
  share. The islands do not depend on it, and with both LEFs the plan differs in the two header lines
  alone. The plan is kept as the released input of the spare layout.
- **Flavour.** Each island takes the Vt that most logic cells within 10 um have. Every island came
  out LVT.
- **Size.** 1,486 cells of 154.1 um2, 1.71% of release 1.1's 9,007.4 um2 of standard cells. At 25 um
  of reach an island of the base mix can take one change of the kinds this block sees (a decode or
  mux fix, an AND or OR of a status field, a register bit), and the control islands about two. The
  sizing change, ECO 2, needs 54 cells in one corner, which the base mix alone would give only from
  islands 75 um or more away. Half again on that demand and the base mix everywhere give 1.7%. The
  spare cells add 1.5 uW of leakage and no timing path.

Mix
---

The library has no two-input mux cell: AO22x1 with the island's inverter serves as one. Each island's
TIELOx1 ties every input of its spares and stays free as a constant 0, and the TIEHIx1 as a constant 1.

===============  ==========  ======================================================================
cell             base island  use
===============  ==========  ======================================================================
INVx1            2            inversions, mux selects, hold delay
INVx2            1            a stronger inversion
BUFx2, BUFx4     1 each       repeaters on a long new wire, hold buffers
NAND2x1, NOR2x1  1 each       decode fixes
AND4x1, OR4x1    1 each       ANDs and ORs of a field
AOI21x1, OAI21x1 1 each       small complex gates
XOR2x1           1            parity and compare fixes
AO22x1           1            a two-input mux with the inverter
TIEHIx1, TIELOx1 1 each       constants, and the island's tie
SDFHx1           1            a register bit (two in the control corner, one on each clock)
===============  ==========  ======================================================================

Cells by type, over the 81 islands and 10 channel pairs:

==========  =====  ==========  =====  ==========  =====
cell        count  cell        count  cell        count
==========  =====  ==========  =====  ==========  =====
AND4x1      145    INVx1       191    OR4x1       100
AO22x1      100    INVx2       81     SDFHx1      82
AOI21x1     81     NAND2x1     100    TIEHIx1     81
BUFx2       91     NOR2x1      100    TIELOx1     91
BUFx4       81     OAI21x1     81     XOR2x1      81
==========  =====  ==========  =====  ==========  =====

The cells take 10,568 sites. The stage took 47,331 fill cells out of the island windows and the fill
stage put 42,121 back around the spares. Legalization placed 68 spares more than 12 rows from their
place in the plan, by up to 12.5 um.

.. image:: spare_islands.svg

Spare flops
-----------

A spare flop with a tied clock pin would be an unclocked register, which the floorplan check and
sign-off refuse, and a later change could not give it a clock without changing the tree's sinks
(design review S3). Each of the 82 SDFHx1 is therefore a sink of an ungated clock leaf from the start,
clk in the core and lite_clk beside the AXI4-Lite registers, with both in the control corner island.
D, SI and SE are tied low, so the flops never change state, and they are on no scan chain. An ECO that
needs an enable recirculates the flop's output through a spare AO22.

Most of the block's registers sit behind clock gates, so the 70 ungated clk leaves and 9 lite_clk
leaves gather in the middle of the die and the east zone. A flop in its island with a stub to the
nearest ungated leaf delayed that leaf's own sinks: in two versions of the stage tried before this one
(not committed), with the flops in their islands, the stage's own setup slack at SS fell from 31.5 ps
to 18.6 ps with no limit on flops per leaf, and to 7.0 ps with two a leaf, whose stubs reached 186 um.
Each flop now stands beside a sink of the leaf that it joins (stubs of 1.4 um on average, 12.5 um at
most after legalization) and a leaf takes at most two, so 48 leaves take the 82 flops. The flop is
then away from its island: 27 um at the median and up to 181 um for the western islands, 31 of them
more than 50 um. Four flops a leaf were tried as well and brought the mean from 54 to 46 um and the
largest from 181 to 172 um, which did not justify twice the load. An ECO that uses a far flop pays a
data wire, not a clock stub.

Routing and nets
----------------

The stage opens an incremental global route, adds the spares, ties them, joins the flops to their
leaves, destroys the wires of those leaves, routes and runs the detailed router. It ends with no
router violation. Sign-off's frozen check counts 294 nets rerouted:

- 91 tie nets, one for each island and channel pair
- 48 clock leaves that took spare flops
- 2 gated clock leaves beside them, ``clknet_leaf_1__014145_`` and ``clknet_leaf_5__014135_``, which
  the router moved
- 153 signal nets that the router moved beside the new wires. No functional net's pins changed.

The 153 signal nets, from ``scripts/rerouted_nets`` on the two final DEFs:

_000745_, _001543_, _001709_, _001837_, _002880_, _006237_, _006518_, _006531_, _006573_, _006581_,
_006597_, _006736_, _006826_, _006839_, _007798_, _009167_, _009180_, _009181_, _009848_, _010011_,
_010037_, _010158_, _010920_, _011102_, _011181_, _011250_, _011253_, _011585_, _011627_, _011670_,
_011753_, _011766_, _011860_, _011904_, _011917_, _011953_, _012052_, _012258_, _012449_, _012864_,
_013170_, _013267_, _013851_, _013938_, _014546_, _015650_, _015778_, _016207_, _016213_, _016307_,
_016427_, _016535_, _016768_, _016931_, _017389_, _017427_, _017432_, _017772_, _017805_, _017976_,
_018040_, _018054_, _018176_, _018204_, _018245_, _018565_, _018658_, _018710_, _018752_, _019036_,
_019247_, _019757_, _019927_, _022903_, _023115_, _025255_, _025504_, _026429_, _028675_, _028699_,
_028708_, _028736_, _028769_, _029188_, _029392_, _029403_, _029406_, _029486_, _029558_, _029580_,
_029583_, _029604_, _029633_, _032227_, _032296_, _032307_, _032311_, _032314_, _032386_, _032542_,
_032567_, _032588_, _032740_, _032800_, _033366_, _034189_, _034583_, _039345_, _040142_, _040158_,
_040231_, _041366_, _043892_, _044230_, _044549_, _044558_, _045079_, _045375_, _045394_, _046879_,
_046898_, _047011_, _047023_, _047052_, _047176_, net1, net134, net1612, net1712, net1796, net1959,
net2011, net2071, net2078, net2083, net2316, net2369, net241, net2635, net2639, net267, net272,
net2793, net2933, net2958, net3292, net3785, net3980, net4213, net4214, net4262, net4301, net4319.

Frozen table
------------

The configuration's ``[frozen]`` table starts from release 1.1's final DEF and keeps placement,
logic, clock_tree, pins, pin_order and outline. Sign-off's frozen check passes. The 82 spare flops
are named in ``except``: they are new registers for the logic kind and new sinks for the clock_tree
kind, and the combinational spares with tied inputs pass the logic kind without an entry.

===============  =====  ======================================================================
figure           value  bound
===============  =====  ======================================================================
cells_added      1,405  exactly 1,405: the plan's 1,486 less the 81 TIEHIx1, which connect to no
                        net and are not counted
cells_removed    0
cells_moved      0
cells_resized    0
nets_rerouted    294    at most 294, as derived above
===============  =====  ======================================================================

Before and after
----------------

==================================  ==================  ==================
figure                              release 1.1         spare layout
==================================  ==================  ==================
setup slack, func SS / TT / FF      +42.2 / +153.2 /    +42.2 / +153.1 /
                                    +212.0 ps           +210.5 ps
hold slack, func SS / TT / FF       +26.2 / +14.5 /     +26.3 / +14.5 /
                                    +5.3 ps             +5.3 ps
setup slack, shift SS               +9,153.4 ps         +9,153.4 ps
hold slack, shift SS / TT / FF      +26.2 / +14.5 /     +26.3 / +14.5 /
                                    +5.3 ps             +5.3 ps
clock skew, sign-off                16.9 ps             17.9 ps
clock slew, sign-off                30.5 ps             30.6 ps
clk insertion, SS / FF              300.5 / 188.4 ps    300.6 / 188.5 ps
lite_clk insertion, SS / FF         280.7 / 165.6 ps    280.8 / 165.6 ps
port skew                           7.1 ps              7.7 ps
clock report: clk skew, SS / FF     17.3 / 11.2 ps      18.3 / 11.5 ps
clock report: clk slew, SS          57.1 ps             57.2 ps
clock report: SRAM clock-pin        -3.0 to +13.3 ps    -3.1 to +13.1 ps
offsets, SS
clock report: clk registers         11,789              11,870
crossing tolerance, SS late / early 69.6 / 83.7 ps      68.5 / 83.5 ps
crossing tolerance, FF late / early 40.5 / 36.2 ps      44.0 / 36.3 ps
static IR drop                      1.469%              1.469%
power, workload at TT               165.7 mW            165.9 mW
placed cells                        53,540              55,026
cell area                           9,007.4 um2         9,161.5 um2
wire                                690,092 um          695,339 um
vias                                684,335             690,950
router violations, DRC              0, 0                0, 0
timed endpoints                     53,438              53,438
guard latency on the routed         26 cycles           26 cycles
netlist
==================================  ==================  ==================

The crossing tolerances were measured by ``make crossing-report`` on each sign-off run's own
parasitics (release 1.1: the run of commit 76aef6d). The clock report is ``make clock-report``
(``scripts/clock_report.tcl``). Timing through the SRAMs rests on their typical-only views, derated,
and is an estimate.

Checks
------

Sign-off of the spare layout (``signoff run signoff/cbp_packer_spare.toml``, 31 minutes at 8 jobs)
passed 28 checks and failed two: mutants, as in release 1.1 (24 of 30, the same six survivors, listed
in ``signoff/pending``), and the record check, which needs the run with ``--record``. equiv and rtl
pass against release 1.1's RTL with the spares in the netlist, and the structure check needs no
allowance for them.

The project's own checks (``make spare-checks``) passed:

- scan shift simulation: 16 chains, 11,958 flops, every bit right. The scan bench names the 82 spare
  flops, which are on no chain.
- four-state reset check: XPROP PASS.
- guard latency on the routed netlist: 26 cycles at most in the eleven runs without backpressure.
- clock report: PASSED, and the skew tolerance of 30 ps passes at both corners.

Egress output hold at FF
------------------------

Without the clock-path credit, the egress outputs' hold slack at FF fell from +21.5 ps on release
1.1 to +11.7 ps on the spare layout and on ECO 2. ``make port-path`` (``scripts/port_path.tcl``, the
functional mode at FF on each layout's view parasitics, with ECO 1's constraints) gives the worst
path on the three layouts, for example on the spare layout:

::

  make port-path FINAL_DB=build/spare/flow/6_final.odb CREDIT_SPEF=build/spare/flow/views/cbp_packer.spef \
    CREDIT_FUNC_SDC=build/eco1/func.sdc CREDIT_DIR=build/egress_hold/spare


===========================================  ==============  ==============  ==============
m_axis_tdata[186], hold, func, FF            release 1.1     spare layout    ECO 2
===========================================  ==============  ==============  ==============
launch clock at u_egress register            167.0 ps        167.1 ps        167.1 ps
data arrival at the port                     226.4 ps        226.5 ps        226.5 ps
reference register                           u_core.u_trailer  u_core.u_lane  u_core.u_lane
                                             .g_queue[0]     .g_buffer[6]    .g_buffer[6]
                                             .stored[12]     .data[145]      .data[145]
reference clock arrival (late)               194.9 ps        204.8 ps        204.8 ps
clock reconvergence credit                   11.9 ps         9.3 ps          9.3 ps
slack                                        +33.5 ps        +20.9 ps        +20.9 ps
slack without the credit                     +21.5 ps        +11.7 ps        +11.7 ps
===========================================  ==============  ==============  ==============

The path itself did not move: the egress register, its leaf and the output buffer are those of
release 1.1, and the arrival differs by 0.1 ps. What moved is the reference register that the port
budgets count from. The constraints take the clk register nearest the mean clock arrival, chosen at
each corner. At FF release 1.1's mean was 186.04 ps, with the trailer queue register 4.9 ps below it
by mid arrival. The spare stage added 82 flops on ungated leaves and rerouted two clock nets, and the
mean rose by 0.11 ps to 186.15 ps. That was enough to flip the choice to a lane buffer register about
as far above the mean, whose late arrival is 9.9 ps later. Every clk output's hold budget in the FF
views therefore rose by about 9.9 ps (early 167.4 to 176.5 ps, late 194.9 to 204.8 ps), and the credit
shrank because the new reference shares less of the tree with the egress leaf (the paths part at
clkbuf_1_0_0_clk in place of clkbuf_3_1_0_clk). ECO 2 changed neither the mean (186.16 ps) nor the
choice. At SS the choice also moved (lane buffer 6 to lane buffer 2), by 1.5 ps.

The cause is not a spare flop or a rerouted net on the egress leaves. It is the budgets' reference,
which any later change that adds clock sinks, reroutes a clock net or resizes a clock buffer can move
again, by about the same 10 ps at FF in either direction, because two registers sit on either side
of the mean. The chip team should take the port budgets from the views of each release and not carry
them over from an earlier one. Where the top adds its own hold margin on these outputs, about 10 ps
of it should be kept for such a flip.
