ECO 1
=====

ECO 1 is a scripted stage on the routed database of release 1.0 (``build/flow/5_eco.odb``, before
fill). The release's RTL, bench, constraints and scripts are unchanged, so make still rebuilds that
database exactly, and the ECO works on copies.

The change
----------

=============================  ===========================================================================
file                           change
=============================  ===========================================================================
``eco/rtl.patch``              ID bits 15:8 become the read-only field revision, which reads 1. ID reads
                               0xCB010140 at 64 streams.
``eco/bench.patch``            the bench expects revision 1 and runs the review cases of ECO 1 inside its
                               twelve runs (run record "ECO 1 testbench cases")
``eco/crossing_hold.sdc``      a hold uncertainty of 40 ps between clk and lite_clk in both directions, in
                               place of the 10 ps of every path, so that the crossings keep 30 ps for
                               skew between the two clock pins
=============================  ===========================================================================

The reserved-bit rule asked for with the ECO was already in release 1.0: the specification lists a set
reserved bit among the descriptor errors, the scheduler's classification ORs tuser[127:115] of the
registered descriptor into the error, and the errors run sent blocks with bits 115 and 127 set. Only
the format table of the interface description still said "must be zero", and it now states the rule.
The ECO therefore adds no logic for it, and the classification stays where it was, behind the
descriptor register and off the path from s_axis_tuser to the tready flop. The review of the change
(design review, section ECO 1) worked 34 cases, and the bench patch runs every one that the ports
show.

Functional patch
----------------

``make eco1`` applies the patches to copies under ``build/eco1/src`` and synthesizes the patched copy
with the release's synthesis script. ``scripts/eco_patch`` then compares the routed database's own
netlist with the new synthesis. Both are simulated on 8,192 random patterns over the register, macro
and port names that they share, drawn at eight densities so that wide decodes are seen both true and
false. Of 12,123 register and macro inputs and 348 outputs, one differs: the next state of
``u_ctrl_lite.s_axil_rdata[8]``. The new synthesis's gates in front of it are copied one by one,
working back from that input and stopping at every start net that already carries the same function
(nets that are nearly constant over the patterns are never matched). That gave five cells, with the
masters that synthesis chose for them:

=================  ======================  ==============================================
cell               master                  inputs
=================  ======================  ==============================================
``eco1_cell_3``    AND3x1_ASAP7_75t_L      start nets _017987_, _018000_, _019673_
``eco1_cell_2``    AND2x2_ASAP7_75t_L      eco1_cell_3, start net _019672_
``eco1_cell_5``    AND2x2_ASAP7_75t_L      start nets _019681_, _019672_
``eco1_cell_4``    AO221x1_ASAP7_75t_L     start nets _019722_, _018008_, _019724_,
                                           _019715_, and eco1_cell_5
``eco1_cell_1``    AO21x1_ASAP7_75t_L      start net _019723_, eco1_cell_2 and
                                           eco1_cell_4; drives the D pin of
                                           s_axil_rdata[8]
=================  ======================  ==============================================

The start cell ``_052947_`` (AO332x1), which drove the old next state, is left without a load and is
removed. The script then applies its own patch to the start netlist and simulates it on patterns of
another seed, and every register, macro and output must agree with the new synthesis. Sign-off's
equivalence check proves the ECO's netlist equal to the patched synthesis, and its rtl check to the
patched RTL.

The first patch removed one cell too many: the inverter that drives ``_019722_``, which the new AO221
still reads. Sign-off's equivalence check found s_axil_rdata[8] different from the patched synthesis.
The dead-cell sweep now counts the new cells' inputs as loads, and the patch is verified by
simulation as above. ``make check-eco-patch-case`` shows that first patch rejected:

::

  rejected as expected: u_ctrl_lite.s_axil_rdata[8]$_SDFF_PP0_/D differs after the patch
  rejected as expected: net _019722_ has lost its driver

Hold on the crossings
---------------------

With the 40 ps inter-clock hold uncertainty, 16 crossing ends missed the stage's 5 ps hold margin on
the start database, the worst by 20.9 ps at FF. That end is the scan input of
``u_ctrl_lite.write_word[6]``, fed from ``scan_in[15]``, whose budget counts from clk; the SDFH's scan
input stays timed in the functional mode with scan_en held at 0. The others are read data registers
of the AXI4-Lite port, fed from clk registers, and command registers of the core, fed from lite_clk
registers.

A first layout repaired those ends under 40 ps. Sign-off then read the worst lite_clk to clk crossing
(``write_data[13]`` to ``cmd_stream[5]``) at +0.36 ps of hold at FF, where the stage had +5 ps, so the
skew tolerance by sign-off's timing was only 30.4 ps. The stage now repairs the crossings alone under
45 ps, while the sign-off constraint stays at 40 ps. Start cells are marked do-not-touch during the
repair, and the router's hold repair is limited to the ends that miss and moves no cell, through the
hook named in tools/. Without those two options it had also padded ends that met the margin, taking
263 buffers and 29 resized start cells for the 16 ends. Under 45 ps, 29 ends miss the margin (the
worst by 25.9 ps at FF) and take 35 buffers: 19 read data bits, seven command registers and the scan
input above, and the inputs of two start cells in front of crossing ends (``_052945_`` and
``rebuffer3942``).

