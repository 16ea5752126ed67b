================================
cbp_packer interface description
================================

The packer has an AXI4-Stream ingress on its west edge, an AXI4-Stream egress on its east edge and an
AXI4-Lite control port on its south edge. The streams and the core run on clk, and the control port on
lite_clk, which is clk divided by two. The parameter NUM_STREAMS sets the number of streams. It is 64
in this design, and 32 and 48 are also legal. Function, pacing and budgets are given in the
specification.

Ports
=====

==============  ===  =====  ========  ====================================================
port            dir  width  clock     description
==============  ===  =====  ========  ====================================================
clk             in   1                core clock, 888.8 ps
lite_clk        in   1                clk divided by 2 outside the block, rising edges on
                                      alternate clk rising edges
rst_n           in   1      clk       core reset, active low, synchronous
lite_rst_n      in   1      lite_clk  control reset, active low, synchronous
s_axis_tvalid   in   1      clk       ingress valid
s_axis_tready   out  1      clk       ingress ready, driven from a flop
s_axis_tdata    in   256    clk       block bytes, byte i in bits 8i+7:8i
s_axis_tkeep    in   32     clk       byte keep, read on the last beat of a block only
s_axis_tlast    in   1      clk       last beat of a block
s_axis_tuser    in   128    clk       descriptor, read on the first beat of a block only
m_axis_tvalid   out  1      clk       egress valid, driven from a flop
m_axis_tready   in   1      clk       egress ready, enters only a flop
m_axis_tdata    out  256    clk       sector bytes, driven from flops
m_axis_tlast    out  1      clk       beat 15 of each sector
m_axis_tuser    out  64     clk       sector PI on beat 15, zero on beats 0 to 14
s_axil_awvalid  in   1      lite_clk  write address valid
s_axil_awready  out  1      lite_clk  write address ready
s_axil_awaddr   in   12     lite_clk  write byte address
s_axil_wvalid   in   1      lite_clk  write data valid
s_axil_wready   out  1      lite_clk  write data ready
s_axil_wdata    in   32     lite_clk  write data
s_axil_wstrb    in   4      lite_clk  byte lanes written
s_axil_bvalid   out  1      lite_clk  write response valid
s_axil_bready   in   1      lite_clk  write response ready
s_axil_bresp    out  2      lite_clk  write response, OKAY (0) or SLVERR (2)
s_axil_arvalid  in   1      lite_clk  read address valid
s_axil_arready  out  1      lite_clk  read address ready
s_axil_araddr   in   12     lite_clk  read byte address
s_axil_rvalid   out  1      lite_clk  read data valid
s_axil_rready   in   1      lite_clk  read data ready
s_axil_rdata    out  32     lite_clk  read data
s_axil_rresp    out  2      lite_clk  read response, OKAY (0) or SLVERR (2)
scan_en         in   1                scan shift enable and test enable of every clock
                                      gate, 0 in func
scan_in         in   16               scan chain inputs, unread in the RTL
scan_out        out  16               scan chain outputs, tied low in the RTL (1)
==============  ===  =====  ========  ====================================================

(1) The chains are stitched in the layout, after the clock tree is built. In the layout's netlist the last flop of each chain drives
its scan_out bit, which has no meaning while scan_en is 0. The reset values of scan_out below hold
for the RTL.

The AXI4-Lite port has no AxPROT signals.

Formats
=======

Descriptor
----------

The descriptor is s_axis_tuser[127:0] on the first beat of a block.

=======  ====================================================
bits     field
=======  ====================================================
15:0     block guard, the CRC-16/T10-DIF of the block's L
         bytes
31:16    block application tag
63:32    block reference tag
95:64    block tag
108:96   block length L in bytes, legal 1 to 4096
114:109  stream number, legal 0 to NUM_STREAMS-1
127:115  reserved. A first beat with any of these bits set
         is a descriptor error, and its block is dropped.
=======  ====================================================

The block tuple is tuser[63:0] as it arrived (guard, application tag and reference tag).

Trailer slot
------------

