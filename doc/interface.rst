.. ---------------------------------------------------------------------------
.. interface.rst : rx_steer ports, formats and behaviour
.. ---------------------------------------------------------------------------

=====================================
rx_steer interface specification
=====================================

1 Overview
==========

rx_steer takes 256-byte flits from the link controller as two 1,024-bit half
flits, one per link cycle. CXL.io flits are buffered in the io path and leave
whole on the io port. Cache/mem flits are unpacked into request headers and
64-byte data chunks, each header is steered by address to one of four banks,
and each bank drains its headers and chunks on the core clock to its channel
port. Freed entries return to the link controller as credits of three classes.
Every message carries a link-order token, and a path never delivers a message
before the other path has delivered every earlier ordering-marked message.

This section and those after it give everything that is seen at the ports and
the registers. The parameter values below are those of the delivered design.

The parameters are listed below.

============== ======= =====================================================
Parameter      Value   Meaning
============== ======= =====================================================
DATA_LANES     2       chunk lanes per bank (1 is accepted, see 6.5)
TOKEN_WIDTH    14      link-order token
HDR_WIDTH      96      request header
============== ======= =====================================================

2 Clocks and resets
===================

2.1 Clocks
----------

The clocks are listed below.

========== ========== ======================================================
Port       Period     Logic
========== ========== ======================================================
clk_link   1.000 ns   flit input, unpacker, steering, bank write, credits
clk_core   0.74074 ns bank read, channel ports, io read, io port, ordering
clk_axi    1.48148 ns register block and AXI4-Lite port
========== ========== ======================================================

clk_link is asynchronous to clk_core. clk_axi is clk_core divided by two
outside the block with rising edges aligned, so transfers between the register
block and core logic are synchronous. In scan shift all three run at 200 MHz.

2.2 Resets
----------

Each domain has an active-low reset (``rst_link_n``, ``rst_core_n``,
``rst_axi_n``), released through a two-stage reset synchronizer in each
domain it reaches. ``rst_axi_n`` is asserted asynchronously throughout the
register block's AXI side. The link and core resets are asserted
asynchronously only on the registers of the ports: ``flit_ready`` and the
credit ports on the link reset, ``io_valid`` and ``chN_*_valid`` on the core
reset. All other logic of the link and core domains is reset by a
synchronizer that samples the port, just after the second edge of its clock
after the port falls (the third if the fall comes too close to the first
edge). Every reset must be held low for at least four cycles of the slowest
clock it affects. While any logic behind a port is in reset, that port
accepts no transfer and presents no valid (``flit_ready``, ``io_valid``,
``chN_*_valid``, AXI4-Lite ready and valid signals are low).

Power-up requires all three resets together. A reset of one domain alone is
supported in traffic and behaves as in the table below. Section 7 gives the
sequences in full.

================ ===========================================================
Reset alone      Effect
================ ===========================================================
link             Link side, pipeline, credits and dispatched counts return to
                 their reset values. Write pointers return to zero and the
                 core side's read pointers and synchronized copies follow
                 them. The core side finishes the beat it presents, discards
                 every buffered message and clears its delivered counts. Then
                 the initial credits are granted and ``flit_ready`` rises.
core             Core side returns to its reset values except the read
                 pointers, which are kept. The link side stops at a flit
                 boundary, drains its pipeline and signals quiet. The core
                 side then discards by advancing its read pointers, at most
                 one entry per lane and cycle and each bank's two lanes of a
                 class in link order, loads its delivered counts from the
                 dispatched counts and signals ready. Discarded entries return
                 as ordinary credits. ``flit_ready`` then rises again.
axi              Registers return to their defaults and the AXI4-Lite port is
                 not ready. The data path is unaffected. Configuration that
                 the data path samples takes effect as in 8.3.
================ ===========================================================

3 Top-level ports
=================

3.1 Port list
-------------

The ports of ``rx_steer`` are listed below. Directions are seen from the
block. Every output is driven by a register, except ``scan_out``. The channel ports'
slots and the io port's data, token and error are taken by a registered
select from one of two output registers.

