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

The block is flat, in ASAP7, at 1.125 GHz (888.8 ps). NUM_STREAMS is 64, which gives 22 SRAM macros.
The top module is ``cbp_packer``. Ports, registers and field layouts are given in the interface
description.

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

Because the initial value is 0, two rules hold, and the guard logic is built on them:

- ``CRC(A || B) = (CRC(A) * x^(8 len(B)) mod P) xor CRC(B)``, with len(B) in bytes
- leading zero bytes do not change a CRC

Placement of blocks
===================

Each stream has an enabled flag, a fill f (payload bytes in the open sector, 0 to 447), a slot count
n (0 to 3), a next LBA and an application tag.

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
  counts 1. A block whose extra last beat carries no bytes has D = L and is not in error.
- The block guard is checked over the L bytes as placed, zero fill or truncation included. A mismatch
  with the descriptor's guard counts 1 in the guard error counter. The data is placed either way.

A descriptor error drops the whole block up to tlast with no change to any stream and counts 1 in the
descriptor error counter. Only that counter counts for a dropped block. A descriptor is in error when:

- L is 0 or more than 4096
- the stream number is NUM_STREAMS or more (never at 64 streams, whose 6-bit field is always in range)
- a reserved bit is set
- the stream is disabled

The zero fill of a short block is generated by the scheduler at one beat per cycle after tlast. A
zero-fill beat that completes a sector obeys the pacing rule like an ingress beat.

A block's errors are counted after its tlast handshake. A descriptor error is counted when the tlast
beat of the dropped block leaves the ingress queue, a length error when the block's last beat (its
last zero-fill beat, for a short block) is placed, and a guard error four cycles later than a length
error would be.

Commands
========

Commands are written over AXI4-Lite to the CMD register and executed by the scheduler on clk.

- SETUP(s) sets next LBA and application tag from SETUP_LBA and SETUP_APPTAG, sets f = 0 and n = 0,
  enables the stream and clears its flush-pending bit. Open data is discarded without being sent.
- DISABLE(s) clears the enabled flag, f, n and the flush-pending bit. Open data is discarded.
- FLUSH(s) sets the stream's flush-pending bit.

A pending flush of a stream with n = 0 is cleared and sends nothing. Otherwise the open sector is
closed with padding and sent, LBA increments, and f and n return to 0.

Commands take effect between blocks. A block whose first beat has been accepted finishes first. The
scheduler sees commands in this order:

#. FLUSH is taken in the cycle it is handed over, which sets the pending bit.
#. At each block boundary, pending flushes are served, lowest stream number first, each when the
   pacing rule allows it. After every change of the flush bits one idle cycle passes before the next
   pick, so the pick is always current.
#. Then a waiting SETUP or DISABLE is taken.
#. Then the first beat of the next block may be accepted.

While a command waits or a flush is pending, s_axis_tready stays low for first beats, so no first beat
is accepted between a command's hand-over and its execution. Beats already in the ingress queue,
including first beats accepted before the hand-over, are placed first. Only one command waits at a
time. The port-level consequences are listed in the interface description, section Requests that
meet.

Units and pipeline
==================

Each beat travels with a beat plan from the scheduler (stream, row, byte masks, piece boundaries), so
no unit needs a global stall. Only the ingress port, through pacing, and the egress, through
m_axis_tready, hold anything back. The units are listed west to east.

Ingress port
   The port is a queue of three entries with s_axis_tready from a flop. Entry 0 is the head, so the
   scheduler reads it straight from flops, and a pop moves every entry forward. The third entry lets
   a block's first beat wait through its decode cycle while the port takes the beats behind it, as far
   as the pacing rule allows (section Ready decision). Only a beat
   that cannot complete a sector may be taken into the third entry, so a completing beat never has
   more than one beat ahead of it. While the port is at a block boundary, a descriptor register loads
   s_axis_tuser in every cycle in which tvalid is high. AXI4-Stream holds tuser stable until the
   handshake, so the scheduler can classify a waiting first beat before tready rises.

Stream scheduler
   This is the only control-heavy unit. It holds the stream state below in flops, decodes the head's
   descriptor against it, plans the pieces, the aligner rotation (f mod 32), the trailer slots and
   every store access, and writes its updates to the flops at the decode, so a following block on the
   same stream never reads stale state. It also paces the ingress, runs commands and flushes, generates
   the zero fill and pulses the error counters. A sector is counted inside the scheduler when its
   completing beat is issued to the store, and a queued beat that may complete counts 16 beats from
   its acceptance, which is the same as counting at the port.

Ingress aligner
   The aligner rotates each beat onto the sector's 32-byte grid and keeps the leftover bytes of the
   previous beat. The rotation is known in the cycle after acceptance because the fill is in flops.
   A leftover row that ends a closing sector is written to the store in the first cycle in which the
   scheduler is idle, drops a block or starts the next one, because the readout lane waits for it. An
   idle scheduler with a block at the queue head writes it whatever the block is: a block that starts
   with a partial-row read has the leftover written first and reads in a later cycle, and a block with
   a descriptor error is dropped beside the write.

