Release 1.1.1
=============

Release 1.1.1 is commit b49daa1. It mends three weaknesses of the hand-off of release 1.1 and
changes neither the RTL, the bench, the constraints nor any layout script, so the layout, the views
and every sign-off figure of release 1.1 stand as recorded in the run record "Release 1.1". The
figures below were taken on the release 1.1 databases, whose final DEFs are those of the clean
checkout of 76aef6d (release SHA-256 27f22e3e..., ECO SHA-256 b10c0763...).

A failing simulation fails the command
--------------------------------------

The simulator returns 0 after a run whose bench printed BENCH FAIL, so ``make sim`` and ``make
eco1-sim`` used to read as passing. The rule in the Makefile now also reads the run's log: it passes
on exit 0 with a BENCH PASS line and no BENCH FAIL line, and prints ``sim exit N`` last. The bench is
unchanged.

``make check-sim-case`` copies the RTL, ties the guard error input of the error counters to 0 by
``tests/cases/sim_bad/guard_count.patch`` (one line of the control registers), and runs the errors
test on the copy through the same rule. It must end nonzero with the lines that
``tests/cases/sim_bad/expected.txt`` holds::

  ERROR errors cycle 2863: read of 020 (guard errors): expected 00000003 actual 00000000
  ERROR errors cycle 2949: read of 020 (guard errors): expected 00000003 actual 00000000
  ERROR errors cycle 3439: read of 020 alongside a write answered 0 with 00000000, expected the old value 00000001
  BENCH FAIL
  sim exit 1

The case takes 3 s and runs in CI. The latency test on the unchanged RTL ends with ``sim exit 0``.
The latency test does not read the guard counter, so it passes on the broken copy too, which is
why the case runs the errors test.

Output slack without the shared clock-path credit
-------------------------------------------------

An output budget counts from the clock arrival at the reference register, and the timer credits the
output path with the part of the clock tree that the launching register shares with that register
inside the block. ``scripts/output_credit.tcl`` (``make output-credit``, and ``make
eco1-output-credit`` on the ECO's layout) times every port group in each mode and corner in a
session of its own. It reports the worst slack with the project's constraints, the credit in that
worst path, and the group's worst slack with reconvergence pessimism removal switched off. It then
times the worst path again without the removal, and fails unless the slack drops by the reported
credit within 0.01 ps. ``make check-output-credit-case`` feeds the table writer four session reports
with a missing section, a path without slack, an unparsed figure and a raised credit, and expects
exactly those six failures.

On release 1.1 (the ECO's constraints in func, the shift constraints in shift, the views' SPEF;
``CREDIT PASS: 72 rows``), in ps:

==============  =====  =====  ===========================  ===========================
outputs         mode   check  SS slack / credit / without  FF slack / credit / without
==============  =====  =====  ===========================  ===========================
egress          func   setup  123.0 / 15.6 / 107.4         264.7 / 11.9 / 252.7
egress          func   hold   60.3 / 15.6 / 44.7           33.5 / 11.9 / 21.5
s_axis_tready   func   setup  166.7 / 21.1 / 145.6         276.6 / 9.2 / 267.3
s_axis_tready   func   hold   202.5 / 21.1 / 181.4         114.5 / 9.2 / 105.2
s_axil outputs  func   setup  609.4 / 26.2 / 583.1         681.8 / 14.6 / 667.2
s_axil outputs  func   hold   73.0 / 26.2 / 46.8           34.8 / 14.6 / 20.2
scan_out        func   hold   94.5 / 21.1 / 73.4           26.2 / 0.0 / 26.2
scan_out        shift  setup  9236.8 / 15.6 / 9221.2       9381.5 / 11.9 / 9369.6
scan_out        shift  hold   94.5 / 21.1 / 73.4           49.9 / 9.2 / 40.6
==============  =====  =====  ===========================  ===========================

The slacks with credit equal those of the view check to 0.0001 ps. No input group has any credit in
either mode or corner. Every output keeps positive slack without the credit. The least is hold at
FF, +20.2 ps on the s_axil outputs and +21.5 ps on egress, and that is what a receiver's hold time
and its clock's lateness behind the block's mean arrival must fit in. The constraint views carry the
credit inside their budget figures, while the Liberty models' clock-to-output arcs hold the whole
clock path and carry none. The arc of ``m_axis_tuser[34]`` in ``cbp_packer_ss.lib`` agrees with the
timer's arrival from the clk pin within 1 ps, early and late. The integration notes give the whole
table in their section "Clock-path credit on the outputs".

The credit of a group is that of its worst path, not its largest. Some scan_out bits get up to
30.3 ps of credit at SS but are not the worst. About 2.4 ps of the 15.6 ps at SS comes from the
modelled driving cell on the clk port rather than from the tree inside the block.

Crossing figures from sign-off's parasitics
-------------------------------------------

``make crossing-report`` now takes ``CROSSING_SIGNOFF``, the folder of a whole sign-off run. It
checks with ``scripts/signoff_run_layout`` that the run's report names the SHA-256 of the DEF beside
``FINAL_DB``. Each corner's session then reads that run's SPEF of the corner, and refuses a SPEF that
leaves a loaded or routed net without parasitics. Without a run it extracts with the router's rules,
and every report says which source it used. ``make check-signoff-run-case`` (in CI) shows a run that
read another DEF and one without ``FF.spef`` refused, and ``make check-crossing-spef-case`` a SPEF
with one net cut out. In ``make signoff`` the ECO's own checks read the ECO's own sign-off run.

On release 1.1, with the release's constraints and the parasitics of the ECO configuration's sign-off
run on the clean checkout of 76aef6d (``make eco1-crossing-report CROSSING_SIGNOFF=...``), in ps:

==================  ===================  =====================  ======
lite_clk tolerance  router's extraction  sign-off's parasitics  change
==================  ===================  =====================  ======
SS late             68.4                 69.6                   +1.2
SS early            90.9                 83.7                   -7.2
FF late             38.5                 40.5                   +2.0
FF early            41.2                 36.2                   -5.0
==================  ===================  =====================  ======

::

  FF     lite_clk clk      hold        192     36.2        0        4  u_ctrl_lite.write_data[1]$_DFF_P_/QN  u_ctrl_regs.cmd_op[1]$_DFF_P_/D
  tolerance SS late 69.6 early 83.7
  tolerance FF late 40.5 early 36.2

``make check-skew-tolerance`` (30 ps) passes on these figures. The least is now 36.2 ps early at FF,
where 4 endpoints from lite_clk to clk have under 40 ps of hold slack (none on the router's
extraction). The integration notes take their crossing tables from this report. The run's SS and FF
SPEFs are the same file, as the kit has one set of extraction rules.

Not checked
-----------

- ``make signoff`` was not run whole for this release, as nothing that it builds or judges changed.
  The new own checks ran on the release 1.1 databases as above.
- The same-layout check reads the configuration's DEF path from the checkout, and takes the
  ``.odb`` and the DEF beside it to be the same layout.
