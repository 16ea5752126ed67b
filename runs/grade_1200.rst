1,200 MHz grade
===============

The grade runs the RTL of release 1.1 (the frozen RTL with ECO 1's patch) at clk 833.3 ps and
lite_clk 1,666.6 ps, with scan shift at 10 ns as before, on the outline, pins and pin order of
release 1.1. Its constraints (``constraints/func_1200.sdc`` with ``eco/crossing_hold.sdc``) are the
release's with the shorter period. The port budgets keep the outside share that the specification
gives, so the block's own share of every clk port is 55.5 ps smaller, and 111 ps smaller on the
s_axil ports. ``make grade`` builds it in ``build/g1200`` and ``signoff/cbp_packer_1200.toml``
judges it.

Profile of release 1.1 at 833.3 ps
----------------------------------

Before any change we timed the routed database of release 1.1 at the grade's period, on the
parasitics of its whole sign-off run (clean checkout of 76aef6d), with ``make timing-profile``
(``scripts/timing_profile.tcl``). It groups the endpoints by the stages at their two ends, the bus
plan's stages first and the other units after them, and splits the worst path of each group into
the launching and capturing clock arrivals, the launch arc (clock to output, or the arrival at an
input port), cells, wires, the check's own time and the reconvergence credit.

Setup at SS in func misses on 19 endpoints, in six groups (ps):

================================  ====  ======  ======  =======  ======  =====  =====  =====  ======
group                             ends  worst   launch  capture  launch  cells  wires  check  credit
                                                clock   clock    arc
================================  ====  ======  ======  =======  ======  =====  =====  =====  ======
context macro to context macro    3     -13.4   325.5   290.9    233.3   518.4  3.8    50.0   20.5
m_axis_tready to output gate      1     -12.1   port    194.4    776.8   139.1  12.5   84.4   0.0
ingress queue to beat token       11    -9.6    328.7   274.5    77.0    672.7  11.2   22.2   21.4
west pins to ingress control      1     -7.5    port    281.8    730.8   324.3  19.6   20.9   0.0
readout lane control              1     -1.0    336.2   279.6    82.3    653.4  11.7   24.6   21.4
trailer to sector combiner        2     -0.3    302.1   270.7    63.2    704.6  23.0   23.6   39.2
================================  ====  ======  ======  =======  ======  =====  =====  =====  ======

A port's launch arc is its arrival, the budget on top of the reference register's clock arrival.
The cells are 16 to 18 deep on the register paths. Every register path has its launching register
clocked 31 to 57 ps after its capturing one, which the timer's credit takes back only in part. The
output gate is clocked about 90 ps ahead of the registers' mean, and its enable check is 84.4 ps,
so ``m_axis_tready`` reaches it through six cells with less time than any register input.

Hold at FF has no endpoint under +5 ps (the release's worst is +5.3 ps, the trailer queue to the
trailer macro). The crossings, timed with the ECO's 40 ps hold uncertainty, keep their setup slack
(+59.4 ps or more at SS) and their hold slack (+10.5 ps clk to lite_clk and +6.2 ps lite_clk to clk
at FF), so none misses at the grade's period.

The plan was written down from this profile while the grade's first layout, which changes nothing
but the clock period and the synthesis and repair that follow from it (item 1), was already
running:

1. Synthesis mapped for 833.3 ps, and the flow's repair at that period, for every group. The
   logic of the register groups was mapped for 888.8 ps and is 16 to 18 cells deep with 520 to
   700 ps of cells; mapped for the shorter period it is expected to lose the 10 to 25 ps.
2. Context macros: the two macros sit one above the other, so the path has 4 ps of wire and its
   cost is the macro's clock-to-output, the cells and the adverse skew of 34.7 ps. If item 1 is not
   enough, the capture macro's clock pin is to be delayed by a buffer on its leaf, within the 30 ps
   window that the flow keeps for SRAM clock pins.
3. Output gate: the gate's clock pin is early in the tree, so its enable has less than a register's
   share of the period. If item 1 is not enough, the gate is to be placed by the east pins and its
   clock pin delayed toward the registers' mean.
4. Ingress queue to beat token: 54 ps of adverse skew between the queue's and the token's
   registers. If item 1 is not enough, the token registers' leaves are to be clocked later.
5. West pins to ingress control: port budget plus 15 cells into ``s_axis_tready``'s register. Item 1
   alone, since the register must stay at the pins.
6. SLVT cells are left to the repair, within the specification's 32%.

Layouts
-------

Three layouts of the grade were made. The first met timing, and the other two fixed the pins and
the hold buffer count:

=======  ===================================================  =========  =========  =======  ============
layout   change                                               setup SS   hold FF    hold     result
                                                              (flow /    (flow /    buffers
                                                              sign-off)  sign-off)
=======  ===================================================  =========  =========  =======  ============
0        clock period only (items 1 and 6)                    +61.2 /    +7.3 /     4,887    pins moved
                                                              +67.4      +3.6
1        pins of release 1.1 from ``flow/pins_release_1.1``   +46.7 /    +6.9 /     4,954    hold buffers
                                                              +43.7      +6.5                grew
2        setup repair before detailed routing kept to         +33.6 /    +3.8 /     3,672    kept
         failing paths                                        +38.8      +3.9
=======  ===================================================  =========  =========  =======  ============

Layout 0 met setup and hold, but the pin placer placed the pins for the grade's own netlist, and
808 of the 885 signal pins moved from their places in release 1.1. Its sign-off was stopped after
the slack check, since ``[frozen] pins`` would fail. The floorplan now reads every signal pin's
layer and box from ``flow/pins_release_1.1.txt``, which ``make grade-pin-file`` writes from release
1.1's final DEF (``scripts/pin_file``), in place of the pin placer. The release's own floorplan
still runs the pin placer and rebuilds byte for byte.

Layout 1 passed every check of its whole sign-off but mutants (and the record check, which had no
row for the grade yet), with setup +43.7 ps at SS and hold +6.5 ps at FF, but it held 4,954 hold
buffers against release 1.1's 4,899. The clock tree stage had inserted 3,374 (the release 3,638), and the route stage 1,580 more (the release 1,226). Before the
route stage's hold repair, its setup repair had resized 2,135 cells (369 up, 281 down and 1,485 to
another threshold voltage), most of them on paths that met, because the router's repair sizes every
cell for slack and area before detailed routing. That sped up short paths, and the hold repair then
found 59 endpoints under its margin where the release had 18. The ends that took more buffers than
in release 1.1 were the ingress queue's entries (+218, among them the shift from entry to entry
through its select gate and the port paths into the user fields), the egress registers (+55) and the
command registers of the control block (+51), while the scheduler took 69 fewer.

