Scan chains in clock tree order
===============================

The routed layout of the run "Leftover row during a dropped block" held 13,944 hold buffers among
its 63,144 placed cells, and most of them sat between neighbouring scan flops (QN to SI). We
measured the scan links on the clock tree stage before hold repair, moved the chain order to the
tree, and then set the hold repair margin from the measured gap between the flow and the sign-off.

Cause
-----

The placement stage stitches the chains by location, in vertical stripes. The clock tree stage
then builds its tree with its own clustering, so that only 2,853 of the 11,942 flop-to-flop links
shared a leaf buffer. The new report of the clock tree stage (``build/flow/cts_scan_links.tsv``,
summary in ``build/flow/logs/4_cts.log``) read at FF before repair::

    Scan links: ff       links 11942 same_leaf  2853 capture_later 11503 skew_max   26.6 failing  1007 (same_leaf 0, by_skew 1007, own_hold 0) under_12_ps  7271 (by_skew 7224)
    Scan links: shift_ff links 11942 same_leaf  2853 capture_later 11503 skew_max   26.6 failing  1007 (same_leaf 0, by_skew 1007, own_hold 0) under_12_ps  7271 (by_skew 7224)

Skew here is the capture arrival less the launch arrival after pessimism removal. The functional
mode times the SI pins as the shift mode does, so both modes read the same. Every miss, and 7,224
of the 7,271 links under the 12 ps margin, would have passed with the two flops clocked together.
None was the flop's own hold against its clock-to-Q. Links under one leaf buffer had 0.4 ps of skew
on average and 18.0 ps of slack. Links between leaves had 11.2 ps of skew and 6.7 ps of slack,
because the 5% early and late derates act on every buffer below the common branch.

Fix
---

- The clock tree stage walks each clock's tree from its port, nearest branch or flop first, and
  cuts the chains from that order right after the tree is built. The ports, the lite_clk chain on
  its own clock and the chain lengths stay as they were. The stitch stage keeps the location order
  for placement and the floorplan check.
- A chain may end neither on a flop that drives an output port nor on a flop whose D comes straight
  from an input port, which covers the first stage of both reset pipes. The stitch stage had ended
  chain 1 on ``u_core_reset.stage[0]`` and chain 0 on a flop loaded from ``s_axis_tdata``. Its
  placed netlist with the new ends was proved equal to the synthesized one (``make equiv``, 15 s).
- The worst hold at FF had read 11.3 ps on the repaired global routes, 8.2 ps after extraction and
  7.5 ps in the sign-off. The hold margin went from 12 to 5 ps to cover those 3.8 ps.

The same report after the change::

    Scan links: ff       links 11942 same_leaf 11435 capture_later 10992 skew_max   21.1 failing     0 (same_leaf 0, by_skew 0, own_hold 0) under_5_ps    14 (by_skew 14)

With the 12 ps margin still in place, 177 links were under it. Every run was ``make final
THREADS=8`` in the branch's own build folder, about 1.5 minutes from the clock tree stage on.

Results
-------

Before is the layout of the run "Leftover row during a dropped block" (commit e3794e2) with its
flow logs and its whole sign-off. After is the layout built from the files of commit 4613f8b,
checked by ``signoff run signoff/cbp_packer.toml -j 8 --only lock,slack,placement,routing --out
build/so_hold`` and by ``--only power --out build/so_power``. Hold buffers are the cells that hold
repair inserted (named ``hold*``) and that remain in the final layout. A rebuild from the
floorplan on commit 4da4b03, in a scratch build folder, gave the same final DEF byte for byte.

=========================================  ===============  ===============  ===============
Figure                                     Before           Tree order,      After
                                                            12 ps margin     (5 ps margin)
=========================================  ===============  ===============  ===============
Hold buffers in the final layout           13,944           6,079            5,945
Hold buffers on scan links (SI only)       8,726            not counted      57
Placed cells, without taps and fill        63,144           55,249           55,115
Cell area (sign-off)                       9,734.8 um2      not run          9,074.9 um2
Power (sign-off, estimate)                 166.2 mW         not run          165.7 mW
Hold at FF, func and shift (sign-off)      +7.5 ps          not run          +7.8 ps
Setup at SS, func (sign-off)               +42.1 ps         not run          +54.5 ps
Hold at FF, flow after routing             +8.2 ps          +10.7 ps         +7.9 ps
Setup at SS, flow after routing            +39.2 ps         +50.5 ps         +46.9 ps
Wire length (sign-off)                     702,152 um       not run          693,774 um
Chain lengths                              785, 786 (x14),  same             same
                                           169
=========================================  ===============  ===============  ===============

The lock check failed in this run, because the locked copy of the limits file that it compares
against was missing from the workplace. Placement, slack and routing passed, with the worst hold
at FF on a scan link (``u_core.u_lane.g_buffer[7].data[51]`` to ``data[49]``). Every
chain shifts (``make check-scan``), and ``make clock-report`` passed with clk skew 19.5 ps at SS and
12.2 ps at FF.

The power check passed in 1,433 s. Combinational logic took 11.2 mW of the 165.7 mW against
11.6 mW before, while sequential and clock power stayed at 7.9 and 4.2 mW and the macros' estimate
at 142.5 mW.

Of the 5,945 hold buffers left, 3,365 drive flop D pins, 2,455 drive logic, 66 drive SRAM inputs,
57 drive scan inputs and 2 drive output ports. Before repair, 1,030 of the 1,062 D endpoints that
missed hold at FF were fed from input ports, whose minimum delay is zero at the mean clock arrival,
and 261 SRAM data inputs missed as well. Neither depends on the chain order.

Unchecked
---------

- No whole sign-off was run. Equivalence, structure, crossings, clocks and electrical checks were
  not run on this layout, so the new chain ends are unchecked by the crossing check.
- The walk orders branches by distance only. Ordering sibling leaves from late to early arrival
  could remove the 14 links still under the margin, which was not tried.
