========================
cbp_packer specification
========================

The design
==========

The packer takes compressed 4 KiB blocks from the compression engine on its west edge and packs them
back to back into 512-byte sectors for the drive-side protection path on its east edge. A block that
crosses a sector boundary is split, and each piece takes a trailer slot in the sector it lands in. Every
sector leaves as 16 beats of 32 bytes with its T10 protection information (PI) on a sideband of the
last beat.

Up to NUM_STREAMS write streams are open at once. Each stream keeps one partial sector, its open
sector, in the open-sector store between blocks. A block first completes its stream's open sector,
then fills whole sectors, and leaves its remainder as the new open sector. Every aligned beat is
written into the store, and a separate readout lane carries each completed sector to the egress, so
the ingress never waits for a readout.

The block is flat, in ASAP7, at 1.125 GHz (888.8 ps), with about 48,000 cells and 18 SRAM macros at
NUM_STREAMS = 48. The top module is ``cbp_packer``. Ports, registers and field layouts are given in
the interface description. This document gives the function, the units and their pipeline, the
budgets and the floorplan.

Sectors and the guard
=====================

A sector is 512 bytes in egress order:

- beats 0 to 13 carry payload bytes 0 to 447
- beat 14 carries trailer bytes 0 to 31 (slots 0 and 1)
- beat 15 carries trailer bytes 32 to 63 (slots 2 and 3) and the sector PI

Byte i of a beat is bits 8i+7:8i. The descriptor, trailer slot and PI fields are laid out in the
interface description, section Formats.

The guard is CRC-16/T10-DIF with polynomial 0x8BB7, initial value 0, no reflection and no final XOR.
Bytes are taken in byte order, each most significant bit first. The check value of the ASCII string
"123456789" is 0xD0DB. The sector guard covers all 512 bytes in egress order, padding and unused
slots included. The block guard covers the L bytes of the block as placed.

Because the initial value is 0, two rules hold, and the combiners are built on them:

- ``CRC(A || B) = (CRC(A) * x^(8 len(B)) mod P) xor CRC(B)``, with len(B) in bytes
- leading zero bytes do not change a CRC

Placement of blocks
===================