Layout 2 keeps that setup repair to the cells of failing paths (``tools/hooks/setup_repair.tcl``,
passed to the grade's stages only). There were none at global route (+21.0 ps), so the route stage
changed no cell for setup, and its hold repair inserted 298 buffers. The grade then holds 3,672
hold buffers, 1,227 fewer than release 1.1. Setup at SS came out 4.9 ps lower than layout 1 and hold
at FF 2.6 ps lower, both still met at sign-off. Layout 2 is the grade. (The message of commit
d3ea2f2 quotes +4.2 ps of hold, read from the head of a hold report of a slack-only run rather
than from its worst path. The worst hold at FF is +3.9 ps.)

Groups through the flow
-----------------------

Worst setup slack of each group of the profile on layout 2 (ps): at placement with ideal clocks,
after the clock tree on placement estimates, after routing on the router's extraction, and on the
parasitics of the sign-off timing run.

================================  ===========  =========  ======  ========  ============
group                             release 1.1  placement  tree    routing   sign-off
                                  at 833.3                                  parasitics
================================  ===========  =========  ======  ========  ============
context macro to context macro    -13.4        +84.9      +87.5   +85.8     +87.9
m_axis_tready to output gate      -12.1        +112.5     +32.2   +47.1     +44.9
ingress queue to beat token       -9.6         +98.9      +93.4   +94.7     +103.8
west pins to ingress control      -7.5         -42.7      +43.7   +34.6     +37.5
readout lane control              -1.0         +71.4      +84.5   +77.4     +86.2
trailer to sector combiner        -0.3         +9.9       +29.8   +33.6     +38.7
================================  ===========  =========  ======  ========  ============

Synthesis for the shorter period took the register groups from 16 to 18 cells and 520 to 700 ps
down to 15 to 18 cells and 420 to 650 ps (context macros 518.4 to 421.4 ps, output gate 139.1 to
90.7 ps, ingress to token 672.7 to 577.6 ps). No group needed items 2 to 5. The west pins' group
reads -42.7 ps at placement, with 19 cells and 391 ps, until the repair after the clock tree
restructures it to 13 cells and 248 ps. At sign-off the worst setup endpoints are the west pins
into ``s_axis_tready``'s register (+37.5 ps) and the trailer into the sector guard (+38.7 ps), with
the trailer's registers clocked 59.5 ps after the guard's. The worst hold endpoint is ``lite_rst_n`` into
``s_axil_awready``'s register (+3.9 ps at FF and +3.2 ps at TT, the least of the three corners).

The grade's figures
-------------------

All figures below come from the run of ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit e29d331 (run record "Release 1.2"), whose grade layout is layout 2 (final DEF
SHA-256 3d68df65...). Release 1.1's figures are from the same run, and equal those of its own
release run. Figures through an SRAM, the power and the IR drop rest on the macros' typical-only
views and are estimates.

Worst slack at sign-off (ps; func with the 40 ps crossing hold uncertainty, shift at 10 ns):

=====  ========  ============  =========  ========================
mode   corner    setup         hold       release 1.1 setup / hold
=====  ========  ============  =========  ========================
func   SS        +38.8         +6.9       +42.2 / +26.2
func   TT        +134.3        +3.2       +153.2 / +14.5
func   FF        +179.4        +3.9       +212.0 / +5.3
shift  SS        +9,205.5      +6.9       +9,153.4 / +26.2
shift  TT        +9,301.8      +3.2       +9,270.6 / +14.5
shift  FF        +9,354.3      +3.9       +9,332.8 / +5.3
=====  ========  ============  =========  ========================

The worst setup path runs from the trailer's slot-read register into the sector guard (SS), and
from ``m_axis_tready`` into the output clock gate (TT, FF). The worst hold path, at every corner,
runs from ``lite_rst_n`` into ``s_axil_awready``'s register. The outputs keep +116.4 ps of setup at SS
and +44.8 ps of hold at FF.

====================================  ===============================  ===============================
figure                                grade                            release 1.1
====================================  ===============================  ===============================
power, workload run at TT             171.2 mW (147.0 in the macros)   165.7 mW (142.7 in the macros)
static IR drop, VDD / VSS             1.44% / 1.51%                    1.40% / 1.47%
cells in synthesis (synth_cells)      44,285                           43,891
cells in synthesis without buffers    44,172                           43,757
and ties (logic_cells)
standard cells placed, besides fill   52,353                           53,540
and taps
hold buffers                          3,672                            4,899
cell area                             8,906.6 um2                      9,007.4 um2
SLVT share, synthesis / final         6.7% / 7.8%                      4.8% / 1.5%
wire                                  701,369 um, 0 router violations  690,092 um, 0 router violations
clk insertion at SS, min/mean/max     293.8 / 302.5 / 312.1 ps         282.4 / 290.4 / 299.7 ps
clk insertion at FF, min/mean/max     179.6 / 184.8 / 190.2 ps         172.9 / 178.4 / 184.1 ps
clk skew at SS / FF                   18.2 / 10.6 ps                   17.3 / 11.2 ps
SRAM clock pins from the mean, SS     -11.5 to +10.0 ps                -3.0 to +13.3 ps
lite_clk pin tolerance, SS            51.3 late, 89.8 early            69.6 late, 83.7 early
lite_clk pin tolerance, FF            39.4 late, 48.7 early            40.5 late, 36.2 early
guard latency, routed netlist         26 cycles at most                26 cycles at most
====================================  ===============================  ===============================

The power rises by 3.3% at 6.7% more clock, mostly in the macros, whose figures in the
specification's limits stay fixed per macro. The crossing tolerances are measured on the sign-off
run's parasitics against ``constraints/func_1200.sdc`` without the wider hold uncertainty (``make
grade-checks``), and ``make check-skew-tolerance`` (30 ps) passes.