A slot is 16 bytes, read as a 128-bit little-endian word with slot byte 0 in bits 7:0.

======  ==============================================
bits    field
======  ==============================================
31:0    block tag
47:32   offset of the piece within its block, in bytes
63:48   piece length in bytes
127:64  block tuple
======  ==============================================

Slots 0 and 1 are carried in beat 14, slots 2 and 3 in beat 15. Slots 0 and 2 take bits 127:0 of
their beat, and slots 1 and 3 take bits 255:128. Unused slots are all zero.

Sector PI
---------

The PI is m_axis_tuser[63:0] on beat 15.

=====  ================================================
bits   field
=====  ================================================
15:0   sector guard, over all 512 bytes in egress order
31:16  the stream's application tag
63:32  the stream's next LBA when the sector closes
=====  ================================================

Streams
=======

Ingress
-------

Each block is one packet, from its first beat to the beat with tlast. The ingress follows AXI4-Stream,
and the packer relies on the source holding every payload signal stable while tvalid is high and
tready is low, because it may classify a waiting descriptor before accepting it.

- tuser is read on the first beat of a block and ignored on the others.
- A beat without tlast carries 32 bytes, and its tkeep is ignored.
- The tlast beat carries k bytes, where k is the number of ones in tkeep, taken from bytes 0 to k-1.
  The pattern of tkeep is not checked, and k may be 0.
- The next beat after a tlast beat, or after a core reset, is the first beat of a block.
- s_axis_tready may be low for pacing, for the classification of a waiting descriptor, for the zero
  fill of a short block, while commands are served, and in reset.

Egress
------

Each sector is one packet of 16 beats, with tlast on beat 15 only. Every byte of every beat is valid,
and the port has no tkeep. m_axis_tuser carries the PI on beat 15 and is zero on beats 0 to 14.
Sectors leave in the order in which they were counted, so the sectors of one stream leave in LBA order.
A sector's beats may be separated by idle cycles. Once asserted, m_axis_tvalid stays high with its
payload stable until the handshake, except in a core reset.

m_axis_tdata, m_axis_tuser and m_axis_tlast change only when a beat is presented. While m_axis_tvalid
is low they hold the last beat, which carries no meaning. A core reset is the exception. In its first
cycles m_axis_tdata and m_axis_tuser can still change while m_axis_tvalid is low, and m_axis_tlast is
0 throughout the reset.

Control port
============

The control port is an AXI4-Lite slave on lite_clk.

- The address is decoded on bits 11:2, and bits 1:0 are ignored, so every access is a word access.
- A lane whose write strobe is 0 keeps its old value.
- Every response is OKAY, except the SLVERR answers of a core reset.
- An address that decodes to no register reads as 0 and ignores writes, with OKAY.
- The address and data channels of a write may arrive in either order or together.
- One transaction, read or write, is carried out at a time. A read is held from its address handshake
  until its response is presented, and s_axil_arready is 1 whenever no read is held, outside the
  resets. The first channel of a write is accepted only while no read is held and the previous write
  has been answered, and its second channel at any time. A read or write accepted while the previous
  response of its kind waits is carried out once that response has been taken, and a complete write
  also waits for a held read.
- When a read and a complete write wait together, the read goes first.
- s_axil_rdata changes only when a read response is presented, and holds while s_axil_rvalid is low,
  through a core reset. A lite reset that cuts a read may load it once while s_axil_rvalid is low.
- From the first lite reset on, s_axil_bresp is 0 while s_axil_bvalid is low, and s_axil_rresp is 0
  while s_axil_rvalid is low.
- A read is answered within 8 lite_clk cycles of its address handshake, or of the previous read
  response's handshake where that is later. A write is answered within 8 lite_clk cycles of the latest
  of its later channel handshake, the previous write response's handshake and the answer of a read
  that goes first, except a CMD write that waits for an earlier command.

Registers
=========

All registers are 32 bits wide. Bits not listed read as 0 and ignore writes.

