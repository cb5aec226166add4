.. ---------------------------------------------------------------------------
.. specification.rst : rx_steer design, floorplan and budgets
.. ---------------------------------------------------------------------------

======================
rx_steer specification
======================

1 Design
========

rx_steer is the receive path of a CXL memory-expander controller in ASAP7,
with a core clock of 1.35 GHz. It takes 256-byte flits from the link
controller, which fills a notch in the block's outline, and delivers their
contents to four DRAM channels and to the PCIe transaction layer. It sustains
one flit every two link cycles without credit stalls.

The design has two levels. The top level, ``rx_steer``, contains the flit
input, the unpacker, steering, the io path, credit return, the ordering counts
and the register block. The bank partition, ``rx_bank``, is hardened once and
placed four times as ``u_bank0`` to ``u_bank3``, and bank N serves channel N.
DATA_LANES sets the chunk lanes of a bank and is planned at 2. The value 1 is
accepted and brings a bank down to about 30,000 cells, but full rate then
needs consecutive chunks in different banks.

A half flit of 1,024 bits arrives in each link cycle. CXL.io flits are written
whole into the io buffer of the top and leave on the core clock through the io
port. From cache/mem flits the unpacker takes up to two request headers and two
64-byte chunks per link cycle, decodes the channel interleave and stamps each
message with a link-order token. Steering picks the bank and lane of each
message, adds the SEC-DED check bits once for all banks and registers the
result as a broadcast. Each bank selects its messages by its ``bank_id``
strap, writes them into two-clock SRAM lanes on the link clock and reads them
on the core clock to its channel port. Each read that frees an entry returns a
credit of its class to the link controller. Order between the banks and the io
path is kept by counts of ordering-marked messages (section 6).

2 Clocking
==========

The block has three clocks. Their periods and the logic each one runs are
given in the rx_steer interface specification, section 2.1. clk_link is
asynchronous to clk_core. clk_axi is clk_core divided by two outside the
block, with rising edges aligned, and it enters as a separate port so that the
AXI4-Lite port is timed against the clock it runs on. The constraints declare
clk_axi as a clock generated from clk_core by division by two at that port,
and paths between the register block and core logic are timed as synchronous.
The banks receive clk_link and clk_core only. Setup uncertainty is 3% of the
period of each clock, and hold uncertainty is 8 ps.

All transfers between clk_link and the other clocks go through wrappers.
Messages cross in the two-clock SRAM lanes and the io buffer, pointers and
counts cross as Gray codes, and single control bits (quiet, ready, reset
status) cross through two-stage synchronizers. Each lane's pointers move by
one entry per cycle, and two messages of one class written in the same link
cycle go to different lanes, so the Gray code holds. Each crossing is bounded
by a data-path maximum delay of the launching clock's period instead of
being cut, which keeps the bits of a Gray-coded value within one count of
each other at the synchronizer.

The register block's crossings are listed below.

=================== =========================================================
Signal              Crossing
=================== =========================================================
injection request   a four-phase handshake of two one-bit levels, each
                    through a two-stage synchronizer. A GO loads a copy of
                    the fields with the request and waits while the previous
                    handshake runs, so the copy holds until the link side has
                    acknowledged. The link side copies the fields into
                    link-domain registers when the synchronized request
                    rises and flips the injection toggle three link cycles
                    later if the request is still raised. The banks and the
                    io path read only the link-domain copies.
CTRL.INTERLEAVE     a two-stage synchronizer on clk_link and a register
                    behind it. The link side takes a value only when the two
                    agree, so it takes the old value or the new one. The link
                    reset does not clear them.
ERR_MALFORMED       the count and its event count as Gray codes through a
                    two-stage synchronizer and a sample register on clk_axi,
                    none cleared by the AXI reset. A sample is used only when
                    the link reset, seen on clk_axi, was released at that
                    edge and at the next, else the register reads 0.
=================== =========================================================