======================== ===== ========= ===================================
Port                     Dir   Clock     Meaning
======================== ===== ========= ===================================
clk_link                 in              link clock
clk_core                 in              core clock
clk_axi                  in              register clock
rst_link_n               in    async     link reset
rst_core_n               in    async     core reset
rst_axi_n                in    async     register reset
flit_valid               in    clk_link  a half flit is offered
flit_data[1023:0]        in    clk_link  half flit
flit_half                in    clk_link  0 first half, 1 second half
flit_ready               out   clk_link  the half flit is accepted
credit_hdr[4:0]          out   clk_link  header credits returned this cycle
credit_chunk[4:0]        out   clk_link  chunk credits returned this cycle
credit_io[4:0]           out   clk_link  io flit credits returned this cycle
io_valid                 out   clk_core  an io beat is offered
io_data[1023:0]          out   clk_core  half of an io flit
io_last                  out   clk_core  second beat of the flit
io_token[13:0]           out   clk_core  token of the flit
io_err                   out   clk_core  parity error in this flit
io_ready                 in    clk_core  the beat is accepted
chN_hdr_valid[1:0]       out   clk_core  header slots valid (N = 0 to 3)
chN_hdr[191:0]           out   clk_core  two 96-bit headers
chN_hdr_token[27:0]      out   clk_core  two tokens
chN_hdr_err[1:0]         out   clk_core  uncorrectable error in the header
chN_chunk_valid[1:0]     out   clk_core  chunk slots valid
chN_chunk[1023:0]        out   clk_core  two 512-bit chunks
chN_chunk_token[27:0]    out   clk_core  two tokens
chN_chunk_err[1:0]       out   clk_core  uncorrectable error in the chunk
chN_ready                in    clk_core  the beat is accepted
axi_awvalid              in    clk_axi   AXI4-Lite write address
axi_awready              out   clk_axi
axi_awaddr[7:0]          in    clk_axi
axi_wvalid               in    clk_axi   AXI4-Lite write data
axi_wready               out   clk_axi
axi_wdata[31:0]          in    clk_axi
axi_wstrb[3:0]           in    clk_axi
axi_bvalid               out   clk_axi   AXI4-Lite write response
axi_bready               in    clk_axi
axi_bresp[1:0]           out   clk_axi
axi_arvalid              in    clk_axi   AXI4-Lite read address
axi_arready              out   clk_axi
axi_araddr[7:0]          in    clk_axi
axi_rvalid               out   clk_axi   AXI4-Lite read data
axi_rready               in    clk_axi
axi_rdata[31:0]          out   clk_axi
axi_rresp[1:0]           out   clk_axi
scan_en                  in              scan shift enable
test_mode                in              test mode
scan_in[20:0]            in              scan chain inputs
scan_out[20:0]           out             scan chain outputs
======================== ===== ========= ===================================

Slot 0 of a two-slot field is in the low bits (``chN_hdr[95:0]``,
``chN_hdr_token[13:0]``, ``chN_chunk[511:0]``).

3.2 Scan chains
---------------

Chains 0 to 15 belong to the banks, four to each (bank N uses chains 4N to
4N+3: two on clk_link, then two on clk_core). Chains 16 and 17 are the top's
clk_link chains, 18 and 19 its clk_core chains and 20 its clk_axi chain. No
chain mixes clock domains. Every flop is in a chain, those with an
asynchronous reset through a scan multiplexer ahead of their data input. In
functional mode ``scan_en`` and ``test_mode`` are 0. In test mode each reset
synchronizer passes its reset port through, so the tester controls every
reset.

4 Flit format
=============

4.1 Half flits
--------------

A half flit is eight 128-bit slots; slot s is ``flit_data[128s+127:128s]``.
A transfer happens in a link cycle in which ``flit_valid`` and ``flit_ready``
are both 1. Half flits alternate, first then second, and ``flit_half`` says
which one is offered. The link controller keeps ``flit_valid`` low for idle
cycles; there is no null flit.

The first half's bits [1:0] give the flit type, listed below.

====== ==========================================================
Type   Flit
====== ==========================================================
0      reserved (malformed)
1      cache/mem
2      CXL.io
3      reserved (malformed)
====== ==========================================================

4.2 CXL.io flits
----------------