Placement and routing
---------------------

Each new cell starts at the mean of the cells that it connects to and is legalized with every start
cell locked, so no start cell moved. The wires of every net whose pins changed are removed, and the
incremental global route and the detailed router route those nets alone. The stage ends with no
router violation. Fill, GDS, the views, the bus plan and the clock report follow as for the release.

.. image:: eco1_region.svg

The picture (``make eco1-picture``) shows the changed region, with the new logic in red and the hold
buffers in orange. The new logic stands beside the AXI4-Lite read data registers, the hold buffers
beside the registers that they feed, and two buffers of the scan input chain near the south scan pins.

Figures
-------

Both columns come from one clean-checkout run of ``make signoff THREADS=14 SIGNOFF_FLAGS=--record``
on commit 76aef6d (run record "Release 1.1"): the release's whole sign-off for the start layout, and
the ECO configuration's for the ECO. Slack is the sign-off's worst, with extracted parasitics and 5%
OCV. Figures through the SRAMs rest on their typical-only views and are estimates.

=======================  ==================  ==================
check                    release 1.0 layout  ECO 1
=======================  ==================  ==================
setup, func, SS          +42.2 ps            +42.2 ps
setup, func, FF          +212.0 ps           +212.0 ps
hold, func, SS           +23.4 ps            +26.2 ps
hold, func, FF           +5.3 ps             +5.3 ps
setup, shift, SS         +9,153.4 ps         +9,153.4 ps
setup, shift, FF         +9,332.8 ps         +9,332.8 ps
hold, shift, SS          +23.4 ps            +26.2 ps
hold, shift, FF          +5.3 ps             +5.3 ps
placed cells             53,501              53,540
wire length              690,021 um          690,092 um
power at TT              165.73 mW           165.73 mW
IR drop, VSS             1.47%               1.47%
=======================  ==================  ==================

The ECO's sign-off times the crossings with the 40 ps uncertainty, and its worst hold at FF is still
the release's own path, from the trailer queue to a trailer macro's address. The worst setup path,
between the two context macros, is untouched.

The crossings, measured by ``make crossing-report`` against the release's constraints (10 ps hold
uncertainty) with one corner loaded in each session:

=====================  ===============  ===============  ===============  ===============
paths                  hold SS, before  hold SS, after   hold FF, before  hold FF, after
=====================  ===============  ===============  ===============  ===============
clk to lite_clk        +25.1 ps         +68.4 ps         +11.8 ps         +38.5 ps
lite_clk to clk        +83.6 ps         +90.9 ps         +29.9 ps         +41.2 ps
=====================  ===============  ===============  ===============  ===============

Setup on the crossings stays above 107 ps at SS and 256 ps at FF. The clock-pin skew tolerance is
therefore 68.4 ps late and 90.9 ps early at SS, and 38.5 ps late and 41.2 ps early at FF, and
``make check-skew-tolerance`` passes with 30 ps asked for. These figures rest on the router's
extraction; by sign-off's timing the tolerance is at least 35.3 ps each way (40 ps less 10 ps,
plus the 5.3 ps of hold left at FF).

The frozen table, against the release's routed database:

====================  ======  ==========================================================
figure                value   bound in the ECO's configuration
====================  ======  ==========================================================
cells_added           40      42
cells_removed         1       listed under except: ``_052947_``, the old next-state gate
cells_resized         0
cells_moved           0
nets_rerouted         84      95
placement, clock      pass    no start cell moved, no clock tree cell or sink changed
tree, pins, pin
order, outline
====================  ======  ==========================================================

The 40 cells are the five of the new logic (AND3x1, two AND2x2, AO221x1, AO21x1) and 35 hold buffers
(23 BUFx2 and 12 BUFx4). The bounds are derived in the configuration from the start database: 5 cells
of logic, and 37 buffers for the 29 ends that miss the margin at 8 ps a buffer (4 for the worst end,
2 each for five ends short by 8 to 16 ps, 1 each for the other 23), and 66 plus 29 nets.

The ECO's own checks in the same run: the scan shift through all 16 chains, the four-state reset
check (ID reads cb010140 after reset) and the guard latency on the routed netlist (26 at most in the
eleven runs without backpressure) pass, the clock report is unchanged, and gate simulation passes
24 of 24 in sign-off.

Failed or not checked
---------------------

- The first patch removed a cell that the new logic reads; sign-off's equivalence check caught it.
- The first layout left the crossings 0.36 ps above the 40 ps uncertainty in sign-off; the stage now
  aims 5 ps further.
- The random-pattern match in ``scripts/eco_patch`` is not a proof. Sign-off's equivalence and rtl
  checks are.
- The mutant check of the ECO configuration is open at 24 of 30, with the release's survivors
  (``signoff/pending``).