The figures that a register access sees are given in the interface
specification, sections 8.2 to 8.4.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift`` both are 1 and the tester drives all three clock ports at the shift
rate of the interface specification, section 2.1. No scan chain mixes clock
domains (interface specification, section 3.2), so shift needs no relation
between the clocks. ``scan_en`` enables every clock gate.

3 Resets
========

Each clock domain has an active-low reset port. At each level a domain's
reset is released through a two-stage reset synchronizer in that domain. The
top contains synchronizers for clk_link, clk_core and clk_axi, and each bank
contains its own for clk_link and clk_core. The link and core resets are also
brought into the other data domain through a synchronizer. A reset of one
side alone is then seen by the other side, which brings its pointers and
counts into line instead of having them zeroed under it.

The AXI reset is asserted asynchronously. Of the link and core resets, only
the port registers take an asynchronous copy, so that the port falls at once:
the channel valids and ``io_valid`` on the core reset, ``flit_ready`` and the
credit ports on the link reset. Every other register of the two data domains
that a reset clears takes it from a synchronizer that samples the port and
has no clear in functional mode, so the reset takes effect just after the
second clock edge after the port falls, or the third if the fall comes too
close to the first edge. Both edges of these resets are then synchronous. They reset the bank's
read side, the lane read pointers, the io read side, the whole link side
(pipeline, write pointers, dispatched counts, token) and the register block's
link and core parts. Each port register has a twin that loads the same value
and is cleared by the synchronized reset (``full_valid`` in the bank,
``io_full`` in the io path, ``accept`` at the flit input), and the logic
behind the port reads the twin, never the port register. In test mode the
port drives every reset directly.

A register that a reset keeps never takes data, a load enable or a
clock-gate enable from a register that this reset clears part-way through a
cycle, because it could then load a mix of old and new values at the next
edge. The structural check ``make rdc-check`` checks this rule on both
levels, and the reset phase simulation ``make reset-phase-sim`` exercises it
on the netlists of the bank and the io path with resets falling at chosen
times before a core edge.

A link reset alone returns the link side, its pipeline, the credit counts and
the dispatched counts to their reset values. The core side finishes the
transfer it presents and then discards whole messages only, so an io flit is
not cut after its first beat and a write header does not leave without its
chunk. The initial credits and ``flit_ready`` wait until all banks and the io
path report the core side empty, and ordering starts again from zero counts.

A core reset alone returns the core side to its reset values except its read
pointers. The link side lets the current flit finish, stops dispatch and
empties its pipeline into the buffers. The core side then discards the
buffered messages by stepping the read pointers up to the synchronized write
pointers, one entry per lane and cycle because a jump would break the Gray
code seen by the link side, and the two lanes of each class in link order
because credits are pooled over them and a lane freed ahead could pay for a
message bound for the other, still full lane. The discarded entries return as ordinary credits. Each
delivered count is loaded from the matching dispatched count, which is steady
because dispatch has stopped.

An AXI reset alone returns the registers to their defaults and holds the
AXI4-Lite port not ready, and the data path is not affected. The sequences are
given step by step in the interface specification, section 7.

4 Units and pipeline
====================

4.1 Units
---------

The units are listed below, the hardest first.

============== ===== ========== ===============================================
Unit           Level Clock      Function
============== ===== ========== ===============================================
lane FIFOs     bank  link, core two-clock lane FIFOs, header mark FIFOs
bank read      bank  core       decode, prefetch, pairing, hold, channel port
bank write     bank  link       message selection, lane choice, SRAM write
unpacker       top   link       flit type, slots, interleave, token
steering       top   link       bank and lane, SEC-DED encode, broadcast
io path        top   link, core io buffer with parity, io port, hold
credit return  top   link       per-class credits from the free counts
register block top   axi        AXI4-Lite slave, configuration, status
============== ===== ========== ===============================================

4.2 Link pipeline
-----------------

The stages from the flit input to the SRAM write are listed below.