An io flit is passed whole. Its first half holds the flit header in bits
[15:0], of which bit 2 is the ordering mark. All other bits of both halves are
payload. The flit leaves the io port as two beats, the first half then the
second, each with the flit's token, ``io_last`` set on the second.

4.3 Cache/mem flits
-------------------

Slot 0 of each half of a cache/mem flit is a control slot. Bits [1:0] hold
the type (1) in both halves, and bits [2s+3:2s+2] give the kind of slot s for
s = 1 to 7, listed below. All other control bits are zero.

===== ===========================================================
Kind  Slot
===== ===========================================================
0     empty
1     request header in bits [95:0]; bits [127:96] are zero
2     data: the next 128 bits of the chunk stream
3     reserved (malformed)
===== ===========================================================

Data slots form one stream across halves and flits, in slot order. Every four
data slots of the stream form one 512-bit chunk, the first slot in bits
[127:0]. A data slot that begins a chunk is a chunk start. Each chunk belongs
to the oldest write header that has no chunk yet, so a write's data always
follows its header in the stream, in the same half, a later half or a later
flit. A write header awaits its chunk until the chunk's last data slot has
been sent. A half flit holds at most two headers and, by its seven slots, at
most two chunk starts.

The header fields are listed below.

=========== ===============================================================
Bits        Field
=========== ===============================================================
[3:0]       opcode; 8 to 15 are writes, which carry one chunk
[4]         ordering mark
[7:5]       zero
[53:8]      address bits [51:6]
[95:54]     tag and attributes, passed through unchanged
=========== ===============================================================

4.4 Tokens
----------

Each header and each io flit takes the next token in link order (14 bits,
wrapping), starting at zero after a link reset. Headers take tokens in slot
order. A header dropped under 4.6 takes no token. A chunk carries its
header's token.

4.5 Channel interleave
----------------------

The bank of a header is two address bits chosen by ``CTRL.INTERLEAVE``, as
below. A write's chunk goes to its header's bank.

=========== ==================== ===========
INTERLEAVE  Bank                 Granule
=========== ==================== ===========
0           address[7:6]         64 bytes
1           address[9:8]         256 bytes
2           address[13:12]       4 KiB
3           address[15:14]       16 KiB
=========== ==================== ===========

4.6 Malformed flits
-------------------

The link controller never sends the cases below. The block counts each
malformed half flit once in ``ERR_MALFORMED``, sets ``STATUS.MALFORMED`` and
handles the case as listed, so that credits are neither lost nor created.

=========================================== =================================
Case                                        Handling
=========================================== =================================
first-half type 0 or 3                      both halves dropped and counted
                                            once; no credit returned
second half of a cache/mem flit with type   that half dropped; no credit
other than 1                                returned
``flit_half`` out of sequence               the half dropped; no credit
                                            returned
slot kind 3                                 slot treated as empty
third or later header in a half             header dropped; its header credit
                                            returned
chunk with no write header waiting          chunk dropped and counted in the
                                            half in which it starts; its
                                            chunk credit returned
write header while eight await their        header dropped; its header credit
chunks                                      returned (its chunk is then
                                            dropped as above)
=========================================== =================================

5 Ports in operation
====================

5.1 Flit input and credits
--------------------------

The link controller sends a header, a chunk or an io flit only when it holds a
credit of that class, and spends one credit for each. The credit ports return
credits each link cycle as counts. After power-up and after a link reset,
``flit_ready`` is low until the initial grant below has been returned on the
credit ports (at most 31 a cycle per class). It rises in the cycle after the
last of it or, if a core reset falls before then, when the sequence of 7.2
ends. A core reset alone returns no second grant, because the link
controller keeps its credits and the discarded entries come back as ordinary
credits.

=========== ======================================
Class       Initial grant
=========== ======================================
header      256
chunk       128 x DATA_LANES (256)
io          64
=========== ======================================

Each entry freed in any bank or in the io buffer returns one credit of its
class, as does each message dropped under 4.6 or 7.2. Once the block is idle,
the credits returned since reset, less those spent, equal the initial grant.
A credit leaves at most 9 link cycles after the read that frees its entry.