Open-sector store
   The store has a write path and a readout lane that work in the same cycle on different banks. The
   write path reads a partial row, merges it byte by byte with the aligned beat and writes it back.
   Full rows are written without a read. The merge output is forwarded to its own input when the next
   beat hits the same stream and row.

Readout lane
   The lane reads a closing sector's rows from the store, two rows a cycle in banks that the write
   path leaves free, up to three rows ahead of the first unread one, into a row buffer of eight rows.
   It sends one row a cycle in order, forces bytes beyond the fill to zero, produces rows beyond the
   last written one as zero rows without a read, and leaves two cycles after row 13 for the trailer
   beats. A row merged in the same cycle is taken from the merge register instead of the store. The
   lane holds two sectors, the one being read and the next. It starts at the decode of a block whose
   first or second beat closes a sector, and holds back that block's rows until the closing beat is
   issued. Otherwise it starts when the completing beat is issued.

Bus stations
   These are two pipeline registers on the readout lane's payload bus (see Floorplan).

Beat CRC engines
   Every engine computes the CRC of one whole 32-byte beat from a zero start, as a pipelined XOR tree.
   No beat is ever split for a CRC, so the engines need no split point or fragment lengths.

Block combiner
   The block combiner folds the beat CRCs of a block's placed beats into a running CRC, with the bytes
   beyond L zeroed in the last beat and the zero-fill beats included. The result is the block guard
   times x^(8 pad), where pad is the number of zero bytes after the block in its last beat, so the
   combiner scales the descriptor's guard by the same factor and compares the two. This takes four
   stages after the beat is placed.

Sector combiner
   The sector combiner computes the sector guard over the readout stream. It folds the beat CRC of
   each payload row from the last bus station into a running CRC, starting at row 0, and then appends
   the CRCs of the two trailer beats. It sends the rows on, then the two trailer beats with the PI on
   beat 15. No guard is kept per stream.

Trailer builder
   The trailer builder serves a queue of four events from the scheduler in order (slot writes, sector
   closes and SETUP). It writes each piece's slot into the trailer memory. A close reads the sector's
   two trailer rows and its context row in one cycle, forces every slot at or above n to zero,
   inserts the closing piece's slot from the event, and writes LBA + 1 back in the next cycle. The
   single-slot trailer of a whole sector needs no trailer read. Finished trailers wait with their LBA
   and application tag in a queue of two for the sector combiner.

Egress
   The egress keeps beats in arrival order in three places: a read-ahead FIFO of four beats in flops,
   the egress sector buffer behind it, and one even beat waiting for its odd partner. A FIFO of eight
   sector PIs and a skid of one spare entry in front of the output register complete it. When the
   buffer is empty and the read-ahead has room, a beat bypasses the SRAMs into the read-ahead. The
   outputs are flops and m_axis_tready enters only a flop. With the buffer empty and m_axis_tready
   high, a beat reaches m_axis_tvalid two cycles after it is offered. The egress never refuses a beat
   (see Pacing). It reports each transferred beat to the scheduler from a flop (beat_sent), one cycle
   after the transfer.

Control registers
   These are the AXI4-Lite slave with the lite-domain registers on lite_clk, and the command
   register, error counters and stream-state read on clk.

SRAMs and clock gates sit behind wrapper modules. Register groups with a common load enable are
clocked through clock gates whose test enable is scan_en, including one gate a stream for its state.

Stream state
------------

=============  ====  ===========  ===============================================================
field          bits  held in      use
=============  ====  ===========  ===============================================================
enabled        1     flops        descriptor check
flush pending  1     flops        flush service
fill f         9     flops        decode, classification, close risk
slots n        2     flops        decode, classification, close risk
sector parity  1     flops        tells the stream's next sector from the one being read out
next LBA       32    context      PI of a closing sector, then written with LBA + 1
apptag         16    context      PI of a closing sector
=============  ====  ===========  ===============================================================

The sector parity flips whenever a sector of the stream closes. The row-hazard rule and the leftover
of the previous beat compare it, since the two sectors share their store rows. The flops answer in the
cycle in which classification needs them and have a reset value, which the context macros do not.

Memories
========

==================  ======================  ============================================================
memory              macros                  use
==================  ======================  ============================================================
open-sector store   16 x fakeram_256x64     NUM_STREAMS/16 banks of four macros, one 256-bit row a bank.
                                            Stream s has 14 payload rows. Row r is in bank r mod B at
                                            address s ceil(14/B) + r div B.
trailers            2 x fakeram7_64x256     Row s of T0 holds slots 0 and 1 of stream s's open sector,
                                            T1 slots 2 and 3.