=========== =========== =====================================================
Link cycle  Unit        Stage
=========== =========== =====================================================
0           flit input  flit input register
1           unpacker    flit type and slot extraction
2           unpacker    header and chunk alignment, interleave decode, token
3           steering    bank and lane, SEC-DED encode, broadcast register
4           bank write  bank input register, in all four banks
5           bank write  SRAM write registers
=========== =========== =====================================================

The SRAM is written at the edge that ends cycle 5, which gives a flit-to-bank
latency of 6 link cycles. All four banks capture the broadcast in the same
cycle, which keeps token order across banks. The east bank of a row needs no
extra register because the west bank passes the broadcast from its west edge
to its east edge without one.

4.3 Bank read side
------------------

The read side of a bank is the sequence of stages below, on clk_core.

================= ===========================================================
Stage             Function
================= ===========================================================
SRAM read         macro read, read pointer advances and frees the entry
read register     captures the macro outputs
SEC-DED decode    corrects single-bit errors, flags uncorrectable words
prefetch queue    small flop FIFO per lane, filled ahead of the port
pairing and hold  two headers and two chunks, writes paired, ordering hold
output stage      two output registers presented in turn by a registered select
================= ===========================================================

Reads are issued while a lane's prefetch queue has room, so the port does not
wait for the SRAM. The output stage holds two beats: one presented and one
hidden. Both load from the pairing logic's registered state only, so
``ch_ready`` reaches just the valid bits, the select and the delivered
counts, because the port's ready arrives late in the cycle. When a reset
discards the hidden beat, the next beat loads into the register that the
select points at. Entries between the SRAM read and the port are freed but not yet
delivered, and they count toward the ordering window (section 6.2).

A head whose io snapshot is exactly one above the io delivered count can be
paired into an empty output stage as a held beat, and the header in the other
lane joins it only when it is released or also one short. The held beat sits
in the selected register with its valids kept apart, and they go to the port
in the cycle in which the io delivered count equals the snapshot. That
equality is the only use of the io count on the way to the valids, so the
output registers still load from registered state. An uncorrectable head is
never held, and the bank reports a held beat to the io path as its waiting
head.

4.4 Credit return
-----------------

The credit path from a freeing read to the credit port is listed below.

============================================== ===========
Step                                           Link cycles
============================================== ===========
read pointer register, set by the freeing read 1
two-stage synchronizer into clk_link           up to 3
bank free-count register                       1
top return register                            1
credit output register                         1
total                                          up to 7
============================================== ===========

The bound is 9 link cycles (interface specification, section 5.1), which
leaves 2. The freeing read takes one core cycle and is counted as a whole link
cycle. The synchronizer takes up to 3 because the pointer can change just
after a link edge.

5 Memories
==========

Every memory is the kit's two-clock register file ``fakeregfile_128x64``
behind one wrapper, with its write mask tied high. Its data is listed below.

==================== ========================================================
Item                 Value
==================== ========================================================
organization         128 words of 64 bits
ports                write on ``wclk``, registered read on ``rclk``
size                 8.36 x 33.6 um (281 um2)
pins                 signals on the left edge in M4, supply stripes in M4
obstruction          M1 to M4
==================== ========================================================

A bank holds 22 macros and the top 17, which makes 105 in the design. The
lanes of a bank and the word layouts are given in the interface
specification, section 6.

The only Liberty view of the macro is typical, so each macro arc carries a
10% late derate at all corners, and timing results through a macro are marked
as estimates. The kit's Verilog model does not match the Liberty and LEF views
(it has a single clock and other pin names), and the kit has no GDS for the
macro. The project therefore writes the simulation model from the Liberty
pins, and the macro is a black box in DRC and LVS.

6 Ordering and credits
======================

6.1 Counts
----------