The link controller must not hold a write's data behind a later message that
waits for a credit. The data of a write can be the only way for the bank to
free entries, so holding it back can deadlock both paths.

In normal operation ``flit_ready`` is high; the block does not apply
back-pressure on the flit stream while credits are honoured. It falls only
for the resets of section 7, and then only before a first half, except in a
link reset (7.1).

5.2 Channel ports
-----------------

Bank N drives ``chN_*``. A beat is presented by raising one or more valids
and is transferred in a core cycle in which ``chN_ready`` is 1. Valids and
data are held until transferred. In a beat:

* header slot 1 is valid only if slot 0 is, and headers are in link order;
* chunk slot j holds the chunk of the j-th write header of the beat, so a
  write header and its chunk are always in the same beat and the chunk's
  token equals its header's;
* ``chN_hdr_err[i]`` flags a header entry with an uncorrectable error, and
  ``chN_chunk_err[j]`` a chunk with an uncorrectable error in its data or in
  its token and snapshot field, or whose token differs from its header's;
* single-bit errors are corrected and counted in ``ERR_CORR``.

A bank delivers up to two headers and two chunks per core cycle.

5.3 io port
-----------

An io flit is presented as two beats, each held until transferred in a core
cycle with ``io_ready`` at 1. The first beat is presented only once both are
in the output stage, so a flit is never cut by a reset of the link domain.
``io_err`` is set on both beats when any data parity bit of the flit or its
sideband parity fails.

5.4 Ordering
------------

Every message is held until the other path has delivered every ordering-marked
message that was dispatched before it: a bank message waits for marked io
flits, an io flit waits for marked messages of every bank. A marked write is
delivered when its header and chunk are transferred. A marked io flit is
delivered when its second beat is transferred. The order between two
unmarked messages of different paths, and between messages of different
banks, is free. Within one bank and within the io path, messages leave in
link order.

The rule is built from counts.

* Steering counts marked messages dispatched to each bank (10 bits) and to
  the io path (8 bits). A header carries the io count at its dispatch (its
  io snapshot) and its chunk carries the same. An io flit carries the four
  bank counts at its dispatch.
* Each read side counts marked messages delivered at its port.
* Counts are compared in a window: a count a has reached b when
  (a - b) mod 2^w is below 2^(w-1).
* The hold is evaluated at the head of each path only, and a released head is
  kept in the output stage until transferred, so a valid is never withdrawn.
* Lead stop: a bank stops loading marked headers into its output stage while
  its delivered count leads the io head's snapshot of it by 192 or more, and
  the io path stops releasing marked flits while its delivered count leads
  any waiting bank head's io snapshot by 48 or more. A bank's lead therefore
  reaches at most 197, and the io path's at most 49. A bank head counts as
  waiting whatever holds it: the order, its port or its missing chunk. A head
  held on a captured count (below) counts with that count. The lead and the
  marked messages that its own path can hold stay below half the window
  (197 + 272 < 512, 49 + 68 < 128), which keeps every comparison inside its
  window when one path runs on while the other's port is not ready.