The ``[frozen]`` check compares the grade's final DEF with release 1.1's: pins, pin order and
outline show 0 changes. Its other figures (2,716 cells added, 3,903 removed, 28,057 resized, 49,627
moved, 58,622 nets rerouted) only say that the grade is a layout of its own.

Every other check of the grade's sign-off passed: bench (the twelve runs at 833.3 ps, throughput
107.3, small blocks 100.4, 100.3 and 101.4, guard latency at most 26), gate simulation 24 of 24,
equivalence, RTL, crossings, placement, grid, routing, DRC (0 violations, markers only in the 13
rules that stock blocks break too), LVS, IR, power, clocks, electrical and the constraint checks.
Mutants are open at 24 of 30, as for release 1.1. The project's own checks of the grade (``make
grade-checks``) passed: floorplan and scan targets, SLVT share, clock report, scan shift through
every chain, the four-state reset check, the guard latency on the routed netlist and the port
credit table.

Pictures
--------

.. list-table::
   :header-rows: 1

   * - release 1.1
     - 1,200 MHz grade
   * - .. image:: ../doc/layout.png
          :width: 100%
     - .. image:: ../doc/layout_1200.png
          :width: 100%

The macros and pins stand where they do in release 1.1. The grade's cells are placed afresh.

Not checked
-----------

- The Liberty models' arcs were compared with the timer on release 1.1 only. The grade's constraint
  views passed their check (``VIEWS PASS: 64 slacks within 0.1 ps``). Its rejection case, run on
  them after the release run, first let the bad view pass: the grade's view gives the egress
  outputs their budgets port by port, and the committed edit raised only the release's group line,
  so it changed nothing. The edit now raises either form, and ``make grade-views-case`` rejects the
  grade's view (``egress_outputs func ss setup: view differs by -5.0000 ps``), as the case still
  does for the release's and the ECO's views.
- The IR drop and power take the macros' power from the specification's limits, which do not scale
  with the clock.
- ``make grade-checks`` reads the layout where the flow leaves it and can remake it when a stage's
  inputs have changed, and its port credit report reads the views' SPEF without remaking the views.
  In ``make signoff`` both are built by the grade's sign-off target first.
- The registers of ``m_axis_tvalid`` and the skid's valid stand about 175 um west of the east pins
  (about 80 um in release 1.1).
  Their paths meet timing.
