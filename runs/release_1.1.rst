Release 1.1
===========

Release 1.1 is ECO 1 on the routed database of release 1.0, at commit 76aef6d. It was built and
judged from a clean clone of that commit with build/ empty and an empty HOME:

::

  make signoff THREADS=14 SIGNOFF_FLAGS=--record
  signoff run signoff/cbp_packer_eco1.toml -j 14 --release --out build/signoff_release_eco1

The first rebuilt release 1.0 (its final DEF is the release's, SHA-256 27f22e3ea10f52a3...), ran the
release's sign-off and own checks, then built ECO 1 on that database and ran the ECO's sign-off and
own checks. It took 72 min 40 s and every make step passed. runs/signoff.csv comes from it.

Verdicts
--------

::

  SIGNOFF OPEN cbp_packer (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
  SIGNOFF OPEN cbp_packer_eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna,
    rebuilt, levels, faults, record

The release run of the ECO configuration:

::

  FAIL  mutants      1 of 2 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF FAIL cbp_packer_eco1 (not signed off): 29 passed; failed: mutants; not applicable: antenna,
    rebuilt, levels, faults

It took 23 min 24 s. Every check but mutants passed, the record check among them.

Excerpts of the ECO configuration's report:

::

  PASS  frozen       6 of 6 items passed
          pass placement: 0 changes
          pass clock_tree: 0 changes
  PASS  equiv        6 of 6 items passed
          pass registers: 11958 of 11958 registers' next states proved equal to the synthesised netlist
  PASS  rtl          7 of 7 items passed
  PASS  slack        36 of 36 items passed
          setup/func/SS 0.042232 ns, u_core.u_trailer.u_context_low.u_macro/rd_out[1] to
            u_core.u_trailer.u_context_high.u_macro/wd_in[2]
          hold/func/FF 0.00527 ns, u_core.u_trailer.g_queue[0].stored[167]$_DFF_P_/QN to
            u_core.u_trailer.g_trailer[0].u_sram.u_macro/addr_in[0]
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        8 of 8 items passed
          cells_added 40 (at most 42), nets_rerouted 84 (at most 95)
  OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught
  figures: cells_added=40 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=84
    setup_slack_ns=0.042232 hold_slack_ns=0.00527 power_mw=165.73 wire_length_um=690092

The project's own checks of the ECO, from the same run:

::

  tolerance SS late 68.4 early 90.9
  tolerance FF late 38.5 early 41.2
  SKEW PASS
  SCAN PASS
  read of 000: cb010140, response 0
  XPROP PASS
  FIGURE guard_latency_cycles 26

The figures before and after the ECO are in the run record "ECO 1".

Hand-off views
--------------

The views of release 1.1 are those of the ECO's database, in ``build/eco1/flow/views`` (``make
eco1``). Their check of the constraint views against the project's constraints, with the ECO's
crossing uncertainty, gave ``VIEWS PASS: 64 slacks within 0.1 ps``.

=============================  ==========
file                           size
=============================  ==========
``6_final.gds``                134,817 kB
``6_final.odb``                278,321 kB
``bus_plan.rst``               6 kB
``bus_plan.svg``               211 kB
``bus_plan.txt``               3 kB
``cbp_packer.lef``             143 kB
``cbp_packer.spef``            98,352 kB
``cbp_packer.v``               7,358 kB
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

``make eco1-docs`` in the same clone then wrote the tables of ``doc/integration.rst``, the bus plan
and the README's picture from the ECO's layout and this run's report, and ``make eco1-picture`` the
picture of the changed region.

Open
----

- Mutants: 24 of 30 against 26, in both configurations (``signoff/pending``).
- The design is not signed off.