The ordering rule is given in the interface specification, section 5.4. It is
built from counts and not from token compares, because a read side cannot see
a message that is still in the other path's pipeline or buffer. Steering
counts the marked messages dispatched to each bank and to the io path and
gives each message a snapshot of the other path's counts. Each read side
counts the marked messages delivered at its port, and a head waits until the
other path's delivered count has reached its snapshot.

6.2 Window
----------

A compare in a window of w bits is correct while the two counts are less than
2^(w-1) apart. The widths are set from the marked messages that can be
dispatched and not yet delivered, as below.

====== ====== ======== ======================================================
Count  Width  2^(w-1)  Dispatched and not yet delivered, at most
====== ====== ======== ======================================================
bank   10     512      256 headers, plus the prefetch queues and read stages
io     8      128      64 flits, plus the io read stages
====== ====== ======== ======================================================

Entries dispatched and not yet freed are covered by credits, which stay within
one bank's capacity (section 6.5). The entries between the freeing read and
the port add only a few.

6.3 Lead stop
-------------

While one path's port is held, for example a channel whose ready is low
through a DRAM refresh, the other path can go on delivering marked messages.
Without a limit its delivered count could pass the waiting head's snapshot by
more than half the window, and the head would then wait forever. A bank
therefore stops loading marked headers into its output stage while its
delivered count leads the io head's snapshot of it by 192 or more, so its
lead reaches at most 197. The io path stops releasing marked flits while its
delivered count leads the io snapshot of any waiting bank head by 48 or more,
so its lead reaches at most 49. The cycle-level protocol model showed that a
limit of half the window (256 and 64) is too high once a head waits on a
captured count: the lead and the marked messages that the leading path can
still hold must stay below half the window, which 197 + 272 < 512 and
49 + 68 < 128 satisfy.

These limits keep each compare inside its window. Where the snapshot leads,
the distance is bounded by the table of section 6.2. Where the delivered count
leads, it is bounded by the lead stop plus the beats already loaded into the
output stage when the stop takes effect (197 for a bank, 49 for the io path),
which is below 2^(w-1) for both counts. A later head carries a later
snapshot, so the distance only shrinks when a head moves on. Both paths cannot
stop at once, because each stopped head would then be older than the other.

6.4 Uncorrectable snapshots
---------------------------

A snapshot is lost by a double-bit error in a header word or by a sideband
parity error in the first word of an io flit. Such a head takes the other
path's dispatched count, which is never below the lost snapshot, and waits
until the other path has delivered up to it. It is released earlier if the
other path's head is itself waiting for this path, because that head is then
younger and all older messages of the other path have left. If the heads of
both paths have lost their snapshots, their order is free. The head is
delivered with its error flag. The mark of each bank header and of each io
flit is also kept in a flop FIFO beside its buffer, out of reach of SRAM
errors.

6.5 Credits
-----------

There are three credit classes: headers, chunks and io flits. Each entry freed
in any bank or in the io buffer returns one credit of its class, so the
credits returned in a cycle are the sum of the frees of all four banks, and
all credits are back with the link controller when the block is idle. The
initial grant of each class is one bank's capacity (interface specification,
section 5.1). All messages may be steered to one bank, so this is the largest
grant that cannot overflow a bank, and the credits outstanding stay within one
bank's capacity however the messages are spread.

6.6 Hand-over
-------------

A transfer that completes the wait of a head on the other path lets that
head's first beat be transferred two core cycles later, in both directions.
The steps are listed below in core cycles after that transfer.

=========== ========================================================= ==============
Direction   Cycle 1                                                   Cycle 2
=========== ========================================================= ==============
io to bank  the io delivered count equals the held beat's snapshot,   channel beat
            and the beat's valids load
bank to io  the two returned counts and the registered ``chN_ready``  first io beat
            give the bank's count, and ``io_valid`` loads
=========== ========================================================= ==============