=======  ============  =====  =============  ================  ===========  ====================================================
address  register      bits   field          access            reset        description
=======  ============  =====  =============  ================  ===========  ====================================================
0x000    ID            31:16  id             RO                0xCB01       block identifier
0x000    ID            15:8   revision       RO                4            layout revision, 4 from ECO 4 on (3 from ECO 3,
                                                                            2 from ECO 2, 1 from ECO 1, 0 in release 1.0)
0x000    ID            7:0    streams        RO                NUM_STREAMS  number of streams
0x004    STATUS        0      CORE_RESET     RO, W1C           1            set by every core reset, cleared by writing 1 or by
                                                                            a lite reset that no core reset overlaps
0x004    STATUS        1      CMD_BUSY       RO                0            a command has been handed to the core and not yet
                                                                            taken
0x004    STATUS        2      CORE_IN_RESET  RO                0            the core is in reset. No read is accepted while it
                                                                            is, so a completed read shows 0.
0x004    STATUS        3      ERROR          RO                0            one of ERR_GUARD, ERR_DESC and ERR_LENGTH is not
                                                                            0 (from ECO 2 on, 0 before)
0x008    CMD           1:0    op             WO                0            0 SETUP, 1 DISABLE, 2 FLUSH, 3 reserved and ignored
0x008    CMD           13:8   stream         WO                0            stream of the command
0x00C    SETUP_LBA     31:0   lba            RW                0            next LBA for SETUP
0x010    SETUP_APPTAG  15:0   apptag         RW                0            application tag for SETUP
0x014    STREAM_SEL    5:0    stream         RW                0            stream shown in STREAM_STATE
0x018    STREAM_STATE  0      enabled        RO                0            stream enabled
0x018    STREAM_STATE  1      flush_pending  RO                0            a flush waits for the stream
0x018    STREAM_STATE  12:4   fill           RO                0            fill f of the open sector
0x018    STREAM_STATE  17:16  slots          RO                0            slot count n of the open sector
0x020    ERR_GUARD     31:0   count          RO, write clears  0            blocks whose guard did not match
0x024    ERR_DESC      31:0   count          RO, write clears  0            blocks dropped for a descriptor error
0x028    ERR_LENGTH    31:0   count          RO, write clears  0            blocks shorter or longer than their length
=======  ============  =====  =============  ================  ===========  ====================================================

The reset column gives the value after both resets together. ID reads 0xCB010440 at 64 streams (0xCB010340 from ECO 3, 0xCB010240 from ECO 2, 0xCB010140 from ECO 1, 0xCB010040 in release 1.0). Software can tell the part with the guard latency fix of ECO 3 by revision 3 or more, and the part whose CORE_RESET bit follows a core reset that overlaps a lite reset by revision 4.

Write strobes apply as follows. A write that meets none of these conditions, and every write to ID or
STREAM_STATE, is answered OKAY without effect.

- CMD starts a command only when wstrb[1:0] are both 1. SETUP takes SETUP_LBA and SETUP_APPTAG as they
  stand when the CMD write is carried out.
- SETUP_LBA takes each byte lane whose strobe is 1, and SETUP_APPTAG lanes 0 and 1 only.
- STREAM_SEL is written when wstrb[0] is 1.
- STATUS bit 0 is cleared by a write with wstrb[0] and wdata[0] both 1. A core reset sets it with
  priority over a clear in the same cycle.
- A counter is cleared by a write with at least one strobe set, whatever its data.

Other rules:

- CMD reads as 0.
- SETUP_LBA, SETUP_APPTAG, STREAM_SEL and STATUS bit 0 live in the lite domain. They keep their values
  through a core reset alone and are cleared by a lite reset.
- STREAM_STATE reads flops in the clk domain for the stream in STREAM_SEL. It reads 0 when STREAM_SEL
  is NUM_STREAMS or more, which cannot happen at 64 streams, since STREAM_SEL has 6 bits.
- The counters saturate at 0xFFFFFFFF, and a core reset clears them. When a block's error is counted
  is given in the specification, section Beats, length and errors.
