Clock crossings and pin skew tolerance
======================================

The slacks between clk and lite_clk in the integration notes used to come from a one-off
measurement that no make target repeated. They now come from ``scripts/crossing_report.tcl``, which
``make crossing-report`` runs in the router on the final database. SS and FF are each timed in a
session with only their own libraries loaded. The SS session extracts the layout with the platform's
RC rules and writes ``crossing.spef``, which the FF session reads, because the platform has one set
of rules. ``make check-skew-tolerance`` then judges the pin skew that the slacks allow.

Layout
------

The release 1.0 layout, rebuilt from commit 845346d with ``make final views THREADS=4``. Its DEF has
the SHA-256 27f22e3ea10f52a3 of the layout that the whole sign-off of the run record "Release 1.0"
read. Command: ``make crossing-report THREADS=4``, 7.0 s for both sessions.

Results
-------

======  ===============  =========  ===========  ==========  =====================
corner  paths            endpoints  worst setup  worst hold  hold under 30 / 40 ps
======  ===============  =========  ===========  ==========  =====================
SS      clk to lite_clk  65         +115.9 ps    +25.1 ps    1 / 1
SS      lite_clk to clk  192        +107.9 ps    +83.6 ps    0 / 0
FF      clk to lite_clk  65         +256.1 ps    +11.8 ps    3 / 22
FF      lite_clk to clk  192        +330.6 ps    +29.9 ps    1 / 9
======  ===============  =========  ===========  ==========  =====================

These are the figures that the integration notes gave before, to the tenth of a picosecond (setup at
SS +115.9 and +107.9 ps, hold at FF +11.8 and +29.9 ps), so the script reproduces the former
measurement.

==========  ==================  ===================
corner      lite_clk late       lite_clk early
==========  ==================  ===================
SS          25.1 ps             83.6 ps
FF          11.8 ps             29.9 ps
==========  ==================  ===================

The worst paths, from the report::

    FF     clk      lite_clk hold         65     11.8        3       22  scan_in[15]  u_ctrl_lite.write_word[6]$_DFFE_PP_/SI
    FF     lite_clk clk      hold        192     29.9        1        9  u_ctrl_lite.setup_lba[28]$_SDFFE_PP0P_/QN  u_ctrl_regs.cmd_lba[28]$_DFF_P_/D
    SS     clk      lite_clk setup        65    115.9        -        -  rst_n  u_ctrl_lite.u_lba_gate.u_cell/ENA

The crossings are every path that the timer launches on one clock and captures on the other, port
paths included. Every setup path from clk to lite_clk starts at a port (``rst_n`` at 64 endpoints,
``scan_in[15]`` at one), and the worst hold from clk to lite_clk at both corners is ``scan_in[15]``
into the scan input of a lite_clk flop. That check stays timed in the functional mode although
``scan_en`` is held at 0. A one-off copy of the script that left out the port paths gave
+29.6 ps as the worst register transfer from clk to lite_clk at FF (``u_ctrl_regs.ack_data[15]`` to
``u_ctrl_lite.s_axil_rdata[15]``). The committed report keeps the port paths, because their budgets
count from the clk registers' mean arrival and shift with the pin skew as well.

Check
-----

``make check-skew-tolerance`` (30 ps) fails on this layout::

    FAIL SS late 25.1 ps, limited by hold clk to lite_clk, least 30 ps
    pass SS early 83.6 ps, limited by hold lite_clk to clk, least 30 ps
    FAIL FF late 11.8 ps, limited by hold clk to lite_clk, least 30 ps
    FAIL FF early 29.9 ps, limited by hold lite_clk to clk, least 30 ps
    SKEW FAIL in 3 of 4 tolerances

With ``SKEW_TOLERANCE_PS=10`` it passes (SKEW PASS). The same report is committed as the bad case
``tests/cases/skew_bad``, and ``make check-skew-tolerance-case`` shows its rejection without a
layout. The check also fails on a missing report, a missing row or tolerance line, an unparsed line,
tolerances that do not follow from the slacks and a report taken on another database than
``FINAL_DB``. ``make crossing-report`` fails on a layout without routed wires and when a direction
has no path, both of which were tried (the clock tree database, and a false path from clk to
lite_clk in a second constraint file given in ``CROSSING_SDC``).

Unchecked
---------

- TT was not measured, and the shift mode was not, since both pins carry one scan clock there.
- Both corners read the one set of extraction rules, as the views and the bus plan do.
- The limit of 30 ps is the default of ``SKEW_TOLERANCE_PS``. The specification gives no figure for
  the skew between the two clock pins.
