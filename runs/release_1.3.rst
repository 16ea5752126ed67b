Release 1.3
===========

Release 1.3 is commit abcfd35: spare cells in release 1.1's final layout (run record "Spare cells")
and ECO 2 on them by metal alone (run record "ECO 2"). It was built and judged from a clean clone of
that commit with build/ empty and an empty HOME:

::

  make signoff THREADS=14 SIGNOFF_FLAGS=--record
  signoff run signoff/cbp_packer_eco2.toml -j 14 --release --out build/signoff_release_eco2

The first rebuilt release 1.0 and ran its sign-off and own checks, then did the same for ECO 1, the
1,200 MHz grade, the spare layout and ECO 2, each on its own database. It took 199 min 40 s. Its
final DEFs of release 1.0 (SHA-256 27f22e3ea10f52a3...), of ECO 1 (b10c076380e84c5b...) and of the
grade (3d68df65937835bb...) are those of their records, so releases 1.0, 1.1 and 1.2 still rebuild
from main. The spare layout's final DEF is 79c38f824270fe26... and ECO 2's f5db3e1281ded498..., both
the same as in the working runs of their records. runs/signoff.csv gained the rows of the spare
layout and of ECO 2, and the rows of the other three configurations came out unchanged.

Every make step passed but one: ECO 2's sign-off gave SIGNOFF FAIL on its mutant check, because the
configuration had no row in ``signoff/pending`` at abcfd35. The check's figure is that of every other
configuration (24 of 30), and the row was added in commit 83c358e, which changes nothing else. The
release run below was made after it.

Verdicts
--------

::

  SIGNOFF OPEN cbp_packer (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
  SIGNOFF OPEN cbp_packer_eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna,
    rebuilt, levels, faults, record
  SIGNOFF OPEN cbp_packer_1200 (not signed off): 28 passed; open: mutants; not applicable: antenna,
    rebuilt, levels, faults, record
  SIGNOFF OPEN cbp_packer_spare (not signed off): 28 passed; open: mutants; not applicable: antenna,
    rebuilt, levels, faults, record
  SIGNOFF FAIL cbp_packer_eco2 (not signed off): 28 passed; failed: mutants; not applicable: antenna,
    rebuilt, levels, faults, record

The release run of ECO 2's configuration, on the same build after commit 83c358e had been pulled into
the clone:

::

  FAIL  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 6 set aside)
  PASS  record       20 of 20 items passed
  SIGNOFF FAIL cbp_packer_eco2 (not signed off): 29 passed; failed: mutants; not applicable: antenna,
    rebuilt, levels, faults

It took 28 minutes. Every check but mutants passed, the record check among them, so ECO 2's figures
are those of the first run.

Excerpts of ECO 2's report in the first run:

::

  PASS  frozen       12 of 12 items passed
        base_layers 0 changes; placement 0 changes; clock_tree 0 changes; pins 0 changes
        pin_order 0 changes; outline 0 changes; layer/V0, layer/M8, layer/M9, layer/V7, layer/V8,
        layer/V9 0 changes each
        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 206
  PASS  equiv        11958 of 11958 registers' next states proved equal to the synthesised netlist
  PASS  slack        36 of 36 items passed
        setup/func/SS 0.042204 ns, u_core.u_trailer.u_context_low.u_macro/rd_out[1] to
          u_core.u_trailer.u_context_high.u_macro/wd_in[2]
        hold/func/FF 0.005271 ns
  PASS  power        165.9 mW on the run test=workload, mode func, corner TT
  PASS  ir           drop/VDD 1.397 %, drop/VSS 1.4687 % (at most 3)
  PASS  routing      0 violations, 0 shorts, 0 of 57599 signal nets open
  PASS  drc          gds/wires 0 wires, vias or pins of the database are missing from the GDS
        deck ran 258 rules
  FAIL  mutants      all 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 6 set
        aside); control 80 % (at least 70), 16 of 20 caught
  figures: bench_throughput_pct=107.3 bench_guard_latency_cycles=25 synth_cells=44248
    cell_area_um2=9161.5 wire_length_um=6.9684e+05 power_mw=165.89 period_ns=0.8888
    setup_slack_ns=0.042204 hold_slack_ns=0.005271

The spare layout's report in the same run:

::

  PASS  frozen       7 of 7 items passed
        note: logic: frozen.except allows 82 changes
        note: clock_tree: frozen.except allows 82 changes
  PASS  goals        9 of 9 items passed
  figures: synth_cells=43891 cell_area_um2=9161.5 wire_length_um=6.9534e+05 power_mw=165.89
    setup_slack_ns=0.042207 hold_slack_ns=0.005273

The project's own checks
------------------------

::

  spare:  SCAN PASS (16 chains, 11958 flops; 82 spare flops off the chains), XPROP PASS,
          FIGURE guard_latency_cycles 26, clock report PASSED,
          tolerance SS late 68.5 early 83.5, FF late 44.0 early 36.3, SKEW PASS
  eco2:   SCAN PASS (the same), XPROP PASS (read of 000: cb010240), FIGURE guard_latency_cycles 26,
          clock report PASSED, tolerance SS late 69.0 early 51.3, FF late 43.9 early 36.4,
          SKEW PASS, CREDIT PASS: 72 rows

The crossing reports read each configuration's sign-off parasitics. The checks of releases 1.0 and
1.1 and of the grade gave the figures of their records again.

CI on a clean clone of abcfd35 passed all 20 steps in 21 min 27 s while this run shared the machine,
and on a clean clone of 6c774c3 in 21 min 26 s on an idle machine (run record "CI time").

Open
----

- Mutants in every configuration, 24 of 30 against 26 (``signoff/pending``).
- ECO 2 keeps M8, M9 and V7 to V9, but not M1, which it was asked to keep: each new connection lands
  a V1 via on a cell pin, and the command counts the via's M1 enclosure as an M1 change.
- CI takes 21 min 26 s on an idle machine, about 1.5 minutes over the aim of 20.
