Layout on the frozen outline
============================

RTL freeze fixed the core at 315.36 x 157.68 um (die 324.0 x 162.0 um), derived in the specification
from 52% of the scan netlist's cell area plus the macros. The earlier 64-stream layout had sized its
core from the netlist before the scan swap, which left the scan netlist at 53.8% of a
308.88 x 154.44 um core. This run repeats that layout on the frozen outline, with the same RTL
(commit 2163114) and flow, by ``make final BUILD=build/frozen THREADS=4`` in 2 min 47 s.

================================ ========= ============ ========== ===========
Stage                            Corner    Setup (ps)   TNS (ps)   Hold (ps)
================================ ========= ============ ========== ===========
Placement, ideal clocks          SS        0.0          0.0        +10.4
Clock tree, estimated wires      SS        +11.8        0.0        +21.7
Clock tree, estimated wires      FF        +193.0       0.0        +8.9
Route, extracted                 SS        +33.8        0.0        +22.0
Route, extracted                 FF        +222.7       0.0        +9.7
================================ ========= ============ ========== ===========

The route had no violations and no antenna markers, and 91 gcells stood over the adjusted capacity
with free tracks left. After routing the block holds 62,463 standard cells besides 6,280 taps, with
11,054 hold buffers from the tree stage and 2,224 from the route stage. The floorplan and scan target
check passes all eleven targets, with the scan netlist at 51.6% of the core.

Against the earlier layout the routed setup slack fell from +39.3 to +33.8 ps and the fast-corner
hold rose from +7.3 to +9.7 ps. Both are within the run-to-run spread that small floorplan changes
gave before. The bus plan moved with the wider core:

=======  ======================  =====  ==============  =============  ==============
station  instance                flops  centre (um)     slack in (ps)  slack out (ps)
=======  ======================  =====  ==============  =============  ==============
west     u_core.u_station_west   259    166.03, 79.02   +465.9         +554.1
east     u_core.u_station_east   259    222.70, 76.70   +403.3         +94.8
=======  ======================  =====  ==============  =============  ==============

Both stations route mostly on M3 and M4 inside the central channel, with M5 and M6 over the store
macros. The sign-off command has not been run on this layout yet; its last whole run was on the
layout of the record "Layout at 64 streams".
