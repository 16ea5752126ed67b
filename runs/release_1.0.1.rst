Release 1.0.1
=============

Release 1.0.1 changes the hand-off views and the integration notes of release 1.0 and nothing that
builds the layout. The RTL, constraints and flow scripts are those of release 1.0, and a clean
checkout rebuilds the same final DEF (SHA-256 27f22e3ea10f52a3...), so the layout and every figure of
release 1.0 stand.

Constraint views
----------------

The views used to be copies of ``constraints/func.sdc`` and ``shift.sdc``, which source the sign-off
kit's ``sdc.tcl`` for ``at_mean_arrival``. A chip top has neither the file nor the procedure. The
views are now written by ``flow/view_constraints.tcl``, once for each mode and corner with only that
corner's libraries loaded: ``cbp_packer_func_ss.sdc``, ``_func_ff``, ``_shift_ss`` and ``_shift_ff``.
Each port budget is a plain ``set_input_delay`` or ``set_output_delay`` with the reference register's
clock arrival at that corner added as a number, and no file is sourced. The timing models are
written from ``view_ss.sdc`` and ``view_ff.sdc``, the functional views without input drivers. The
project's own constraints still use the procedure.

``make views`` then reads each view and the project's constraints on the final layout, one session
for each mode, corner and constraint set, and fails unless the worst setup and hold slack of every
port group agree within 0.1 ps. On the release layout all 64 figures agree within 0.0001 ps:

::

  group           mode   corner  check  project (ps)  view (ps)  difference (ps)  result
  ingress_inputs  func   ss      setup  47.1483       47.1483    +0.0000          pass
  egress_outputs  func   ss      setup  123.0236      123.0236   +0.0000          pass
  m_axis_tready   func   ss      setup  44.3149       44.3149    +0.0000          pass
  s_axil_inputs   func   ss      hold   25.4004       25.4004    +0.0000          pass
  scan            shift  ff      hold   10.3003       10.3004    +0.0001          pass
  VIEWS PASS: 64 slacks within 0.1 ps

``make check-views-case`` raises the egress output budget of the functional SS view by 5 ps and reads
it again. The check rejects it:

::

  rejected as expected: egress_outputs func ss setup: view differs by -5.0000 ps

The run record "Standalone constraint views" gives the rule for each figure, including the credit
for the clock path that an output's launching register shares with the reference register.

Domain-crossing figures
-----------------------

``scripts/crossing_report.tcl`` (``make crossing-report``) now measures the clk to lite_clk and
lite_clk to clk slacks on the final layout, one corner a session, and ``make integration-doc`` takes
them from its report. The figures are those that an outside script had measured before. The notes
now also give the clock-pin skew that the chip top may leave:

======  ==================  ===================
corner  lite_clk late (ps)  lite_clk early (ps)
======  ==================  ===================
SS      25.1                83.6
FF      11.8                29.9
======  ==================  ===================

``make check-skew-tolerance`` asks for 30 ps each way at both corners. It fails on this layout in
three of the four figures, and ``make check-skew-tolerance-case`` shows the same rejection from the
committed report without a layout (run record "Clock crossings and pin skew tolerance"). ECO 1 widens
the tolerance.

Clean-checkout run
------------------

On a clean clone of commit a7389bf with build/ empty and an empty HOME:
``make views THREADS=6 && make check-views-case && make crossing-report && make
check-skew-tolerance-case`` took 2 min 17 s and passed, and ``make check-skew-tolerance`` failed as
above. The views it wrote:

=============================  ==========
file                           size
=============================  ==========
``6_final.gds``                134,806 kB
``6_final.odb``                278,305 kB
``bus_plan.rst``               6 kB
``bus_plan.svg``               211 kB
``bus_plan.txt``               3 kB
``cbp_packer.lef``             143 kB
``cbp_packer.spef``            98,335 kB
``cbp_packer.v``               7,354 kB
``cbp_packer_ff.lib``          2,446 kB
``cbp_packer_func_ff.sdc``     5 kB
``cbp_packer_func_ss.sdc``     5 kB
``cbp_packer_shift_ff.sdc``    4 kB
``cbp_packer_shift_ss.sdc``    4 kB
``cbp_packer_ss.lib``          2,447 kB
``cbp_packer_view_check.txt``  6 kB
``view_ff.sdc``                5 kB
``view_ss.sdc``                5 kB
=============================  ==========

The only ``source`` left in the constraint views is the ``-source`` option of the generated clock.

Not run or open
---------------

- No sign-off run was made for release 1.0.1, since the layout is unchanged. The integration notes'
  sign-off line and IR drop table come from the release 1.0 sign-off, which read the same DEF.
- The views were read only by the router's timer in the check. No chip top was timed with them.
- The output budgets keep the credit for the clock path shared inside the block (up to 30 ps on
  ``scan_out``, 15.6 ps on the egress outputs at SS), which a receiver at the top does not share.
  Matching the project's slacks within 0.1 ps needs it.
- The design is still not signed off: the mutant check stays open as in release 1.0.