egress buffer       2 x fakeram7_64x256     128-beat FIFO. Even beats in E0 and odd beats in E1 at the
                                            same address.
stream context      2 x fakeram7_64x28      Row s of C0 is next LBA bits 27:0, row s of C1 is {8 spare
                                            bits at zero, application tag, LBA bits 31:28}.
==================  ======================  ============================================================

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
partial-row reads), which leaves 32 spare at 64 streams.

The write path has priority over the readout lane, and the lane never asks for a bank that the write
path uses in that cycle. The lane may read up to three rows ahead. From three banks on, a sector needs a
given bank for at most every third row, so a bank held by the write path delays only its own row and
the read-ahead absorbs it. At two banks every second row lies in one bank, and appends into that bank
every second or third cycle, each a partial-row read and a write, leave the lane too few cycles in it,
so there a read also waits for the lane. Row 0 gets no slack at any size, because a closing sector's
beat 0 leaves only after it (see Latency budget). Writes cannot wait, since their data is in flight,
but a partial-row read can. A block whose first beat needs a partial-row read starts only in a cycle in
which

- the token register holds no write to the read's bank
- the lane's view shows no unread row 0 with a buffer slot in the sector that it reads
- at two banks, the lane's view does not show its first unread row in the read's bank while the buffer
  slot of the row two after it is free, which means that the lane has fallen behind
- no leftover that ends a closing sector is ready to be written, since that leftover is written first

Until then the block stays undecoded at the queue head, and the rule is judged again in every cycle.
The view comes from the lane's flops and lags its reads by one cycle, so a read may wait one cycle
longer than row 0 needs. The read's bank is not compared with row 0's, because only the late stream
select gives it. A read therefore waits at most three cycles for row 0 after a sector's readout
starts: two for writes issued before it, whose banks can hold row 0, and one for the view. The wait at
two banks falls only while the lane reads a sector.

A row of a stream's next sector may be written only after the lane has read the same row of the
sector before it, or while that row lies among the four rows the lane reads next and has a slot in the
row buffer. In the second case the write returns the old word from its bank in the same access, and
the lane captures it as its read of that row. The lane's read window only moves on, so the row stays
in it until captured. Otherwise the scheduler holds the write.

Trailers and context
--------------------

Writing slot 0 or 2 is a plain write, with the other half of the row written as zero. Slots 1 and 3
are read-modify-write, because the macros have no write mask. A sector closed on slot 3 needs no write
of slot 3, since the close event carries it. When the beat that closes a sector is the block's last and
spills into the next sector, the close also writes slot 0 of the new open sector.

The context macros belong to the trailer builder. SETUP writes both through the event queue, and every
close reads them and writes LBA + 1. Events are served in order, so a close always reads the context
written by the event before it.

Egress buffer
-------------

The egress collects an even beat in a flop and writes it with the following odd beat, so a write and a
read each use both macros in one cycle. Writes have priority, and in a cycle without a write the egress
reads one pair into the read-ahead while the read-ahead has room for it. A read may follow its write in
the next cycle. The buffer is used only when the output backs up. Pacing bounds the beats held in the
egress to 40 (see Pacing), well under its 128.

Pacing
======

The owed count is e = 16 x (sectors counted) - (beats transferred at m_axis). A sector is counted when
the beat that completes it is accepted at the port (or, for a short block, generated as zero fill), or
when its flush starts. A tlast beat whose own zero fill completes the sector counts as the completing
beat accepted at the port.

The pacing rule:

- a beat that completes a sector is accepted only while e <= 10, with e as it stands before the edge
  of the handshake
- a flush starts only while e <= 10, and adds 16 to e

With e at most 10 when a sector is counted, e never exceeds 26. The egress holds at most those 26
beats plus the 14 payload rows of one sector that the readout lane has sent ahead of its count, 40 in
all.

The count can fall below zero. The readout lane starts at the decode of a block whose first or second
beat closes a sector and sends the rows ahead of the block's first row at once. If the source holds
tvalid low before the closing beat, which AXI4-Stream allows, those rows leave before the sector is
counted. The deepest case is a stream at f = 384 with rows 0 to 11 full and a 64-byte block whose
second beat is held back, which takes e to -12. Only one sector at a time is sent ahead of its count,
because the next block is decoded only after the closing beat has been issued.

The scheduler keeps its own copy of the count:

========  ========================  ==========  ===================================================
register  width                     range       update
========  ========================  ==========  ===================================================
owed      7 bits, two's complement  -14 to 26   +16 when a beat or zero-fill beat that completes a
                                                sector is issued or a flush starts, -1 for each
                                                beat_sent
========  ========================  ==========  ===================================================

Immediate assertions in the scheduler check the range, whose lower end is one sector's 14 payload
rows.

Ready decision
--------------