- STATUS bit 3 (ERROR) is the OR of the 96 counter bits and holds no state of its own. It is formed in
  the clk domain, so a lite reset alone leaves it as the counters stand. It falls only when all three
  counters are 0, after writes to them or a core reset. Writes to bit 3 are ignored, and a 1 written
  there clears nothing.

Requests that meet
==================

The outcome is given wherever two requests can meet on one address or resource. Where the outcome
depends on the exact cycle in which the packer takes a request, the table says that the order is free,
and both outcomes are correct.

Commands and blocks
-------------------

A command is handed to the core after its CMD write is accepted and before its response is presented.
A block's
first beat is accepted at an s_axis handshake.

==================================================================  ====================================================
case                                                                outcome
==================================================================  ====================================================
first beat accepted before the CMD write's first channel handshake  the block comes before the command
first beat accepted after the CMD write's response is presented     the block comes after the command
first beat accepted between those two points                        the order is free
SETUP or DISABLE of stream s while a block on s is in flight        the block finishes first and is placed in the old
                                                                    open sector, and the sectors it closes are sent. The
                                                                    command then discards the rest of the open sector
                                                                    without sending it.
FLUSH of stream s while a block on s is in flight                   the pending bit is set at once, and the flush is
                                                                    served after the block ends. It sends the open
                                                                    sector that holds the block's tail, or nothing when
                                                                    the block left n = 0.
FLUSH of a stream with n = 0                                        nothing is sent and the LBA does not change.
                                                                    STREAM_STATE shows flush_pending until the flush is
                                                                    served in its turn, lowest stream first, which is
                                                                    immediate when the ingress is idle and no lower
                                                                    stream's flush waits.
FLUSH of a stream just closed on its fourth slot                    the same as a stream with n = 0, since the close
                                                                    leaves n = 0
FLUSH of a disabled stream                                          the same as a stream with n = 0, with no error
                                                                    counted
two FLUSH commands to one stream before the first is served         one flush
SETUP of a stream with a flush pending                              the flush is served first, with the old LBA, then
                                                                    the SETUP
block on a stream whose DISABLE came before it                      descriptor error, the block is dropped
command with op 3, or a stream number of NUM_STREAMS or more        ignored and answered OKAY at once, even while
                                                                    CMD_BUSY is 1. CMD_BUSY is not set. No stream
                                                                    number is out of range at 64 streams.
descriptor with a stream number of NUM_STREAMS or more              descriptor error, the block is dropped. The 6-bit
                                                                    field is always in range at 64 streams.
CMD write while CMD_BUSY is 1                                       both channels are accepted and the response waits
                                                                    until the earlier command is taken and this one is
                                                                    handed over. No other write is accepted meanwhile,
                                                                    and reads go on.
==================================================================  ====================================================

Register accesses
-----------------

================================================================  ====================================================
case                                                              outcome
================================================================  ====================================================
read of an error counter in the clk cycle of its increment        the read returns the value before the increment. At
                                                                  the ports, a read returns the errors counted before
                                                                  a cycle between its address handshake and its data
                                                                  handshake, so an error counted in that window may or
                                                                  may not be included.
write-clear of a counter in the clk cycle of its increment        the counter ends at 1, so no error is lost
read of STATUS in the clk cycle of a counter's increment          bit 3 is taken from the counters before the
                                                                  increment, in the same clk cycle as bits 1 and 2.
                                                                  At the ports, the window of the counter reads above
                                                                  applies to bit 3.
write to ERR_GUARD, ERR_DESC or ERR_LENGTH and read of STATUS     as for one register in the three rows below. A
                                                                  STATUS read never samples in the clk cycle of a
                                                                  clear, since one transfer runs at a time.
write and read of one register, both valid in one lite_clk cycle  the read is served first and returns the old value,
                                                                  then the write takes effect
read accepted after a write to the same register was answered     the read returns the new value
read accepted after the write's channels and before its response  the order is free
read of STREAM_STATE while the stream changes                     the state of one clk cycle between the address and
                                                                  data handshakes
write to SETUP_LBA or SETUP_APPTAG after a SETUP CMD write        the write waits for the CMD response, so the SETUP
                                                                  uses the older value