Each stream has an enabled flag, a fill f (payload bytes in the open sector, 0 to 447), a slot count
n (0 to 3), a partial guard (the CRC of the open sector's first f bytes), a next LBA and an
application tag.

A block of L bytes on stream s, arriving at (f, n), is cut into pieces. A piece is the part of the
block that lies in one sector, and it takes one trailer slot. The first piece has length
min(L, 448 - f) and takes slot n. Each following piece starts at offset 0 of a new sector and takes
slot 0 there.

A sector closes in one of three ways:

- its payload reaches 448 bytes
- a piece takes slot 3, and the sector closes right after that piece
- a flush command is served for its stream

A block spills into a new sector only when the payload is full, so a close on slot 3 can happen only
at the end of a block. A beat therefore completes at most one sector. When a block ends exactly at the
end of a sector, the new open sector is empty (f = 0, n = 0).

A sector closed before its payload is full is padded with zero bytes up to byte 447, and its unused
slots are all zero. The memories still hold older data (or unknown data after reset) in those places,
so the readout lane and the trailer builder force them to zero. The guard covers the forced bytes.

When a sector closes, its PI carries the stream's application tag and next LBA, and the next LBA then
increments by 1, wrapping at 2^32.

Worked example
--------------

Stream 5 holds an open sector with f = 440 and n = 1, and four blocks arrive on it.

=====  ==  ===========  =============================  ==========  ====================================
block  L   f, n before  pieces (slot, offset, length)  f, n after  sector closed
=====  ==  ===========  =============================  ==========  ====================================
A      20  440, 1       (1, 0, 8), then (0, 8, 12)     12, 1       full, after the first piece
B      4   12, 1        (1, 0, 4)                      16, 2       no
C      4   16, 2        (2, 0, 4)                      20, 3       no
D      4   20, 3        (3, 0, 4)                      0, 0        on slot 3, with 424 bytes of padding
=====  ==  ===========  =============================  ==========  ====================================

The sector closed by D carries A's 12-byte piece in slot 0, then B, C and D in slots 1 to 3, and its
payload bytes 24 to 447 are zero.

Beats, length and errors
========================

A beat that is not the last of its block carries 32 bytes, and its tkeep is ignored. The last beat
(tlast) carries k bytes, where k is the number of ones in tkeep, taken as bytes 0 to k-1 (k = 0 is
allowed). The delivered length is D = 32 (beats - 1) + k.

- A short block (D < L) is filled with zero bytes up to L and placed as usual. The length error
  counter counts 1.
- A long block (D > L) has its bytes beyond L discarded up to tlast. The length error counter
  counts 1.
- The block guard is checked over the L bytes as placed, zero fill or truncation included. A mismatch
  with the descriptor's guard counts 1 in the guard error counter. The data is placed either way.

A descriptor error drops the whole block up to tlast with no change to any stream and counts 1 in the
descriptor error counter. Only that counter counts for a dropped block. A descriptor is in error when:

- L is 0 or more than 4096
- the stream number is NUM_STREAMS or more
- a reserved bit is set
- the stream is disabled

The zero fill of a short block is generated by the scheduler at one beat per cycle after tlast, with
tready low. A zero-fill beat that completes a sector obeys the same pacing rule as an ingress beat.

Each error is counted within 32 clk cycles after the block's tlast beat is accepted, or after its last
zero-fill beat for a short block.

Commands
========

Commands are written over AXI4-Lite to the CMD register and executed by the scheduler on clk.

- SETUP(s) sets next LBA and application tag from SETUP_LBA and SETUP_APPTAG, sets f = 0, n = 0 and
  the partial guard to 0, enables the stream and clears its flush-pending bit. Open data is discarded
  without being sent.
- DISABLE(s) clears the enabled flag, f, n and the flush-pending bit. Open data is discarded.
- FLUSH(s) sets the stream's flush-pending bit.

A pending flush of a stream with n = 0 is cleared and sends nothing. Otherwise the open sector is
closed with padding and sent, LBA increments, and f and n return to 0.

Commands take effect between blocks. A block whose first beat has been accepted finishes first. The
scheduler sees commands in this order:

#. FLUSH is taken in the cycle it is handed over, which sets the pending bit.
#. At each block boundary, pending flushes are served, lowest stream number first, each when the
   pacing rule allows it.
#. Then a waiting SETUP or DISABLE is taken.
#. Then the first beat of the next block may be accepted.

A command handed over in the same clk cycle as the acceptance of a block's first beat comes after that
block. The scheduler lowers tready while it serves commands, so no first beat is accepted between a
command's hand-over and its execution. Only one command waits at a time. The port-level consequences
are listed in the interface description, section Requests that meet.

Units and pipeline
==================

Each beat travels with a beat plan from the scheduler (stream, row, byte masks, piece boundaries), so
no unit needs a global stall. Only the ingress port, through pacing, and the egress, through
m_axis_tready, hold anything back. The units are listed west to east.

Ingress port
   An input register takes every s_axis input on a handshake, and s_axis_tready comes from a flop.
   While no block is in progress, a descriptor register loads s_axis_tuser in every cycle in which
   tvalid is high. AXI4-Stream holds tuser stable until the handshake, so the scheduler can classify
   a waiting first beat before tready rises.

Stream scheduler
   This is the only control-heavy unit. Per stream it holds fill (9 bits), slots (2), partial guard
   (16), enabled (1) and flush pending (1) in flops, 29 bits a stream. It decodes the descriptor
   against these flops in the cycle after acceptance, plans the pieces, the aligner rotation (f mod
   32), the trailer slots and every store and trailer access, and arbitrates the store banks. It writes
   its updates to the flops at once, so a following block on the same stream never reads stale state.
   It also reads and updates the stream context, runs commands, paces the ingress and pulses the error
   counters.

Ingress aligner
   The aligner rotates each raw beat onto the sector's 32-byte grid and keeps the leftover bytes of the
   previous beat. It has two stages. The rotation is known in the cycle after acceptance because the
   fill is in flops.

Fragment CRC engines
   In parallel with the aligner, two engines compute the CRC of the bytes of a raw beat before and
   after its split point (a sector end or the block's end), with their lengths. They are pipelined XOR
   trees. A third instance takes the two trailer beats of each closing sector.

Open-sector store
   The store has a write path and a readout lane that work in the same cycle on different banks. The
   write path reads a partial row, merges it byte by byte with the aligned beat and writes it back.
   Full rows are written without a read. The merge output is forwarded to its own input when the next
   beat hits the same stream and row. The readout lane reads a closing sector's 14 rows in order and
   forces bytes beyond the fill to zero. It takes a row from the merge register instead of the store
   when that row is merged in the same or the previous cycle. It may read the rows of a sector being
   filled by one block as soon as they are written (cut-through). A row of a stream's next sector is
   written only after the same row of its previous sector has been read.

Bus stations
   These are two pipeline registers on the readout lane's payload bus (see Floorplan).

CRC combiners
   The block combiner folds a block's fragment CRCs into its guard and compares it with the
   descriptor's guard. The sector combiner starts from the stream's partial guard, adds the new
   pieces, the padding and then the trailer CRC, and gives the sector guard.

Trailer builder
   The trailer builder makes each piece's slot and stores it in the trailer memory. It reads a closing
   sector's two trailer beats with every slot at or above n forced to zero, forwards its last write to
   a following access of the same row, and builds the single-slot trailer of a whole sector without a
   memory access.

Egress
   The egress holds a beat FIFO of 128 beats in the egress sector buffer, written and read as beat
   pairs, with a flop read-ahead of four beats, a bypass around the SRAMs when they hold nothing, a
   FIFO of sector PIs in flops (eight entries, one per sector the buffer can hold) and a two-entry skid
   at the east edge. The skid's outputs are flops and m_axis_tready enters only a flop. With the buffer
   empty and m_axis_tready high, a beat reaches m_axis_tvalid two cycles after it is offered to the
   egress. The egress never refuses a beat (see Pacing).

Control registers
   These are the AXI4-Lite slave on lite_clk and the register file on clk, with the command hand-over,
   the error counters and the stream-state read.

SRAMs and clock gates sit behind wrapper modules. Every register group of 16 bits or more with a common
load enable is clocked through a clock gate whose test enable is scan_en.

Memories
========

==================  ===========================  =======================================================
memory              macros                       use
==================  ===========================  =======================================================
open-sector store   NUM_STREAMS/4 x              B = NUM_STREAMS/16 banks of four macros, one 256-bit
                    fakeram_256x64               row a bank. Stream s has 14 payload rows. Row r is in
                                                 bank r mod B at address s ceil(14/B) + r div B.
trailers            2 x fakeram7_64x256          Row s of T0 holds slots 0 and 1 of stream s's open
                                                 sector, T1 slots 2 and 3.
egress buffer       2 x fakeram7_64x256          128-beat FIFO. Even beats in E0 and odd beats in E1 at
                                                 the same address.
stream context      2 x fakeram7_64x28           Row s of C0 is next LBA bits 27:0, row s of C1 is
                                                 {8 spare bits at zero, application tag, LBA bits
                                                 31:28}.
==================  ===========================  =======================================================

Every macro is single port. Read data appears in the cycle after the access, a read during a write
returns the old word, and the output holds while the macro is not selected. Read data appears 218 ps
after the clock in the typical-only timing view, so timing derates it by 10%.

Store
-----

Bank addressing at the three legal sizes:

===========  =====  ======  ====================  ===============  ======================
NUM_STREAMS  banks  macros  rows a bank a stream  highest address  accesses per 16 cycles
===========  =====  ======  ====================  ===============  ======================
32           2      8       7                     223              32
48           3      12      5                     239              48
64           4      16      4                     255              64
===========  =====  ======  ====================  ===============  ======================

The highest address is (NUM_STREAMS - 1) ceil(14/B) + 13 div B, which fits in 256 words at every size.
A sector needs at most 32 store accesses in its 16 egress cycles (14 writes, 14 reads and up to four
partial-row reads). We therefore have 16 spare accesses at 48 streams and none at 32, which counts
against 32.

The write path has priority over the readout lane. A conflict costs the readout lane one cycle, after
which the two row sweeps are out of phase. When beats are owed ahead of the sector the egress buffer
hides the lost cycle, and otherwise the cycle falls within the margin of the latency table.

Trailers and context
--------------------

Writing slot 0 or 2 is a plain write, with the other half of the row written as zero. Slots 1 and 3
are read-modify-write, because the macros have no write mask. A sector closed on slot 3 needs no write
of slot 3, since the trailer builder has it in hand. Each closing sector reads one row of T0 and one
of T1.

The context macros are read when a sector closes, for the PI, and written with LBA + 1. SETUP writes
both. The scheduler forwards a context write to a read of the same row in the next cycle. The stream
state that pacing needs (fill, slots, enabled, flush pending) and the partial guard are in flops,
because the macros answer a cycle too late for classification and hold no reset value.

Egress buffer
-------------

The egress collects an even beat in a flop and writes it with the following odd beat, so a write and a
read each use both macros in one cycle. At full rate writes and reads alternate, which is the full
capacity of the two macros. Writes have priority, and in a cycle without a write the egress reads one
pair into the read-ahead. A read may follow its write in the next cycle. The buffer is used only when
the output backs up. Pacing bounds the beats held in the egress to 40 (see Pacing), well under its 128.

Pacing
======

The owed count is e = 16 x (sectors counted) - (beats transferred at m_axis). A sector is counted when
the beat that completes it is accepted at the port (or, for a short block, generated as zero fill), or
when its flush starts. The count is signed, because cut-through readout can send beats of a sector
before it is counted.

The pacing rule:

- a beat that completes a sector is accepted only while e <= 10
- a flush starts only while e <= 10, and adds 16 to e

The scheduler sees a transferred beat one cycle after the port does, because m_axis_tready enters only
a flop. Its view of e is then one too high at most, which only makes pacing more cautious.

Because s_axis_tready is a flop, the decision to accept is made a cycle ahead. The scheduler classifies
every beat as completing or not from the fill and slot flops and the block's length. A first beat whose
descriptor is not yet classified may be accepted unseen only when e in the next cycle is known to be
at most 10, which holds when e is at most 10 now and no sector is counted in this cycle. Otherwise
tready stays low until the descriptor register has been classified, which costs at most two idle
cycles, and then follows the pacing rule.

With e at most 10 when a sector is counted, e never exceeds 26. The egress holds at most those 26
beats plus the 14 payload rows of one sector that the readout lane has sent ahead of its count, 40 in
all.

Latency budget
==============

With m_axis_tready held high, the time from the handshake of the ingress beat that completes a sector
to the handshake of that sector's beat 15, counted as the difference of the two cycle numbers, must be
at most 26 cycles. The bound applies to sectors completed by an accepted beat. Sectors closed by a
flush or by the zero fill of a short block go through the same pipeline but are not measured.

If the sector's beat 0 could leave in cycle X with nothing owed, and e beats are owed when its
completing beat is accepted, the owed beats leave by cycle e and beat 15 leaves by

   max(X, e + 1) + 15

The pacing rule keeps e + 1 at 11 or less, and the pipeline must keep X at 11 or less, so the bound is
26.

Case (a) is a one-beat block completing a sector that held 447 bytes. All 14 stored rows must leave
after it.

=====  ===========================================================================
cycle  step
=====  ===========================================================================
0      completing beat accepted at the port
1      beat in the input register, descriptor decoded against the stream flops,
       store read of row 0 and the context and trailer reads issued
2      row 0 at the store outputs, bytes beyond the fill forced to zero
3      row 0 in the readout lane register
4      bus station 1
5      bus station 2, beat 0 offered to the egress
6      egress bypass register
7      beat 0 at the egress port
22     beat 15 with the PI
=====  ===========================================================================

Row 13 is merged with the new byte in cycle 3 and written back in cycle 4, long before the readout lane
reads it in cycle 14. Here X = 7.

Case (b) is a fourth 4-byte block closing a sector whose three earlier slots lie in row 0, so the only
payload row must first be merged.

=====  ===========================================================================
cycle  step
=====  ===========================================================================
0      completing beat accepted at the port
1      beat in the input register, descriptor decoded, aligner stage 1
2      aligner stage 2, store read of row 0 issued
3      aligned beat and stored row 0 merged
4      merge register, written back to the store and forwarded to the readout lane
5      readout lane register, bytes 16 to 31 forced to zero
6      bus station 1
7      bus station 2, beat 0 offered to the egress
8      egress bypass register
9      beat 0 at the egress port
24     beat 15 with the PI
=====  ===========================================================================

Rows 1 to 13 are padding and are produced by the readout lane without a store read. Here X = 9.

Case (c) is two completing sectors in a row on different streams, both at 447 bytes. The second
completing beat waits until e falls to 10, is accepted no earlier than cycle 13 of the first, and its
beat 15 leaves at most 26 cycles later. Case (d) is a completing first beat offered while e is above
10. It is classified from the descriptor register, held, and accepted as e reaches 10, with the same
bound.

The two tables leave 4 and 2 cycles of margin when nothing is owed ahead, and bank conflicts on the
readout lane are charged to that margin.

Throughput budget
=================

With the egress always ready and the ingress always valid, take a steady window of C cycles in which B
ingress beats are accepted, A blocks arrive into a sector with f > 0, and E beats leave. The packer
meets its throughput when

   100 max(16/14 B + 2 A, E) / C >= 100

The bound follows from the design:

- A sector takes 16 egress cycles and holds 448 payload bytes, 14 full beats. A stream of full beats is
  therefore held by the egress to 14 beats per 16 cycles, which is the 16/14 B term.
- The ingress idles only while more than 10 beats are owed, for a held completing beat or for the
  classification of a waiting first beat. A sector counted at e = 10 reaches the egress port by cycle 9
  (10 after a bank conflict), before the 10 owed beats run out, so these idle cycles never leave the
  egress without a beat.
- Short last beats and the padding of sectors closed on slot 3 make a window egress-bound, and then
  E = C.
- The 2 A term is the allowance for appends. This design spends it only on the classification of a
  block's first beat.

The testbench reports the left side as the figure throughput_pct in the workload run, and the largest
latency of each run without egress backpressure as guard_latency_cycles.

Clocks and modes
================

- clk has a period of 888.8 ps.
- lite_clk is clk divided by 2 outside the block, with its rising edges on alternate clk rising edges.
  It is declared as a generated clock of clk on its own port, so the AXI4-Lite ports are constrained
  against it.
- There are no asynchronous clocks.
- Transfers between clk and lite_clk use a request and an acknowledge level, each held until the other
  side has seen it, with their payload held stable. Because the two trees are balanced, they are timed
  as ordinary single-cycle paths of 888.8 ps, and no synchronizer flops are used.

The block has two modes. In func both clocks run as above. In shift scan_en is 1, both clock pins carry
the 10 ns scan clock, and every clock gate is forced on through its test enable. There is no
asynchronous reset, so every flop is scannable. The 16 scan chains are stitched after placement, so
scan_in is unread and scan_out is tied low in the RTL.

Resets
======

Both resets are synchronous and active low. Each is taken into a flop at its pin and then passes two
more pipeline flops in its own domain (rst_n on clk, lite_rst_n on lite_clk). Every control flop resets
synchronously from its domain's pipeline. The flops that drive the ready outputs also take the pins
directly, so that the ready rule below holds from the first sampling edge.

Minimum lengths
---------------

rst_n must be low for at least 8 clk cycles, and lite_rst_n for at least 4 lite_clk cycles (also 8 clk
cycles). A reset must last until every transfer between the clocks that it can cut has returned to
idle on both sides, so that neither side leaves reset holding a stale request or acknowledge. The
slowest case is a transfer whose request was raised at the edge on which the reset is first sampled:

================================================  =================
step                                              clk cycles
================================================  =================
request seen by the core                          1
acknowledge seen by the lite side                 up to 2
request withdrawn and seen by the core            1
acknowledge withdrawn and seen by the lite side   up to 2
first lite_clk edge after the reset is sampled    up to 2
total                                             8
================================================  =================

lite_clk edges fall on every second clk edge, hence the steps of up to 2. For lite_rst_n the last row
is a reply that the core had already raised between two lite_clk edges. The reset pipelines delay a
reset by three cycles of its clock but do not shorten it, so they add nothing to the length. The data
pipelines are cleared through their valid flops at the first reset edge.

What each reset does
--------------------

A core reset alone (rst_n):

- drops every beat in flight and every open sector, disables every stream and sets f = n = 0, clears
  the flush-pending bits and the owed count
- drops a waiting command (CMD_BUSY clears) and clears the error counters
- lowers m_axis_tvalid, so a sector cut in mid-transfer never gets its tlast
- sets the sticky CORE_RESET status bit, which lives in the lite domain
- leaves the lite side live. A read in flight is answered SLVERR, a write in flight is answered
  SLVERR without effect, and no new transfer is accepted until the core is out of reset.

The next beat accepted after a core reset is taken as the first beat of a block.

A lite reset alone (lite_rst_n) leaves the data path untouched and drops only the lite-side handshake
state and the lite-domain registers (SETUP_LBA, SETUP_APPTAG, STREAM_SEL and the CORE_RESET bit). A
command already handed to the core completes there and its response is discarded.

After both resets together every register is at its reset value and CORE_RESET is 1, because the
core reset sets the bit with priority over the lite reset's clear.

Ready rule
----------

s_axis_tready, s_axil_awready, s_axil_wready and s_axil_arready fall at the first edge at which the
reset of their own domain, or of the logic behind them, is sampled, and rise only when both have ended.
The logic behind s_axis_tready is the core alone. The logic behind the AXI4-Lite readies is the lite
side and the core. The interface description gives the time within which each ready rises.

There is one exception. When a core reset finds an AXI4-Lite write half accepted (its address without
its data, or its data without its address), the missing channel stays acceptable during the core reset
and the write is answered SLVERR without effect. The fabric therefore never waits on a core reset.

Sizing
======

NUM_STREAMS may be 32, 48 or 64, giving 8, 12 or 16 store macros. We plan for 48. The value is set once
after the first synthesis, to come nearest 48,000 cells with the store margin above, and is not changed
after RTL freeze. The measured cell count and the chosen value are to be recorded in the runs record.

Timing budgets
==============

- Setup uncertainty 27 ps and hold uncertainty 10 ps, with 5% OCV, at the slow corner (SS, 0.63 V,
  100 C) for setup and also at the fast corner for hold.
- About 23 LVT gate levels fit in one clk stage after clock-to-output and setup.
- The SRAM read stage leaves about 590 ps for wire and merge after the derated access, so the merge
  register and the readout lane register sit in the middle of the store field.
- Figures that rest on the typical-only SRAM views are estimates.

Port budgets count from the mean clock arrival at the registers, with minimum delays of 0:

================================  ===============================  ====================================
ports                             delay                            reason
================================  ===============================  ====================================
s_axis inputs and s_axis_tready   400 ps                           compression engine abuts on the west
m_axis outputs and m_axis_tready  445 ps                           protection path across a channel
s_axil ports (on lite_clk)        980 ps of the 1,777.6 ps period  central fabric
other functional ports            400 ps
scan ports in shift               against the 10 ns scan clock
================================  ===============================  ====================================

Every s_axis and m_axis input enters a flop and every output leaves one, so each port path holds a
single stage of wire and at most a few gates.

Floorplan
=========

Outline
-------

The outline is estimated from the macros and the planned cell count:

- macros 12 x 702.2 + 4 x 1,556.1 + 2 x 87.8 = 14,827 um2
- cells about 48,000 x 0.13 = 6,240 um2
- at 52% utilization the core needs (14,827 + 6,240) / 0.52, about 40,500 um2
- at 2:1 with the long side west to east, that is about 285 x 143 um (51.7%)

The outline is fixed at RTL freeze from the measured cell area and does not change after that.

Zones
-----

=============  ============  ===============================================================
zone           x (um)        contents
=============  ============  ===============================================================
west           0 to 55       ingress port on the west edge, aligner, fragment CRC engines,
                             scheduler with the stream flops, the two context macros
store field    55 to 190     the store macros, write path, merge, readout lane register
east           190 to 285    trailer macros on the north edge, egress buffer macros on the
                             south edge, trailer builder, combiners and egress between them,
                             east skid on the east edge
=============  ============  ===============================================================

The control registers sit south-west, near their pins.

Store macros
------------

The store macros stand in two rows, one on the north core edge and one on the south, with a central
west-to-east channel of about 60 um between them (143 um less two macro heights of 42 um). Their pins
lie on one 42 um side (M4), so each pair of neighbours is mirrored to face its pins across a short
vertical channel that opens onto the central channel. At 48 streams a row holds six macros, 100 um of
the 135 um field, which leaves about 10 um for each of the three pin channels. At 64 streams a row of
eight macros needs 134 um, and the store field would have to grow into the east zone. The central
channel carries the store write data from the aligner, the merge stage, the readout lane and its
payload bus.

Pins
----

- ingress pins on the west edge, on M4 and M6
- egress pins on the east edge, on M4 and M6
- control, clocks, resets and scan on the south edge, outside the footprint of the store macros
- no pins on the north edge, which faces the second packer

Layers and power
----------------

Signals use M1 to M7, and M8 and M9 carry power. The macros obstruct M1 to M4 only, so the payload bus
crosses the store field on M6, with M5 and M7 for jogs.

The power grid has M1 and M2 rails, M5 and M6 straps over the logic, a macro grid that joins the
macros' M4 supply pins, and an M8 and M9 mesh that forms the block's supply pins. Static drop must stay
within 3% per rail, with 3.5 mW for each 256x64 or 64x256 macro and 1 mW for each 64x28. These powers
are estimates.

Clock tree and Vt
-----------------

One clk tree runs from its south pin to a trunk along the central channel. The SRAM clock pins are
leaves of the register tree and get no separate balancing. lite_clk has its own tree from its south
pin, balanced to the clk tree.

LVT is used everywhere and SLVT only on critical paths, at most 32% of cells.

Bus stations
------------

The readout lane's register sits in the middle of the store field. Bus station 1 sits at the east edge
of the store field and bus station 2 near the egress, so that no hop is longer than about 70 um. The
bus plan records each station's placed location, its layers and the worst stage-to-stage slack at the
slow corner.

