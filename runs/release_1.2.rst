Release 1.2
===========

Release 1.2 is the 1,200 MHz grade of release 1.1 at commit e29d331 (run record "1,200 MHz grade").
It was built and judged from a clean clone of that commit with build/ empty and an empty HOME:

::

  make signoff THREADS=14 SIGNOFF_FLAGS=--record
  signoff run signoff/cbp_packer_1200.toml -j 10 --release --out build/signoff_release_1200

The first rebuilt release 1.0, ran its sign-off and own checks, built ECO 1 on that database and ran
its sign-off and own checks, then built the grade and ran its sign-off and own checks. It took
104 min 31 s, and every make step passed. The final DEFs of release 1.0 (SHA-256
27f22e3ea10f52a3...) and of ECO 1 (b10c076380e84c5b...) are those of their records, so both releases
still rebuild from main. The grade's final DEF is 3d68df65937835bb.... runs/signoff.csv gained the
grade's rows from this run, and the rows of the other two configurations came out unchanged.

Verdicts
--------

::

  SIGNOFF OPEN cbp_packer (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
  SIGNOFF OPEN cbp_packer_eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna,
    rebuilt, levels, faults, record
  SIGNOFF OPEN cbp_packer_1200 (not signed off): 28 passed; open: mutants; not applicable: antenna,
    rebuilt, levels, faults, record

The release run of the grade's configuration:

::

  FAIL  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 6 set aside)
  PASS  record       20 of 20 items passed
  SIGNOFF FAIL cbp_packer_1200 (not signed off): 29 passed; failed: mutants; not applicable: antenna,
    rebuilt, levels, faults

It took 26 min 21 s. Every check but mutants passed, the record check among them, and its figures
are those of the first run.

Excerpts of the grade's report:

::

  PASS  frozen       3 of 3 items passed
        pins 0 changes, pin_order 0 changes, outline 0 changes
  PASS  slack        36 of 36 items passed
        setup/func/SS 0.038786 ns, u_core.u_trailer.trailer_slot_read$_SDFFE_PP0P_/QN to
          u_core.u_sector_combiner.sector_guard[12]$_DFF_P_/D
        hold/func/TT 0.003192 ns, lite_rst_n to u_ctrl_lite.s_axil_awready$_SDFF_PP0_/D
        hold/func/FF 0.003882 ns, lite_rst_n to u_ctrl_lite.s_axil_awready$_SDFF_PP0_/D
  PASS  power        171.2 mW on the run test=workload, mode func, corner TT
        the workload test=workload runs clk at 0.834 ns, and the mode func signs it off at 0.8333 ns
  PASS  ir           drop/VDD 1.4369 %, drop/VSS 1.511 % (at most 3)
  PASS  routing      0 violations, 0 shorts, 0 of 56100 signal nets open, 0 nets above M7
  PASS  drc          ran 258 rules; 80162 markers lie in 13 rules that stock blocks break too
  OPEN  mutants      80 % (at least 85), 24 of 30 caught; control 80 % (at least 70), 16 of 20
  figures: bench_throughput_pct=107.3 bench_guard_latency_cycles=25 synth_cells=44285
    cell_area_um2=8906.6 wire_length_um=7.0137e+05 power_mw=171.17 period_ns=0.8333
    setup_slack_ns=0.038786 hold_slack_ns=0.003192

The project's own checks of the grade, in the same run:

::

  check_floorplan: 11 passed, 0 failed
  SLVT share                   6.7%     (synthesis)
  SLVT share                   7.8%     (final netlist)
  SCAN PASS
  XPROP PASS
  FIGURE guard_latency_cycles 26
  tolerance SS late 51.3 early 89.8
  tolerance FF late 39.4 early 48.7
  SKEW PASS
  CREDIT PASS: 72 rows, each credit within 0.01 ps of the rerun's

The ECO's own checks read the crossings on the ECO's sign-off parasitics in this run, and gave the
figures of release 1.1.1 again (SS late 69.6, early 83.7; FF late 40.5, early 36.2; SKEW PASS).

Views
-----

``make grade`` wrote the grade's hand-off views into ``build/g1200/flow/views`` and checked them
(``VIEWS PASS: 64 slacks within 0.1 ps``):

=============================  =======
file                           size
=============================  =======
``cbp_packer.lef``             140 kB
``cbp_packer_ss.lib``          2.4 MB
``cbp_packer_ff.lib``          2.4 MB
``cbp_packer.v``               7.0 MB
``cbp_packer.spef``            95 MB
``cbp_packer_func_ss.sdc``     8 kB
``cbp_packer_func_ff.sdc``     8 kB
``cbp_packer_shift_ss.sdc``    8 kB
``cbp_packer_shift_ff.sdc``    8 kB
``6_final.gds``                129 MB
=============================  =======

The grade's integration notes and bus plan were written by the steps of ``make grade-docs`` from the
same layout, rebuilt byte for byte in a working build, with this run's sign-off report and the
crossing report on this run's parasitics.

CI
--

``.ci/run`` on a clean clone of e29d331 with an empty HOME passed all 17 steps in 17 min 52 s, with
the run above sharing the machine (run record "CI time").