* A head whose snapshot is uncorrectable (a double-bit error in a header
  entry, or a sideband parity error in an io flit's first word) takes the
  other path's dispatched count when the error is found, and is held until
  the other path has delivered up to it, or until the other path's head is
  itself waiting for this path while neither path's output stage holds an
  undelivered marked message. It is then delivered with its error flag.
  If the heads of both paths have lost their snapshots, their order is free.
  An io flit is released for each bank on that bank's head. The ordering
  mark is kept apart from the stored entry and is always trusted.

6 Memories and word layouts
===========================

6.1 Macros
----------

Every memory is a two-clock 128 x 64 register file (write port on the link
clock, read port on the core clock) behind one wrapper. The write mask is
tied high. The stores are listed below.

================ ======== ================================================
Store            Macros   Organization
================ ======== ================================================
bank chunks      18       2 lanes x 9 macros, 576-bit words, 128 per lane
bank headers     4        2 lanes x 2 macros, 128-bit words, 128 per lane
io buffer        17       1,088-bit words, 128 words (64 flits)
================ ======== ================================================

Headers alternate between the two header lanes of a bank, and chunks between
its chunk lanes, so two of each can be written in one link cycle and read in
one core cycle.

6.2 Header word
---------------

The 128-bit header word is a (128,120) SEC-DED code, as below. The mark is
also pushed into a flop FIFO beside the lane and is taken from there.

=========== ===============================================================
Bits        Field
=========== ===============================================================
[95:0]      header
[109:96]    token
[117:110]   io snapshot
[118]       ordering mark
[119]       write (opcode 8 to 15)
[127:120]   check bits
=========== ===============================================================

6.3 Chunk word
--------------

The 576-bit chunk word holds four (137,128) SEC-DED codes over the chunk's
data and one (28,22) SEC-DED code over its token and io snapshot.

=========== ===============================================================
Bits        Field
=========== ===============================================================
[136:0]     data [127:0] and 9 check bits
[273:137]   data [255:128] and 9 check bits
[410:274]   data [383:256] and 9 check bits
[547:411]   data [511:384] and 9 check bits
[561:548]   token
[569:562]   io snapshot
[575:570]   check bits of the token and snapshot
=========== ===============================================================

In each code the data bits are in the low positions and the check bits
above them, as in 6.4.

6.4 SEC-DED codes
-----------------

The three codes are odd-weight-column codes with k data bits and r check
bits: (137,128) with r = 9, (128,120) with r = 8 and (28,22) with r = 6. The
column of data bit i is the i-th r-bit number, counting upwards from zero,
whose weight is odd and at least 3. Check bit j is the even parity of the
data bits whose column has bit j set. The check bits are stored above the
data bits, bit j at position k + j.

The syndrome is the recomputed check bits XOR the stored ones, and is
decoded as below.

============================= ==============================================
Syndrome                      Outcome
============================= ==============================================
zero                          no error
equal to the column of data   data bit i is inverted and the word counts as
bit i                         corrected
one bit set                   a check bit was hit; the data is good and the
                              word counts as corrected
any other value               uncorrectable
============================= ==============================================

6.5 One data lane
-----------------

With DATA_LANES = 1 a bank has one chunk lane of 128 chunks and 13 macros, and
can write one chunk a link cycle. The link controller must then not send two
chunks of one half flit to one bank; a second such chunk is dropped, counted
as malformed and its credit returned.

6.6 io buffer word
------------------

Each half of an io flit is one 1,088-bit word: 1,024 data bits and a 64-bit
sideband, as below.

========== ================== ===============================================
Sideband   First word         Second word
========== ================== ===============================================
[15:0]     even parity of each 64 data bits
---------- ------------------------------------------------------------------
[55:16]    bank snapshots     [29:16] token, [30] last (1), rest zero
           (10 bits each,
           bank 0 lowest)
[62:56]    zero               zero
[63]       even parity over sideband bits [62:0]
========== ==================================================================

7 Resets in traffic
===================

7.1 Link reset alone
--------------------

1. ``flit_ready`` falls and the credit ports return zeros at once. The rest
   of the link side is reset just after the second link edge after
   ``rst_link_n`` falls (the third at most): the pipeline is emptied, and the
   write pointers, the dispatched counts and the token are zero.
2. The core side sees the reset through its own reset synchronizer. It stops
   starting beats, finishes the beat it presents (held until transferred),
   and discards all buffered messages. A channel or io port starts no beat
   later than 3 core cycles after ``rst_link_n`` falls (two core edges, and a
   third when the fall comes too close to the first). Its read pointers and
   delivered counts become zero.
3. When the link reset ends and every bank and the io path report their core
   side empty, the initial grant is returned and ``flit_ready`` rises.

7.2 Core reset alone
--------------------

1. Channel and io valids fall at once. The rest of the core side, except
   its read pointers, is reset just after the second core edge after
   ``rst_core_n`` falls (the third at most).
2. The link side sees the reset through its own synchronizer and acts on it
   at the third link edge after ``rst_core_n`` falls (the fourth at most). It
   lets the current flit finish (the second half of a flit whose first half
   was accepted is accepted), then holds ``flit_ready`` low, empties its
   pipeline into the buffers and signals quiet to the core side.
3. After the core reset ends, the lanes and the io buffer advance their read
   pointers until they are empty, at most one entry per lane and cycle. A
   bank's two header lanes are stepped in link order, and so are its two
   chunk lanes: the lane whose next entry is older steps, and the other
   steps in the same cycle only when its next entry directly follows. The
   freed entries return as credits. Once quiet is seen and all are empty, the delivered
   counts are loaded from the dispatched counts and the core side reports
   ready.
4. The link side then ends quiet and raises ``flit_ready``. A chunk that
   arrives afterwards for a write header that was discarded is dropped and
   its credit returned. It is not counted as malformed.

7.3 AXI reset alone
-------------------

The registers take their reset values and the AXI4-Lite port is not ready
until the reset ends. Counters in the core and link domains are not cleared,
and the first read of each after the reset returns its count (8.2). An
injection request is dropped or applied as 8.4 gives.

7.4 First cycle after a reset
-----------------------------

A port is ready in the first cycle after its reset ends only where this
section says so. The AXI4-Lite port needs two clk_axi edges to release its
reset through the synchronizer and a third to raise its registered ready.
Counting the first rising edge of clk_axi that samples ``rst_axi_n`` high as
edge 1, ``axi_awready`` and ``axi_arready`` can first be 1 after edge 3, so
an address is accepted at edge 4 at the earliest. ``axi_awready`` also waits
until both the write address and its data are presented (8.1).

8 Registers
===========

8.1 AXI4-Lite port
------------------

The port is a 32-bit AXI4-Lite slave with 8-bit byte addresses. Write address
and data are accepted together; ``axi_bresp`` and ``axi_rresp`` are OKAY
(0) for the registers below and SLVERR (2) for any other address. A write
takes effect in the cycle its response is presented. Byte strobes are
honoured for writable fields. Reads have no side effects.

8.2 Register map
----------------

The registers are listed below.

======= ================ ====== ============================================
Offset  Name             Access Fields
======= ================ ====== ============================================
0x00    ID               RO     0x52580001
0x04    CTRL             RW     [1:0] INTERLEAVE (reset 0)
0x08    STATUS           W1C    [0] MALFORMED, [1] UNCORR, [2] IO_PARITY
0x0C    INJECT           RW     [1:0] BANK, [3:2] TARGET, [4] DOUBLE,
                                [31] GO (write 1 to inject, reads 0)
0x10    ERR_CORR0        RO     corrected errors of bank 0
0x14    ERR_CORR1        RO     bank 1
0x18    ERR_CORR2        RO     bank 2
0x1C    ERR_CORR3        RO     bank 3
0x20    ERR_UNCORR0      RO     uncorrectable errors of bank 0
0x24    ERR_UNCORR1      RO     bank 1
0x28    ERR_UNCORR2      RO     bank 2
0x2C    ERR_UNCORR3      RO     bank 3
0x30    ERR_IO_PARITY    RO     io flits with a parity error
0x34    ERR_MALFORMED    RO     malformed half flits
======= ================ ====== ============================================

Counters are 16 bits wide in bits [15:0], saturate at 0xFFFF and are cleared
only by the reset of the domain that counts them (ERR_CORR, ERR_UNCORR and
ERR_IO_PARITY by the core reset, ERR_MALFORMED by the link reset). STATUS bits
are set by the same events and cleared by writing 1 or by the AXI reset.
Bits not listed read as 0 and ignore writes. An event in the cycle of a write
that clears its STATUS bit leaves the bit set.

ERR_MALFORMED and its events reach clk_axi as Gray codes through a two-stage
synchronizer and a sample register, none of which the AXI reset clears, so
the first read after an AXI reset returns the count. A read returns the count
as sampled at the third clk_axi edge before the edge that accepts the read.
A sample is used only when the link reset, seen on clk_axi, was released at
that edge and at the next, and the register reads 0 otherwise. A read during
or just after a link reset therefore returns 0 and never a partly cleared
count. STATUS.MALFORMED is set only by a new event, never by the clearing
of the count or by the AXI reset.

8.3 Configuration sampled by the data path
------------------------------------------

``CTRL.INTERLEAVE`` is sampled by the link side once, when the link reset
ends, and is used until the next link reset. A write to it therefore takes
effect at the next link reset. The link side takes a value only when two
successive samples of its synchronizer agree, so it takes the old value or
the new one and never a mix of their bits. The link reset does not clear
that synchronizer. A write that lands
within 4 link cycles before the first credit of the initial grant takes
effect then or at the next link reset. No other field is sampled by the data
path.

8.4 Error injection
-------------------

A write to INJECT with GO set injects one error. TARGET selects what is hit,
as below. DOUBLE flips two bits instead of one. The write loads a copy of
BANK, TARGET and DOUBLE (those it writes, or those stored if its strobe of
byte 0 is low) as it raises the request. While the previous request's
handshake is in progress, a write with GO waits, with ``axi_awready`` and
``axi_wready`` low.

The link side copies the fields into link-domain registers when the
synchronized request rises, and three link cycles later flips the injection
toggle if the request is still raised. The banks and the io path read those
copies, which hold until the next request. The error is applied by the bank
BANK (or the io path) to the next message of that kind written into its
buffer once it is ready to inject, at most 11 link cycles after the write
with GO is accepted. Each bank keeps one waiting request for a header and
one for a chunk (TARGET 0 and 1), and the io path one. Requests for the same
bank and kind that wait together hit one message, counted once, with the
DOUBLE of the last of them.

An AXI reset drops a request that the link side has not yet taken, that is
one whose request it has not seen still raised three link cycles after
copying the fields. A request that it has taken is applied as written.

======= =================================================================
TARGET  Bits flipped
======= =================================================================
0       chunk data, bits 0 (and 1) of the first (137,128) code
1       chunk token and snapshot field, bits 548 (and 549)
2       header word, bits 110 (and 111), in the io snapshot
3       io sideband of the first word, bit 16; BANK is ignored
======= =================================================================

A single-bit error is corrected and counted in ERR_CORR of the bank. A
double-bit error is flagged on the channel port, counted in ERR_UNCORR and
sets STATUS.UNCORR. For TARGET 3 only bit 16 is flipped, whatever DOUBLE says,
because two flipped sideband bits pass the sideband parity. The flit is then
flagged with ``io_err``, counted in ERR_IO_PARITY, sets STATUS.IO_PARITY and
its bank snapshots are untrusted (5.4).

9 Latencies
===========

The latencies are listed below.

=============================================== ===========================
Path                                            Latency
=============================================== ===========================
flit input register to SRAM write               6 link cycles, every bank
freeing read to credit output                   at most 9 link cycles
=============================================== ===========================

10 Bank partition ports
=======================

10.1 Port list
--------------

``rx_bank`` is hardened once and placed four times. Its ports are listed
below. ``msg_out_*`` repeats ``msg_in_*`` without a register, so the broadcast
reaches both banks of a row in the same cycle. ``ret_out_*`` repeats
``ret_in_*`` with the bank's own fields in slot ``bank_id[0]`` (0 for the west
bank, 1 for the east bank), taken from registers. Slot k of a two-slot return
field is in the low bits for k = 0.