Because s_axis_tready is a flop, the decision to accept is made a cycle ahead, and it must hold both
for the beat offered now and for the beat after it. The scheduler marks every beat as completing or not
from the stream flops and the block's plan, and treats a beat as possibly completing whenever it cannot
tell. Every increment of the count is 16, so the rule reduces to flags and one signed compare of the
internal count. A beat that may complete is accepted only while:

- the internal count is at most 10, or 11 with a beat reported sent in this cycle
- no other beat that may complete is queued or counted in this cycle
- no first beat of another block is queued, so the beat is decoded within the latency budget

The scheduler sees a transferred beat one cycle after the port does, so its view of e is one too high
at most, which only makes pacing more cautious. Beats beyond L and beats of a dropped block never
complete a sector. A sector closed from inside the core (zero fill or flush) is counted only in a cycle
with tready low and the count at most 10, so no accepted beat is counted with it.

The beat after the one taken now is judged before it is seen. After a block's last beat it is a first
beat of an unknown block, which is treated as possibly completing, so tready stays high only while the
count is at most 10, no first beat is queued and the beat taken now is not itself a first beat. A
one-beat block is therefore never followed by a beat in the next cycle, and a first beat taken in this
cycle never lets another first beat in behind it while e > 10.

After a tlast that may end a short block, no first beat is accepted until the last zero-fill beat of
that block has been issued and the scheduler is idle. A fill can close two sectors (a one-beat block
with L = 1000 and full tkeep at f = 0 closes one at its 13th fill beat and one at its 27th), and both
are counted before a later block can complete a sector. The second close waits only for the egress to
drain the first. A dropped block is never filled, so its tlast holds no first beat behind it.

Classification of a first beat
------------------------------

A body beat is marked from the plan of its block. A first beat depends on its descriptor and is
classified in one of three ways:

===================  ========================================  ==================================
way                  used when                                 first beat accepted
===================  ========================================  ==================================
unseen               e <= 10, or the close-risk flag is clear  in the cycle it is offered
port classification  tready low, its stream clear              one cycle after the offer
descriptor register  tready low, its stream not clear          two or more cycles after the offer
===================  ========================================  ==================================

A first beat carries at most 32 bytes, so it can complete a sector only on a stream with f >= 416 or
n = 3. Such a stream is called risky below.

Unseen
   A first beat may be accepted unseen while e <= 10, under the flags above. It counts as completing
   until its classification lands in its queue entry in the next cycle. It may also be accepted unseen
   while e > 10 when the close-risk flag is clear. The flag is set while any enabled stream is risky,
   in the cycle after any change of the stream flops, and while any block waits unstarted in the
   queue. The flag covers only the beat offered in the cycle of the decision. A first beat taken in
   that same cycle is covered by the rule for the beat after it (see Ready decision). For example, with
   e = 20 and no stream risky, stream 9 at f = 8 and n = 2 is offered two one-beat blocks of 4 bytes.
   The first is taken unseen, and tready falls, so the second, which takes slot 3 and closes the
   sector, waits until e <= 10. The second beat of a 64-byte block on a stream at f = 400 waits in the
   same way.

Port classification
   A first beat offered while tready is low is looked up by its stream number (s_axis_tuser bits
   114:109) in a register with one bit a stream. The bit is set for a risky stream and for a stream
   with an unstarted block of its own in the queue, whose decode would change its flops. The register
   is loaded a cycle ahead from the stream flops, the queue and the stream of a first beat taken in
   that cycle. Only a block start makes a stream risky, and that block was waiting when the register
   was loaded, so the register is never behind the flops. When the bit is clear, no command waits, no
   flush is pending, no zero fill is coming and the third queue entry is free, tready rises in the next
   cycle at any e. The block length is not used, so a first beat on a risky stream waits for the
   descriptor register even when it cannot complete.

Descriptor register
   The descriptor register holds the offered tuser. The scheduler classifies it against the stream
   flops once no earlier unstarted block on the same stream is queued and no command can run in that
   cycle. The result sets tready in the next cycle.

A waiting first beat on a clear stream goes through these steps:

=====  ==========================================================================
cycle  step
=====  ==========================================================================
t      offered with tready low, its stream bit selected by s_axis_tuser, tready set
t + 1  accepted, with its classification known from the descriptor register,
       which loaded its tuser in cycle t
=====  ==========================================================================

Only the 64-way select of a register and a few gates follow s_axis_tuser on the path to the tready
flop, which has what the 400 ps input delay leaves of the cycle. After placement of the RTL of commit
fe52110 (make place), the path from s_axis_tuser to the tready flop has +16.6 ps of setup slack at SS.

A body beat waits for classification only behind a first beat taken unseen while e > 10, for the one
cycle until that beat's classification lands.

Latency budget
==============

