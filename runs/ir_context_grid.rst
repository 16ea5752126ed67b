Static IR drop at the context macros
====================================

The first power and IR run of the sign-off command that got past the testbench (the testbench with
the scan probe, on the layout of the run record "Whole sign-off on the frozen layout", run with
``--only lock,power,ir``) failed both rails:

::

  fail drop/VDD: 6.9349 % (at most 3), 48.5 mV at u_core.u_trailer.u_context_high.u_macro (241.891, 105.792)
  fail drop/VSS: 6.2497 % (at most 3), 43.7 mV at u_core.u_trailer.u_context_high.u_macro (241.891, 105.408)
  figures: power_mw=166.29

Diagnosis
---------

The average drop was 1.3 mV, and every other macro stayed within 10 mV, so the fault was local to the
two context macros. The sign-off run gives each of them 4.2 mW (about 6 mA at 0.7 V), close to a
store macro's 6.7 mW, from 88 um2 against 701 um2. Three things fed them badly:

- the core grid's M7 straps have a pitch of 10.8 um, so one VDD and one VSS strap crossed the
  14.6 um wide macros, and each carried up to 6.8 mA from M8 straps 6 to 10 um away
- the macro grid had one M6 strap of each net over a 6 um tall macro
- the two macros stand 0.19 um apart, and their grid halos overlapped, so the lower macro's grid cut
  the upper macro's M5 straps short. Three of the upper macro's eight supply bars had no via (the
  analysis warned that 37.5% of its pin area reached no source)

Fix
---

The context macros got a grid of their own (``flow/pdn.tcl``, section CONTEXT MACRO GRID): M5 as
before, M6 at a 1.35 um pitch, M7 at 2.7 um, and an M8 strap pair over each macro, which meets the
core grid's M9 pins directly above. The grid keeps its halo on the west and east sides only. Every
other stage is unchanged.

We judged the change with a quick analysis of our own on the final layout before the full run
(OpenROAD's analyze_power_grid with the sign-off run's instance powers and layer resistances, the
straps of the top layer as sources). It is an estimate. The sign-off figures after the fix come from the
run record "Whole sign-off with the context macro grid", where the worst point moved to the store
macros of bank 0 (9.8 mV on VDD, 10.3 mV on VSS).

=========================  ===============  ===============
Figure                     Before           After
=========================  ===============  ===============
Sign-off IR drop, VDD      6.93%            1.40%
Sign-off IR drop, VSS      6.25%            1.47%
Own estimate, VDD          8.85%            1.10%
Own estimate, VSS          not run          1.17%
Routed setup at SS         +33.8 ps         +63.0 ps
Routed hold at FF          +9.7 ps          +8.3 ps
Crowded gcells             91               95
Router violations          0                0
=========================  ===============  ===============

The setup and hold figures are the flow's own, after extraction.