=============================== ====== ========= ===========================
Port                            Dir    Clock     Meaning
=============================== ====== ========= ===========================
clk_link, clk_core              in               clocks
rst_link_n, rst_core_n          in     async     resets
scan_en, test_mode              in               scan control
scan_in[3:0], scan_out[3:0]     in/out           chains: 0, 1 link; 2, 3 core
bank_id[1:0]                    in     static    strap: channel number
cfg_inj_toggle                  in     clk_link  flips for each injection
cfg_inj_bank[1:0]               in     clk_link  held from 3 link cycles
                                                 before the toggle flips
                                                 to the next request, at
                                                 least 5 after it
cfg_inj_target[1:0]             in     clk_link  as cfg_inj_bank
cfg_inj_double                  in     clk_link  as cfg_inj_bank
msg_in_hdr_valid[1:0]           in     clk_link  header slots of the broadcast
msg_in_hdr_bank[3:0]            in     clk_link  bank of each header
msg_in_hdr_word[255:0]          in     clk_link  two 128-bit header words
msg_in_chunk_valid[1:0]         in     clk_link  chunk slots of the broadcast
msg_in_chunk_bank[3:0]          in     clk_link  bank of each chunk
msg_in_chunk_word[1151:0]       in     clk_link  two 576-bit chunk words
msg_in_quiet                    in     clk_link  dispatch stopped (7.2)
msg_in_io_delivered[7:0]        in     clk_core  io delivered marked count
msg_in_io_dispatched[7:0]       in     clk_core  io dispatched count, synced
msg_in_io_head_valid            in     clk_core  io head waiting for release
msg_in_io_head_snap[39:0]       in     clk_core  its bank snapshots
msg_in_io_head_untrusted        in     clk_core  its snapshots are untrusted
msg_in_io_out_marked            in     clk_core  io output stage holds an
                                                 undelivered marked flit