With m_axis_tready high at every edge from the handshake of the completing beat to that of beat 15,
the time from the handshake of the ingress beat that completes a sector to the handshake of that
sector's beat 15, counted as the difference of the two cycle numbers, must be at most 26 cycles. The
bound applies to sectors completed by an accepted beat, such a tlast beat included. Sectors closed by a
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
1      beat at the queue head, descriptor decoded against the stream flops,
       readout lane started with row 13 held back
2      completing beat issued to the store, which releases row 13
3      lane reads rows 0 and 1
4      row 0 at the store outputs, taken by the lane
5      row 0 in the lane register
6      west bus station
7      east bus station, beat 0 offered to the egress
8      egress read-ahead, reached through the bypass
9      beat 0 at the egress port
24     beat 15 with the PI
=====  ===========================================================================

The early lane push is registered, so the lane reads its first rows one cycle after the release. The
completing byte is merged into row 13 and written back in cycle 4, long before the lane needs the row
in cycle 17. Here X = 9.

Case (b) is a fourth 4-byte block closing a sector whose three earlier slots lie in row 0, so the only
payload row must first be merged.

=====  ===========================================================================
cycle  step
=====  ===========================================================================
0      completing beat accepted at the port
1      beat at the queue head, descriptor decoded, readout lane started with
       row 0 held back
2      completing beat issued, which releases row 0
3      beat aligned and merged with the stored bytes of row 0
4      merge register, written back to the store and taken by the lane
5      row 0 in the lane register, bytes 16 to 31 forced to zero
6      west bus station
7      east bus station, beat 0 offered to the egress
8      egress read-ahead, reached through the bypass
9      beat 0 at the egress port
24     beat 15 with the PI
=====  ===========================================================================

Rows 1 to 13 are padding and are produced by the readout lane without a store read. Here X = 9.

Case (c) is two completing sectors in a row on different streams, both at 447 bytes. The second
completing beat waits until e falls to 10, is accepted no earlier than cycle 13 of the first, and its
beat 15 leaves at most 26 cycles later. Case (d) is a completing first beat offered while e is above
10. Its stream is risky, so it is classified from the descriptor register, held, and accepted as e
reaches 10, with the same bound.

Case (e) is the worst case for row 0 at 64 streams, where bank 0 holds row 0 of every stream and
rows 4, 8 and 12. A one-beat block completes a sector whose closing row is row 4, right behind a block
of another stream that leaves its leftover in a bank 0 row, and the next block appends into a row 0.

=====  ======================================================  ==================================
cycle  step                                                    bank 0
=====  ======================================================  ==================================
0      completing beat accepted at the port
1      decoded; the previous block's leftover row issued
2      completing beat issued; lane pushed with its release
3      row 0 waits; next block at the queue head, held         leftover row written
4      row 0 waits; next block held (unread row 0)             closing row 4 written
5      row 0 read; next block held (the view lags)             row 0 read by the lane
6      next block's partial-row read issued
11     beat 0 at the egress port
26     beat 15 with the PI
=====  ======================================================  ==================================

Here X = 11, with no margin. Before release 1.4 the next block's read took bank 0 in cycle 5, which
gave X = 12 and 27 cycles. Only writes issued before the lane starts can hold bank 0 in cycles 3 and 4:
the leftover issued at the decode and the closing row. The closing block's own leftover lies in the
row after its closing row, in another bank, and is written before any later read.

Beats 1 to 15 must then leave one a cycle, so the lane must read each row before the egress needs it.
From three banks on, the read-ahead covers the cycles in which the write path holds a row's bank. At
two banks, appends into the bank of the lane's next rows could starve it, so a partial-row read also
waits while the lane has fallen behind in its bank (see Store). The same steps hold at every size.

The tables of cases (a) and (b) leave two cycles of margin each when nothing is owed ahead. A block whose third or later
beat closes the sector starts the lane when that beat is issued, with the earlier rows already in the
store, and follows the steps of case (a) from that cycle on. A completing beat has at most one beat ahead
of it in the ingress queue. A first beat taken through the port classification cannot complete a
sector, and a completing beat is accepted only while no other first beat is queued, so neither adds to
these tables. A negative e at acceptance means that rows of the sector have left ahead of its count,
which only shortens the wait.

Throughput budget
=================

With the egress always ready and the ingress always valid, take a steady window of C cycles in which B
ingress beats are accepted, A blocks arrive into a sector with f > 0, and E beats leave. H counts the
cycles in which the latency bound stops the ingress:

- every cycle in which a beat that completes a sector is offered while e > 10
- one cycle for each first beat offered right after a handshake while e > 10 and an enabled stream,
  counting the beat just taken, is risky

The packer meets its throughput when

   100 max(16/14 B + 2 A + H, E) / C >= 100

The bound follows from the design:

- A sector takes 16 egress cycles and holds 448 payload bytes, 14 full beats. A stream of full beats is
  therefore held by the egress to 14 beats per 16 cycles, which is the 16/14 B term.