write to an address with no register                              ignored, OKAY
read of an address with no register                               0, OKAY
================================================================  ====================================================

Resets at the ports
===================

The rules for the reset lengths, the ready outputs and the effect of each reset on the design are given
in the specification, section Resets. This section gives what the ports show. A reset starts at the
first edge of its own clock that samples its pin low and ends at the first edge that samples it high.
The first edge in the table is the first edge of the port's own clock that samples the pin low, so
the AXI4-Lite ports react to rst_n at a lite_clk edge.

=====================  =========================  =========================  =====================  ========================
port                   in a core reset            after a core reset         in a lite reset        after a lite reset
=====================  =========================  =========================  =====================  ========================
s_axis_tready          0 from the first edge      rises within 8 clk cycles  unchanged              unchanged
m_axis_tvalid          0 from the first edge      0 until a new sector       unchanged              unchanged
m_axis_tlast           0 from the first edge      0 until a new sector       unchanged              unchanged
s_axil readies         0 from the first edge (1)  rise within 8 clk cycles   0 from the first edge  rise within 8 clk cycles
s_axil_bvalid, rvalid  SLVERR answers only (2)    0 until a new transfer     0 from the first edge  0 until a new transfer
s_axil_bresp, rresp    2 with an answer           0 until a new transfer     0                      0 until a new transfer
scan_out               0                          0                          0                      0
=====================  =========================  =========================  =====================  ========================

Notes:

(1) The missing channel of a half-accepted write stays acceptable.

(2) Only transfers in flight whose response was not yet presented, and writes completed by their
missing channel, are answered, with SLVERR.

A ready rises only when neither reset that it depends on is active (see the specification, section
Ready rule), and the times in the table count from the end of the later of the two. The outputs in
the table have known values from the first edge at which their own reset is sampled. m_axis_tdata,
m_axis_tuser and s_axil_rdata have no reset value.

After a core reset alone every stream is disabled with f = n = 0, no flush is pending, the counters are
0, CMD_BUSY and ERROR are 0 and CORE_RESET is 1. ERROR rises with the first error counted after the
reset, and a block sent before a SETUP is a descriptor error. SETUP_LBA, SETUP_APPTAG and STREAM_SEL
keep their values. After a lite reset alone those three registers and CORE_RESET are 0, and the streams,
the counters and ERROR are untouched. After both resets together every register is at the value in the
register table.

Transfers cut by a reset
------------------------

A transfer between lite_clk and clk is a command hand-over, a counter clear or a read of a clk-domain
register (STATUS bits 1 to 3, STREAM_STATE, the counters). The outcome of a reset depends on the
phase of the AXI4-Lite transfer at the edge that first samples it. The rows for a core reset hold for
reads of lite-domain registers too, ID among them.

=====  ===================================================  ====================================================
reset  phase of the transfer                                outcome
=====  ===================================================  ====================================================
core   one channel of a write accepted                      the other channel is accepted, SLVERR, no effect
core   write or read accepted, response not yet presented   SLVERR with rdata 0, no effect. A command or clear
                                                            that had already reached the core is undone by the
                                                            reset itself.
core   response presented and waiting for bready or rready  the response stands and is held until taken
lite   any phase                                            no response is given for the transfer. A command or
                                                            counter clear that the core had already captured
                                                            completes there. One that it had not captured has no
                                                            effect. The core captures a request in a cycle
                                                            between the later channel handshake and the
                                                            response, so in that window the order is free. For
                                                            a lite reset, which gives no response, the window
                                                            ends 4 lite_clk cycles after the reset's first edge.
both   any phase                                            no response, no effect, every register at its reset
                                                            value
=====  ===================================================  ====================================================

A response presented at the first lite_clk edge that samples rst_n low is SLVERR, with rdata 0 and no
effect.

A write to a lite-domain register (SETUP_LBA, SETUP_APPTAG, STREAM_SEL, STATUS) involves no transfer
to clk. A core reset answers it as in the table, so it takes effect exactly when its response is OKAY.
A W1C write to CORE_RESET that meets a core reset therefore leaves the bit set.
