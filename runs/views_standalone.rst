Standalone constraint views
===========================

The hand-off views carried copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``, and the
constraints that the timing models were written from were the functional copy without its input
drivers. All of them sourced the sign-off kit's ``sdc.tcl`` for ``at_mean_arrival``, which a chip
top has neither as a file nor as a procedure. Once the tree is built, the procedure returns
``-clock CLOCK -reference_pin PIN``, so every port budget counts from the clock arrival at one
register near the mean, at whatever corner is loaded.

The router's own SDC writer does not resolve this. ``write_sdc`` on the functional constraints
keeps the pin::

    set_input_delay 445.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core.u_lane.g_buffer[6].data[110]$_DFF_P_/CLK}] [get_ports {m_axis_tready}]

Fix
---

``flow/view_constraints.tcl`` now runs once for each mode and corner, with only that corner's
libraries loaded. It reads the project's constraints and the views' SPEF on the final layout, runs
each budget command again to learn its clock, reference pin and ports, and writes the constraints
back with plain delays and without the ``source`` line. The rest of the file is kept as written.

We took the rule for the figures from the timer's own path reports at SS. An input path starts at
the reference register's late arrival for setup and its early arrival for hold, with no
reconvergence credit. An output is required against the early arrival for setup and the late one
for hold, and the timer adds the credit for the clock path that the launching register shares with
the reference register. For ``m_axis_tvalid`` at SS that credit is 15.6 ps::

    -27.0000 1139.6304   clock uncertainty
     15.5858 1155.2162   clock reconvergence pessimism
   -445.0000  710.2162   output external delay

The credit is one figure for every port of the ingress, egress and AXI4-Lite groups, and differs
from bit to bit of ``scan_out`` (0 to 30.3 ps at SS), so those bits get lines of their own.

The timing models are written from ``view_ss.sdc`` and ``view_ff.sdc``, which are now the
functional views without ``set_driving_cell``. The FF model came out byte for byte as before. The
SS model differs in 6,346 lines, mostly in the fourth decimal of pin loads (0.5798 against 0.5799
fF), because the SS session used to time on its own extraction in memory and now reads the written
SPEF like the FF session. A model written from the old constraints with the SPEF read from the file
is identical to the new one, so the constraints themselves did not move the model.

==========================  ==================================================  =============================================
item                        before                                              after
==========================  ==================================================  =============================================
constraint files            ``cbp_packer_func.sdc``, ``cbp_packer_shift.sdc``,  ``cbp_packer_func_ss.sdc``, ``_func_ff``,
                            ``view_ss.sdc``, ``view_ff.sdc``                    ``_shift_ss``, ``_shift_ff``, ``view_ss.sdc``,
                                                                                ``view_ff.sdc``
files that source sdc.tcl   all four                                            none
port budgets                ``-reference_pin`` chosen when read                 plain delays for one corner
sessions of ``make views``  2                                                   4 for constraints, 2 for models, 16 for the
                                                                                check
==========================  ==================================================  =============================================

Check
-----

``make views`` then times every port group with the project's constraints and with the views, each
constraint set, mode and corner in a session of its own on the final layout and the views' SPEF
(``scripts/view_slacks.tcl``), and ``scripts/compare_view_slacks`` fails a group whose worst setup
or hold slack differs by more than 0.1 ps, or that has no path or no figure.

Commands: ``make final views THREADS=4`` on commit 845346d from an empty build folder, then ``make
views THREADS=4`` with these changes (commit c86e831). The final layout is that of release 1.0 (DEF
SHA-256 27f22e3ea10f52a3). The views stage took 28.7 s, its check included. Lines from ``cbp_packer_view_check.txt``::

    group           mode   corner  check  project (ps)  view (ps)  difference (ps)  result
    ingress_inputs  func   ss      setup  47.1483       47.1483    +0.0000          pass
    ingress_inputs  func   ss      hold   37.7426       37.7427    +0.0001          pass
    egress_outputs  func   ss      setup  123.0236      123.0236   +0.0000          pass
    m_axis_tready   func   ss      setup  44.3149       44.3149    +0.0000          pass
    resets          func   ss      setup  99.2661       99.2661    +0.0000          pass
    egress_outputs  func   ff      hold   33.4503       33.4504    +0.0001          pass
    scan            shift  ff      hold   10.3003       10.3004    +0.0001          pass
    VIEWS PASS: 64 slacks within 0.1 ps

The largest difference of the 64 figures is 0.0001 ps, the rounding of the written delays.

The check must reject a bad view (``make check-views-case``, 3.7 s). The bad view is made at run
time from the good functional SS view by ``tests/cases/views_bad/raise_egress_budget.awk``, which
raises the egress ``-max`` delay by 5 ps, and only that mode and corner are timed::

    egress_outputs  func  ss      setup  123.0236      118.0236   -5.0000          FAIL
    FAIL egress_outputs func ss setup: view differs by -5.0000 ps
    VIEWS FAIL: 1 of 16 slacks differ by more than 0.1 ps or are missing

Unchecked
---------

- The check compares the worst slack of each group, not every port or path.
- The views were read by the router only. Neither sign-off nor OpenROAD has read them, and no top
  was timed with them and the timing models.
- The arrivals in the views lie 3 to 8 ps after the means of the clock table in the integration
  notes, which come from a separate extraction in OpenROAD. The figures are right for the views'
  own SPEF only.
- The output figures keep the credit for the clock path shared with the reference register, as the
  project's timing does. A receiver at the top shares no clock path inside the block.