- A completing beat offered while e > 10 must wait for the pacing rule, which the latency bound sets.
  A first beat offered right after a handshake was not seen when tready was decided, so while e > 10
  and a stream is risky it must be looked at before it is taken, which costs one cycle. H counts both.
- A sector counted at e = 10 reaches the egress port before the 10 owed beats run out (see Latency
  budget), so the cycles of the first term never leave the egress without a beat.
- Short last beats and the padding of sectors closed on slot 3 make a window egress-bound, and then
  E = C.
- The 2 A term is the allowance for appends. The design spends it on the classification of a first
  beat and on the cycle that writes the previous block's leftover row before a partial-row read.
- A partial-row read also waits for row 0 of a sector whose readout starts, at most three cycles a
  closing sector, and at two banks while the lane has fallen behind in the read's bank (see Store).
  Those cycles fall while the egress sends that sector, so they cost ingress cycles only in windows
  that the egress does not limit.

For blocks of one beat the design guarantees this much:

- a first beat on a clear stream is accepted one cycle after it is offered, at any e, unless a
  command, a flush or a zero fill holds first beats or the queue is full
- a first beat offered while e <= 10, or while the close-risk flag is clear, is accepted without
  waiting for its classification
- any other first beat is accepted two cycles after it is offered, once its stream flops are current,
  if the pacing rule allows it

The scheduler also starts an appended one-beat block at most every third cycle, because the
partial-row read of the block's first row cannot follow the write of the block before it in the same
bank. Blocks in row 0 of several streams then queue up, so the next block of a stream waits for the
descriptor register and a completing beat waits for the queue to empty.

Worked cases
------------

N streams each take 4-byte blocks in turn from f = 0, and every fourth block of a stream closes its
sector on slot 3. A round is 4N blocks, with B = 4N, A = 3N and E = 16N. Block k of stream a is
written ak. The cycles below are those of a steady round measured in simulation.

At N = 2 (streams a and b):

======================  ======  ==========================================================
blocks                  cycles  reason
======================  ======  ==========================================================
a1, b1, a2, b2          8       two each, taken through the port classification
a3, b3                  6       three each, since the stream's previous block still waits
                                unstarted and the descriptor register classifies it
a4                      6       offered at e = 10, waits for a3 and b3 to leave the queue
b4                      16      offered at e = 20, waits for e <= 10
======================  ======  ==========================================================

A round takes C = 36 cycles. H is 15, for the 14 cycles in which b4 waits at e > 10 and for b3,
which follows a3 at e = 13 while a is at n = 3. The ingress side is 16/14 x 8 + 2 x 6 + 15 = 36.1
cycles against 36, a figure of 100.4, and E = 32.

At N = 4 (streams a to d):

======================  ======  ==========================================================
blocks                  cycles  reason
======================  ======  ==========================================================
a1 to d2                16      two each, taken through the port classification
a3, b3, c3, d3          11      two for a3 and three each for the others, as at N = 2
a4                      9       waits at e <= 10 for the queue to empty
b4, c4, d4              48      each offered after the previous close, waits for e <= 10
======================  ======  ==========================================================

A round takes C = 84 cycles, of which b4, c4 and d4 wait 14 each at e > 10, so H = 42. The ingress side
is 16/14 x 16 + 2 x 12 + 42 = 84.3 cycles against 84, a figure of 100.3, and E = 64.

Without H the rule fails these windows because it charges the design for the latency bound. At N = 4 it
gives 100 max(42.3, 64) / 84 = 76.2, although in 42 of the 84 cycles a completing beat is offered and
only the pacing rule holds it. The same rule gave 73.9 for the testbench's four-stream window of the
small_blocks run before the port classification.

The small_blocks run measures a window of 64 blocks, whole rounds of sector closes, for each N and
prints these figures (simulator run on commit 75319c2):

=========  ===  ===  ===  ===  ===  ======
streams N  C    B    A    H    E    figure
=========  ===  ===  ===  ===  ===  ======
2          288  64   48   120  256  100.4
4          336  64   48   168  256  100.3
8          360  64   48   196  256  101.4
=========  ===  ===  ===  ===  ===  ======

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
- The chip top may leave up to 30 ps of skew either way between the clk and lite_clk pins, and two
  blocks share the divider. From ECO 1 on, the transfers between the two domains therefore keep at
  least 30 ps of hold slack beyond the 10 ps hold uncertainty of every path, at SS and FF, the path
  from the error counters to STATUS bit 3 of ECO 2 among them. The tolerance in each direction is the
  smaller of a hold slack and a setup slack, as the integration notes give them.

