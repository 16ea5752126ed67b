Guard latency on the routed netlist
===================================

The testbench ran on the routed netlist in every run without egress backpressure, ten in all. The
netlist stands under the name of the top in ``scripts/routed_top.sv``, which holds ``scan_out`` low
as the RTL does. In functional mode the chain ends drive ``scan_out``, and the testbench expects it
low. The chains themselves are checked in the run record "Scan shift on the final netlist". Cells
run without delays and in four states, with the kit's models and the project's SRAM and clock gate
models.

The layout and its netlist are those of the run record "Scan shift on the final netlist", commit
2163114 with uncommitted flow edits, stage stamp ``3cac7913``. The testbench and the reference model
were those of the working tree, which held uncommitted edits to both.

Results
-------

Command: ``make gate-latency``, 15.9 s for the ten runs.

================== ====== ==================== ======= =========
Run                Result guard_latency_cycles Sectors Time (s)
================== ====== ==================== ======= =========
workload           pass   25                   328     3
small_blocks       pass   24                   119     1
latency            pass   25                   86      2
one_stream         pass   25                   144     1
flush              pass   25                   41      1
errors             pass   24                   45      1
reset_core         pass   24                   89      2
reset_lite         pass   24                   79      1
reset_both         pass   24                   81      2
random, seed 1     pass   24                   239     1
================== ====== ==================== ======= =========

The guard latency measured on the routed netlist is 25 cycles, against the specification's 26.
The workload run also gave ``FIGURE throughput_pct 101.2``.

The check must reject the netlist in ``tests/cases/latency_bad``, whose ports are tied off
(``make gate-latency-case``, latency run only, 0.9 s). Its run ends with ``BENCH FAIL`` after the
AXI4-Lite port never answers, and no figure is printed.

Unchecked
---------

- The backpressure run was left out, as it measures no latency.
- ``scan_out`` is not observed in functional mode.