Each bank returns its delivered count and its count after the presented beat
(``delivered_after``), which are equal while no beat is presented. The io
path registers both beside its read side with a copy of each ``chN_ready``,
and the ready picks between them, so a bank's count is known one cycle before
the delivered count itself returns. A stream that alternates marked io flits
with cache/mem flits of marked headers then takes five core cycles a pair
where each bank sends its headers of the pair in one beat, and up to one
more for each further beat. Two flits take 5.4 core cycles at one flit every
two link cycles.

7 Floorplan
===========

7.1 Outline and regions
-----------------------

The outline is an L. Its bounding box is 1.5:1, and the upper-left corner, 40%
of the width and 50% of the height, is notched out for the link controller. A
bank owns M1 to M6, and the only signal layer that the top can use over a bank
is M7, which is vertical. No top-level route can therefore carry a broadcast
sideways past a bank, and the floorplan brings each row's broadcast to the
west edge of its west bank, which faces the column. M8 and M9 carry power.
The regions are listed below.

=========== ================================ ====== ===========================
Region      Place                            Orient Contents
=========== ================================ ====== ===========================
hub         under the notch                         top logic, io buffer
                                                    macros
column      beside the west banks, east of          both rows' broadcast
            the notch's right edge                  registers, returns and
                                                    error count return
                                                    registers
u_bank0     lower row, west                  R0     channel 0
u_bank1     lower row, east                  R0     channel 1
u_bank2     upper row, west                  R0     channel 2
u_bank3     upper row, east                  R0     channel 3
row channel between the rows                        clock trunks and taps,
                                                    upper row's channel
                                                    repeaters, routes to the
                                                    lower row's north pins
bottom      under the lower row                     lower row's channel port
strip                                               buffers
top strip   above the upper row                     routes to the upper row's
                                                    north pins
east strip  east of the east banks                  tie cells of the east
                                                    banks' return inputs
=========== ================================ ====== ===========================

The column is part of the hub and is at least 45 um wide. The row channel
lies at the height of the notch corner and, like all channels between
partitions, is at most 12 um. The core's edge lies 1.08 um inside the die,
and the strips between it and the banks are sized in section 7.3. The io
buffer macros stand in two rows of back-to-back pairs in the west part of
the hub, just below the notch's bottom edge and under the io port. The bank
origins are given in the rx_steer integration datasheet, section 2.1.

Steering registers one copy of the broadcast for each row in the column,
beside the west bank's message pins and at their height, so that only the
upper row's copy and its returns pass the notch corner. Each bank passes the
broadcast from its west edge to its east edge without a register, and the
returns pass from east to west in the same way. Each row's error counts
(``ret_out_corr`` and ``ret_out_uncorr``) are registered in the column beside
the west bank's return pins, because their route across the hub to the
register block needs a core cycle of its own. The register block registers
them again before its counters. All four banks are placed
R0. Their message pins lie on the south part of the west and east edges, so
those of the upper row face the column just above the notch corner, and
their channel pins lie on the south edge. The lower row's channel ports leave
straight down through the bottom strip. The upper row's channel pins face
the row channel, where each route has one repeater under its pin, and the
top routes them from there on M7 straight down over the lower bank to the
bottom edge, so the lower row is placed directly under the upper row.

7.2 Pins
--------

The bank's pins are placed by edge as below, in bank coordinates.

=================== ==========================================================
Edge                Pins
=================== ==========================================================
west, south part    ``msg_in_*`` (link and core), ``ret_out_*``
east, south part    ``msg_out_*``, ``ret_in_*``
south               ``ch_*``
north               resets, ``scan_*``, ``test_mode``, ``cfg_*``, ``bank_id``
inside              ``clk_link`` and ``clk_core``, M6 area pins near the
                    centre
=================== ==========================================================

Each ``msg_out`` and ``ret_in`` pin sits at the height of the matching
``msg_in`` or ``ret_out`` pin on the opposite edge, so the two banks of a row
face each other pin for pin. The top reaches the clock pins from M7. The
top's pins are placed as below.