msg_out_*                       out              as msg_in_*
ret_in_free_hdr[5:0]            in     clk_link  headers freed this cycle
ret_in_free_chunk[5:0]          in     clk_link  chunks freed this cycle
ret_in_delivered[19:0]          in     clk_core  delivered marked count
ret_in_delivered_after[19:0]    in     clk_core  count after the presented
                                                 beat
ret_in_dispatched[19:0]         in     clk_core  dispatched count, synced
ret_in_head_valid[1:0]          in     clk_core  head waiting for release
ret_in_head_snap[15:0]          in     clk_core  its io snapshot
ret_in_head_wait[1:0]           in     clk_core  head waits for the io path
ret_in_ready[1:0]               in     clk_core  core side ready (7)
ret_in_corr[5:0]                in     clk_core  corrected words this cycle
ret_in_uncorr[5:0]              in     clk_core  uncorrectable words
ret_out_*                       out              as ret_in_*
ch_hdr_valid[1:0]               out    clk_core  as chN_hdr_valid
ch_hdr[191:0]                   out    clk_core
ch_hdr_token[27:0]              out    clk_core
ch_hdr_err[1:0]                 out    clk_core
ch_chunk_valid[1:0]             out    clk_core
ch_chunk[1023:0]                out    clk_core
ch_chunk_token[27:0]            out    clk_core
ch_chunk_err[1:0]               out    clk_core
ch_ready                        in     clk_core
=============================== ====== ========= ===========================

