First synthesis of the full RTL
===============================

This was the first synthesis once every module of the top was in ``rtl/``, at NUM_STREAMS = 48,
with the functional constraints at 888.8 ps, SS corner, LVT and SLVT. It missed the clock by far,
and the RTL was changed because of it.

Cause
-----

Synthesis estimated that the clock was missed by 6,496 ps, on the path from
``u_core.u_trailer.trailer_slot_read`` to ``u_core.u_sector_combiner.sector_guard[11]``. An earlier
synthesis of the same RTL ended on the same register (``sector_guard[9]``, from ``payload_crc[15]``)
and missed by 6,217 ps. The sector combiner computed the sector guard in one cycle through the CRC
combination, which is many XOR levels deep. Because one path misses by so far, synthesis relaxes
the whole clock, so the rest of the netlist was not sized for 888.8 ps either.

Fix
---

The guard functions were rebuilt in the RTL from precomputed matrices. The next synthesis met the
clock estimate, and the SLVT share fell with it.

================================ ============= =============
Figure                           Before        After
================================ ============= =============
Instances                        41,762        37,772
Flip-flops                       9,622         10,754
Clock gates                      270           55
SLVT share                       16.6%         5.3%
Area, cells and macros (um2)     21,432.7      20,707.9
Slack, synthesis estimate (ps)   -6,496        +3
================================ ============= =============

The clock gates fell for a second reason: synthesis stopped inferring them (see the run record
"Paired equivalence proof"), so the 55 that remain are the RTL's own.

Open points
-----------

- Two reads of ``bank_read_data`` can pass the end of the 768-bit word (``cbp_aligner.sv`` and
  ``cbp_readout_lane.sv``). The simulator gives x there and the netlist any value, so the index range
  should be bounded in the RTL.
- The slack above is the synthesis estimate. The first placement of this RTL is in the runs table.

The synthesis log lines behind both columns are kept with the tools' log excerpts.