================== ===========================================================
Edge               Pins
================== ===========================================================
notch bottom edge  ``io_*``, ``credit_*``, ``rst_link_n`` and ``flit_*`` from
                   west to east, then ``clk_axi``, ``clk_core`` and
                   ``clk_link`` at its east end, by the notch corner
bottom edge        ``ch0_*`` to ``ch3_*``, each straight under the bank pin
                   it comes from
right edge         ``axi_*``, at the row channel
left edge          ``rst_core_n``, ``rst_axi_n``, ``scan_*``, ``test_mode``,
                   under the notch
================== ===========================================================

The lower row's channel ports take the layer and track of their bank pins (M3
and M5). The upper row's take M7, one track each, and lie among those of the
lower bank under which their route comes down.

7.3 Sizes
---------

The bank's outline is set in its floorplan settings, and the top's floorplan
script derives the rest from it. The sizes are listed below.

===================== ===================== ====================================
Quantity              Value                 Derivation
===================== ===================== ====================================
bank macros           6,180 um2             22 x 281 um2
bank outline          129.168 x 157.440 um  multiples of 0.432 and 0.192 um
bank core             127.008 x 155.280 um  1.08 um margin
bank utilization      57.9%                 synthesized cells and macros over
                                            the core
outline height        344.520 um            2 x 1.08 + 7.56 + 2 x 157.440 +
                                            11.904 + 7.83 = 344.334, rounded
                                            up to 0.27 um
outline width         516.780 um            1.5 x height
notch                 206.712 x 172.260 um  40% and 50% of the box
upper leg width       310.068 um            46.872 + 2 x 129.168 + 1.296 +
                                            2.484 + 1.08
column                46.872 um             west bank origin less notch width
outline area          142,433 um2           box less notch
column wires          1,586                 one row's broadcast and returns
column tracks         3,011                 46.872 um x 64.2 tracks per um of
                                            M3, M5 and M7
column track use      53%                   wires / tracks
M7 use over a bank    63%                   1,281 channel wires / 2,018 tracks
===================== ===================== ====================================

At a starting utilization of 63% (123.120 x 150.144 um) the bank did not
route (run record 12), so it is sized at 57.9%. Its sides are multiples of
0.432 and 0.192 um so that every copy keeps its pins on the top's tracks.
In the top the banks, the bottom and top strips (7.56 and 7.83 um) and the
row channel set the height, the 1.5:1 box sets the width, and the notch
takes 40% of the width and 50% of the height. The banks are placed against
the east strip (2.16 um) with a gap of 1.08 um and their origins are rounded
down to the same grid, which makes the east strip 2.484 um and the gap
1.296 um, and the column takes the width left between the notch and the
west banks. Rounding the height up makes the top strip 8.016 um. The script
stops if the column comes out under 45 um or the row channel misses the
notch corner. The column's wires are counted from the bank ports (interface
specification, section 10.1) and its tracks from the pitches of M3, M5 and
M7. The tracks left over are kept for power vias and detours. A project
script measures the utilization of each level once it is placed.

8 Power
=======

Each bank has a grid from the cell rails up to M6, with its supply pins on M6,
and the grid reaches the macros' M4 supply stripes from above. The top's grid
is on M8 and M9 and reaches the banks' M6 pins through vias on M7. Static IR
drop is at most 3% on each rail. The drops of the two levels add, so the limit
is shared as 1% in the bank and 2% in the top. The IR analysis takes 1.5 mW
for each macro and the cells' power from the activity of the sustained
workload run (section 10). SLVT cells are at most 35% of the cells at each
level.

9 Budgets
=========

Setup is checked at SS, 0.63 V and 100 C, and hold at SS and at FF, with
extracted parasitics and 5% OCV. Both levels are also timed flat across the
hierarchy.

9.1 Top ports
-------------

The top's port budgets are the specification's, as below. Delay is the
external input or output delay, and the hold delay is 0. The scan ports are
timed in shift and all others in func.

