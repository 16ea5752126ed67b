Layout at 64 streams
====================

This is the first layout of the design at NUM_STREAMS = 64 from synthesis to GDS, with 22 macros and
the functional constraints at 888.8 ps. From the clock tree on the shift constraints are timed beside
them. It was made with ``make final THREADS=4`` in the official build folder on the RTL of commit
2163114, with the flow files that were then committed in 7142b54. The whole run took 2 min 31 s,
synthesis included.

Results
-------

================================ ========= ============ ========== ===========
Stage                            Corner    Setup (ps)   TNS (ps)   Hold (ps)
================================ ========= ============ ========== ===========
Placement, ideal clocks          SS        0.0          0.0        +10.7
Clock tree, estimated wires      SS        +1.7         0.0        +22.2
Clock tree, estimated wires      FF        +188.3       0.0        +8.6
Route, extracted                 SS        +39.3        0.0        +20.7
Route, extracted                 FF        +214.2       0.0        +7.3
================================ ========= ============ ========== ===========

The shift mode met hold by the same margins as the functional mode at every stage, and its setup
slack was over 9 ns against the 10 ns scan clock. The ECO stage found nothing to repair.

======================================= ===============================================
Figure                                  Value
======================================= ===============================================
Die                                     317.52 x 158.76 um
Utilization at the floorplan            52.0%
Standard cells after routing            62,513 (9,737.2 um2), and 6,136 taps
Area with macros and taps               27,547 um2
Global route                            no gcell without free tracks, 94 over the
                                        adjusted capacity
Detailed route violations               0
Antenna violations                      0
Runtime                                 10 s synthesis, 18 s floorplan to scan stitch,
                                        46 s clock tree, 52 s route, 25 s ECO, fill,
                                        GDS and bus plan
======================================= ===============================================

An earlier run of the same flow on commit 4cabc3a gave +41.0 ps setup at SS and +9.1 ps hold at FF
after routing, also with no violation. Both runs are in the runs table.

The clock tree stage added 11,041 hold buffers and the route stage 2,510 more. Of these 13,551,
9,409 lead to scan inputs, where a flop's output feeds the next flop directly, and 182 to macro
pins. The hold margin of 12 ps sets part of that count.

Fixes
-----

Three faults of the last layout at 48 streams were mended before these runs.

The two context macros were stacked edge to edge. The wire to the lowest pin of the upper macro
then came too close to the obstruction of the lower one on M4, and the router left that one
spacing violation after every round. The floorplan now puts four M4 tracks (0.192 um) between them,
with the pitch read from the technology and the position snapped to the pin grid.

Sign-off's electrical check found 46 ports whose net met logic without a buffer (``rst_n``,
``s_axil_araddr[*]`` and others). The placement stage now buffers every port with ``BUFx2``, and
``scan_en``, which the functional constraints hold by case analysis, gets its buffer by
``insert_buffer``. The scan ports have no loads or drivers until the chains exist, so the stitch
stage adds their buffers. Only ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` are left without
one, because they drive nothing.

The layout used to be built against a copy of the functional constraints with ``scan_en`` free, so
that the shift paths would get hold repair. That timed ``scan_en`` into every SE pin at 888.8 ps,
which no sign-off mode does, and the placer and repair spent their effort on it. The placement and
repair now use the functional constraints as they are. From the clock tree on, the stages also read
the shift constraints as a second mode with a slow and a fast scene, so that every repair sees the
hold of both modes. Note that the functional mode already checks hold at the scan inputs, because
the SI hold check of the flops does not depend on SE.

================================= ========================= ====================
Figure                            Before                    After
================================= ========================= ====================
Route violations (48 streams)     1 (M4 spacing)            0
Ports without a buffer            46                        4, with no load
Placed setup slack, 2163114       -13.8 ps, TNS -34.7 ps    0.0 ps, TNS 0.0 ps
Placed setup slack, 4cabc3a       -39.8 ps                  0.0 ps
================================= ========================= ====================

The placed slack before is a placement of the same netlist with ``scan_en`` free. At 4cabc3a every
failing path started at ``scan_en``. At 2163114 the ``scan_en`` paths had 164 ps to spare behind
the new port buffer, and the worst path ran from ``trailer_slot_read`` to the sector guard. The log
lines behind these figures are kept with the tools' log excerpts.

Sign-off and clock trees
------------------------

We ran seven of the sign-off groups on the final layout of commit 2163114. Every one passed.

============  =====  ========================================================
Group         Items  Figures
============  =====  ========================================================
placement     4
grid          7
macros        15
electrical    13     every switching port has its buffer
slack         36     setup +46.3 ps, hold +8.4 ps
routing       6      no violation, 713,060 um of signal wire
clocks        16
============  =====  ========================================================

The other groups were not run on this layout. The clock report (``make clock-report``) passed at
every corner in both modes. The worst clk skew is 27.5 ps at SS, with the SRAM clock pins between
7.7 ps before and 10.9 ps after the register mean, and the worst clock slew 56.6 ps.

Bus plan
--------

The stations are placed in their regions across the central channel. The layers are those of the
wires into the stations' data inputs, most used first, and the slack is the worst setup slack at
the slow corner after routing.

=======  =========================  ==============  =============  ==========================  =========  =========
Station  Hierarchy                  x (um)          y (um)         Layers                      Stage in   Stage out
=======  =========================  ==============  =============  ==========================  =========  =========
west     ``u_core.u_station_west``  158.1 to 163.3  57.5 to 100.2  M4, M3, M5, M2, M6, M1, M7  +479.2 ps  +535.0 ps
east     ``u_core.u_station_east``  214.7 to 219.1  57.5 to 97.5   M3, M4, M2, M5, M1, M6, M7  +412.6 ps  +92.9 ps
=======  =========================  ==============  =============  ==========================  =========  =========

Each station has 259 registers. The stage out of the east station feeds the sector guard's CRC tree
and is the tightest stage of the bus.

Layout
------

The placed picture shows the logic along the central channel and in the pin channels of the banks,
with both station regions filled. The north-west and south-west corners of the west zone are
nearly empty. In the routed picture M5 and M6 cross the store field above the macros, and the
densest routing is in the channel between the east macro pairs.

Open points
-----------

- The core is computed from this netlist (308.88 x 154.44 um) and is not yet frozen. The
  specification gives 304.56 x 152.28 um from an earlier measurement.
- The lite_clk flops form one scan chain of 169 flops, against 785 or 786 for each of the 15 clk
  chains.
- The hold buffers grow the cell count by about a quarter. A scratch run of the same netlist with
  a hold margin of 6 ps added 11,791 hold buffers in place of 13,551 and left +5.6 ps of hold at
  FF after routing, so the margin stays at 12 ps. Most of the buffers mend real misses, since 2,903
  endpoints missed hold at FF before any repair.