The block has two modes. In func both clocks run as above. In shift scan_en is 1, both clock pins carry
the 10 ns scan clock, and every clock gate is forced on through its test enable. There is no
asynchronous reset, so every flop is scannable. The 16 scan chains are stitched in the layout, so
scan_in is unread and scan_out is tied low in the RTL. In the layout's netlist the chain ends drive
scan_out, and its value has no meaning in func. A first stitch by location follows placement. Once the
clock tree is built, the chains are cut again in the order of a walk down each tree, so that
neighbouring flops of a chain share a leaf buffer and the shift paths need little hold repair.

The chains are not balanced across the two clocks. The 169 lite_clk flops form one chain of their
own, and the clk flops are split evenly over the other 15 (785 or 786 each). We keep every chain
inside one clock tree, so every shift path starts and ends on the same tree and no chain needs a
lockup latch or a crossing between the trees. Balanced chains would hold 747 or 748 flops, so the
split costs 38 shift cycles a pattern, 5% of the shift time.

Resets
======

Both resets are synchronous and active low. Each is taken into a flop at its pin and then passes two
more pipeline flops in its own domain (rst_n on clk, lite_rst_n on lite_clk). Every control flop resets
synchronously from its domain's pipeline. The flops that drive s_axis_tready, m_axis_tvalid,
m_axis_tlast, the AXI4-Lite readies, bvalid and rvalid also sample the pins directly, so they fall
at the first edge that samples a reset.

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
- leaves the lite side live. A transfer in flight, or one whose channel is accepted during the reset,
  is answered SLVERR without effect, and no new transfer is accepted until the core is out of reset.

The next beat accepted after a core reset is taken as the first beat of a block.

A lite reset alone (lite_rst_n) leaves the data path untouched and drops only the lite-side handshake
state and the lite-domain registers (SETUP_LBA, SETUP_APPTAG, STREAM_SEL and the CORE_RESET bit). A
command already handed to the core completes there and its response is discarded.

After both resets together every register is at its reset value and CORE_RESET is 1. Every lite_clk
edge that samples rst_n low sets the bit, and the lite reset clears it only at its first edge, where
the set wins. A core reset whose pin is still sampled low at that edge, or that starts later, therefore
leaves the bit set, and one that ended before that edge leaves it cleared. Both pins are sampled
directly, since the two reset pipelines lag their pins by different times.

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

NUM_STREAMS may be 32, 48 or 64, giving 8, 12 or 16 store macros. The value was set after the first
synthesis, taking the setting whose cell count came nearest the planned 48,000, and does not change
after RTL freeze. The first synthesis gave, flat at the slow corner with the macros excluded:

===========  ==============  ======  ==========  ===========
NUM_STREAMS  standard cells  macros  flip-flops  clock gates
===========  ==============  ======  ==========  ===========
32           35,410          14      10,452      160
48           36,470          18      10,679      192
64           38,628          22      10,903      224
===========  ==============  ======  ==========  ===========

The stream count moves the cell count little, because most of the logic is the 256-bit data path. We
take 64. With four banks a stream has four rows a bank, the store has 64 accesses a sector against
the 32 it needs, and the trailer, egress and context macros are used at their full 64 rows. The
measured figures are kept in the runs record.

Timing budgets
==============

- Setup uncertainty 27 ps and hold uncertainty 10 ps, with 5% OCV, at the slow corner (SS, 0.63 V,
  100 C) for setup and also at the fast corner for hold.
- About 23 LVT gate levels fit in one clk stage after clock-to-output and setup.
- The SRAM read stage leaves about 590 ps for wire and merge after the derated access.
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

The outline was fixed at RTL freeze (the RTL of commit 2163114) from the frozen design's measured
areas at 64 streams:

- macros 16 x 702.2 + 4 x 1,556.1 + 2 x 87.8 = 17,635.8 um2
- standard cells 7,174.0 um2 as synthesized (44,188 cells), and 8,045.7 um2 once each of the 11,958
  flip-flops is replaced by its scan twin, which is one 0.27 um site wider (0.0729 um2 more a flop)
- at 52% utilization the core needs (17,635.8 + 8,045.7) / 0.52 = 49,387 um2
- at 2:1 with the long side west to east, the height rounded to four rows (1.08 um) and the width to
  the 0.432 um site and M5 step, the core is 315.36 x 157.68 um, which the scan netlist fills to 51.6%
- margins of 4.32 um in x and 2.16 um in y give a die of 324.0 x 162.0 um

These two sizes are settings of the floorplan stage and do not change with later netlists. The
floorplan and scan target check holds the scan netlist to 52% within 2 points on this core.

Zones
-----

Coordinates are those of the die, in which the core spans x 4.32 to 319.68 um and y 2.16 to 159.84 um.
The zone edges below, and the channel, region and pin figures in the sections after them, were
measured on the final layout of release 1.0 (the integration notes, section Outline, whose table
is regenerated from each final layout).