=============== ========= ========= ================== =========
Ports           Clock     Delay     Driver             Load
=============== ========= ========= ================== =========
``flit_*``      clk_link  350 ps    BUFx2_ASAP7_75t_R  3 fF
``credit_*``    clk_link  350 ps    BUFx2_ASAP7_75t_R  3 fF
``io_*``        clk_core  350 ps    BUFx2_ASAP7_75t_R  3 fF
``ch*``         clk_core  335 ps    BUFx2_ASAP7_75t_R  4 fF
``axi_*``       clk_axi   815 ps    BUFx2_ASAP7_75t_R  8 fF
``scan_*``      all       1,000 ps  BUFx2_ASAP7_75t_R  4 fF
other ports                         BUFx4_ASAP7_75t_R  3 fF
=============== ========= ========= ================== =========

9.2 Bank
--------

The bank has one constraint set for all four placements, and each boundary
path takes its worst placement, as below. The budgets are derived from timed
segments of cells and wires in the budget notes, section 1.

=========================================== =============== ==========================
Path                                        Worst placement Budget
=========================================== =============== ==========================
``msg_in_*`` input (link fields)            east bank       380 ps
``msg_in_io_*`` input                       east bank       290 ps
``msg_in_*`` to ``msg_out_*`` (link fields) west bank       250 ps across the bank
``msg_in_io_*`` to ``msg_out_io_*``         west bank       160 ps across the bank
``msg_out_*`` output (link fields)          west bank       due at 630 ps
``msg_out_io_*`` output                     west bank       due at 450 ps
``ret_in_*`` input                          west bank       110 ps
``ret_in_*`` to ``ret_out_*``               west bank       250 ps across the bank
``ret_out_*`` output                        east bank       due at 360 ps
``ch_*`` and ``ch_ready``                   upper row       450 ps (the top's 335 ps
                                                            and 115 ps of route)
``cfg_inj_*`` input                         any             one core period
=========================================== =============== ==========================

An east bank sees the broadcast after the west bank's pass-through, and its
returns reach the top through the west bank. A pass-through output is due a
fixed time after the mean clock arrival, its input's budget plus the
pass-through, so that the broadcast reaches the east bank's input register
in the same link cycle. An upper bank's channel route has one repeater in
the row channel under its pin and runs from there on M7 straight down over
the lower bank to the bottom edge. The ``cfg_inj_*`` inputs come from
link-domain registers of the register block. The fields change three link
cycles before the toggle flips and hold until the next request, at least
five link cycles after it, and the bank takes them through its two-stage
synchronizer one cycle after its synchronized toggle changes. A capture one
cycle early or late takes the same values, so a maximum delay bounds them
and they have no hold check.

10 Verification and sign-off
============================

A reference model of the behaviour at the ports is written from the interface
specification before the RTL. The self-checking testbench is written from the
two specifications, independently of the RTL, and compares each port with the
reference model. Its sustained workload run states its traffic mix, prints its
rate and gives the activity for power. It also covers each reset alone in
mid-traffic, an access in the first cycle after each reset ends, and the cases
of the rx_steer design review.

Two Murphi models check the ordering and credit protocol, and ``make model``
runs them. The message model has two banks and the io path, ordering marks,
credits, two banks written in one cycle, and 2-bit counts so that the window
wraps. The pipeline model follows dispatch and credit return cycle by cycle.
Each counterexample becomes a testbench case.

Sign-off is the ``signoff`` command, configured in signoff/ for ``rx_bank``
and for the top. ``make signoff`` rebuilds every level from a clean checkout
to GDS and runs the command together with the project's checks: the
structural reset-domain check of section 3, a scan shift simulation through
every chain, a four-state simulation in which no control output is unknown
after reset, the reset phase simulation of section 3, flat timing across the
hierarchy, the two latencies measured on the routed netlists, and the
floorplan check. The
design is signed off when each level reports SIGNOFF PASS and these checks
pass.