10.2 Broadcast
--------------

Steering registers the broadcast once for each row. Slot 0 of each class is
older than slot 1. A bank takes the headers and chunks whose bank field
equals ``bank_id``, writes headers alternately into its two header lanes and
chunks alternately into its chunk lanes, and pushes each header's mark into
the mark FIFO of its lane. The bank input register captures the broadcast in
link cycle 4 and the SRAM write registers in cycle 5, in every bank.

``msg_in_quiet`` is 1 from at least two link cycles after the link side has
emptied its pipeline during a core reset (7.2), so that the last write pointer
and mark count have left, until every bank and the io path report
ready; the bank synchronizes it into the core domain.

10.3 Returns
------------

``free_hdr`` and ``free_chunk`` count the entries whose read pointers the
link side saw advance in this link cycle (0 to 4 each). ``delivered`` counts
marked headers delivered at the channel port, and ``delivered_after`` is that
count with the marked headers of the beat on the port added, so the two are
equal while no beat is presented. ``dispatched`` is the bank's count of
marked headers written, brought to the core domain through Gray synchronizers
of each lane's count and added, so it may lag the true count by a few cycles
but never runs ahead of it. ``head_valid`` and ``head_snap`` give the next
header in order that has not yet been released, and ``head_wait`` is 1 when
that header waits for the io path (its snapshot is ahead of the io delivered
count, or its entry is untrusted) and no marked header of the bank is
released but undelivered. A beat held in the output stage for the io count
(specification, 4.3) is that header, with the io count it waits for as its
snapshot, and ``head_wait`` is then 1. Because ``head_wait`` returns a few
cycles after the io delivered count moves, the io path uses it only when no
marked io flit has been on its port in the last six core cycles. ``ready`` is
0 from a reset of either domain until the discard of section 7 has ended.
``corr`` and ``uncorr`` count header and chunk words corrected or found
uncorrectable in this core cycle.