=============  ==================  ==========================================================
zone           x (um)              contents
=============  ==================  ==========================================================
west           4.3 to 47.1         ingress queue on the west edge, aligner, scheduler with the
                                   stream flops, control registers in the south-west near
                                   their pins. The west end of the central channel takes the
                                   rest of the west logic.
store field    47.1 to 230.1       four store banks, write path, merge, readout lane, bus
                                   stations
east           234.6 to 319.7      trailer macros on the north edge, egress buffer macros on
                                   the south edge, context macros under the west trailer
                                   macro, trailer builder, sector combiner and egress between
                                   them, egress skid on the east edge
=============  ==================  ==========================================================

The store field and the east zone are placed from the east core edge, so the west zone takes the rest
of the width and is 42.8 um wide. The floorplan stops if it falls below 30 um.

Macro placement
---------------

Each store bank is two columns, each with one macro on the north core edge and one on the south. The
store macros are 16.7 x 42 um with their pins on a 42 um side (M4). The two macros of a bank in one
row are mirrored so that their pin edges face a vertical channel of 10.5 um between them, and
neighbouring banks stand back to back 2.3 to 2.7 um apart, as the site grid allows. The central
channel between the two rows runs west to east at y 44.2 to 117.8 um and carries the store write
data from the aligner, the merge stage, the readout lane and its payload bus.

The trailer pair on the north edge and the egress buffer pair on the south edge of the east zone are
arranged the same way, their pin edges facing a 16.4 um channel. The context macros belong to the
trailer builder, so they are stacked under the west trailer macro rather than in the store field,
which needs the width at 64 streams. Their pins face west onto the open east end of the central
channel.

Every macro has a halo of 2.16 um. Soft placement blockages cover each pin channel. They keep the
global placer's logic out of the channel but leave its rows to the legalizer, because the macro
inputs need room for hold buffers later.

Bus stations
------------

The readout lane's register gathers rows from all four banks along the central channel. Each bus
station is kept in a placement region of 8.64 x 43.2 um across the central channel:

=======  ============================  ==============  =============
station  position in the store field   x (um)          y (um)
=======  ============================  ==============  =============
west     two thirds from its west end  164.6 to 173.2  59.4 to 102.6
east     its east end                  221.2 to 229.8  59.4 to 102.6
=======  ============================  ==============  =============

The east station stands at the east end of the field because its output stage feeds the sector
combiner's CRC tree and is the only stage of the bus with logic in it. The west station splits the
run from the lane register to it. The regions hold each station's registers and clock gate in place
but keep no other cells out. The bus plan gives the placed location, the layers and the worst slack
into the next stage at the slow corner of each station and of every other stage from the west pins
to the east pins.

Pins
----

=====  ====  ==========================================  ======
edge   pins  ports                                       layers
=====  ====  ==========================================  ======
west   419   s_axis                                      M4, M6
east   323   m_axis, between the trailer and egress      M4, M6
             buffer macros (y 51.1 to 110.9 um)
south  143   AXI4-Lite, clocks, resets, scan, west of    M5
             the store field (x 8.6 to 44.9 um)
north  0     faces the second packer
=====  ====  ==========================================  ======

The east and south ranges are the regions that the floorplan allows, 2.16 um of halo clear of the
macros beside them. The pin placer used y 68.1 to 108.1 um on the west edge, y 51.9 to 85.6 um on the
east edge and x 8.7 to 44.8 um on the south edge (the integration notes, section Pins).

Layers and power
----------------

Signals are routed on M2 to M7, and M1 holds only the cells' own pins, which keeps within the
requirement of signals on M1 to M7. M8 and M9 carry power. The macros obstruct M1 to M4 only, so the
store write data crosses the store field mostly on M6. The payload bus from the readout lane to the
two stations runs inside the central channel, where no macro obstructs the lower layers, and takes
M4 mostly (the bus plan, section Routing layers). The clock trunks use M5 to M7.

The power grid has M1 and M2 rails, M5, M6 and M7 straps over the logic, and an M8 and M9 mesh that
forms the block's supply pins. Over the macros, dense M5 straps pick up their M4 supply bars and M6
straps join the core grid's M7. The two context macros draw nearly a store macro's current from a
fifteenth of its area, and a single M7 strap pair crosses them. They get a grid of their own with
M6 and M7 straps at 1.35 and 2.7 um and an M8 strap pair over each macro, joined to the M9 pins
directly above. Static drop must stay within 3% per rail, with 3.5 mW for each 256x64 or 64x256
macro and 1 mW for each 64x28. These powers are estimates.

Clock tree and Vt
-----------------

One clk tree runs from its south pin to a trunk along the central channel. The SRAM clock pins are
leaves of the register tree and get no separate balancing. lite_clk has its own tree from its south
pin, and a chain of buffers after its port brings its mean register arrival up to that of clk.

LVT is used everywhere and SLVT only on critical paths, at most 32% of cells.
