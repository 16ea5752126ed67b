Stream count from the first synthesis
=====================================

The specification leaves NUM_STREAMS at 32, 48 or 64 until the first synthesis, and takes the
setting whose cell count comes nearest the planned 48,000. We synthesized the RTL of commit
0904fc4 (guard functions already built from matrices) once at each setting, flat, at the SS
corner with LVT and SLVT, against the functional constraints at 888.8 ps. The counts are standard
cells without the macros, buffers and inverters included.

=============  ==============  ======  ==========  ===========  =========================
NUM_STREAMS    standard cells  macros  flip-flops  clock gates  worst slack (estimate)
=============  ==============  ======  ==========  ===========  =========================
32             35,410          14      10,452      160          -42 ps
48             36,470          18      10,679      192          -177 ps
64             38,628          22      10,903      224          -63 ps
=============  ==============  ======  ==========  ===========  =========================

Cell area was 17,708, 20,657 and 23,690 um2 (macros included). The stream count moves the cell
count less than expected, because most of the logic is the 256-bit data path, which does not
depend on it. Only the per-stream state, the stream decode and the store addressing grow.

Decision
--------

NUM_STREAMS = 64 comes nearest 48,000 cells, so we take it. This gives 16 store macros in four
banks and 22 macros in all, inside the 8 to 16 store macros that the specification accepts. With
four banks a stream has four rows a bank (addresses s*4 to s*4+3), the store has 64 accesses a
sector against the 32 it needs, and the trailer, egress and context macros are used at their
full 64 rows.

The slack figures are the synthesis estimate (ideal clocks, wires by fan-out) before the pacing
and decode paths were pipelined, so they do not rank the settings.
