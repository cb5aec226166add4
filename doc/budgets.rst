.. ---------------------------------------------------------------------------
.. budgets.rst : bank port budgets and floorplan sizes, derivation
.. ---------------------------------------------------------------------------

==========================================================
Budget notes: bank port budgets and floorplan sizes
==========================================================

1 Bank port budgets
===================

1.1 Basis
---------

The bank is hardened once and placed four times, so one set of budgets must
hold in every placement. Each port therefore takes its worst placement: the
broadcast arrives as it does at an east bank, after the west bank's
pass-through, and the channel ports leave room for the upper row's route to
the bottom edge. Budgets count from the mean clock arrival at the registers
of each level, so the skew between the levels' trees is not in them.

The delays below were timed on chains of cells and wires at the slow corner
(SS, 0.63 V, 100 C) with LVT cells, a 5% late derate and the platform's wire
resistance and capacitance per um (M5 19.3 ohm and 0.172 fF, M6 11.9 ohm and
0.176 fF, M7 12.5 ohm and 0.147 fF). They were taken at a bank of
132 x 160 um, a little larger than the layout's (section 2.1), so the wire
lengths are on the long side.

The timed segments are listed below.

========================================== =================================== ============
Segment                                    Cells and wire                      Delay (ps)
========================================== =================================== ============
top register to west bank ``msg_in``       DFFHQNx2, BUFx8, 100 um M5          122
west bank pass-through                     BUFx8, 132 um M6, BUFx4             117
bank register to bank ``ch_*`` pin         DFFHQNx2, BUFx4                     99
upper row ``ch_*`` pin to bottom port      BUFx4, 165 um M7, BUFx4 into 4 fF   116
east bank register to west ``ret_in``      DFFHQNx2, BUFx4                     99
west bank return pass-through              BUFx8, 132 um M6, BUFx4             112
west ``ret_out`` to top register           30 um M5, BUFx4, setup              45
========================================== =================================== ============

1.2 Budgets
-----------

The budgets that the bank's constraints hold, and how each follows from the
segments, are listed below. The broadcast and return inputs have a minimum
of 40 ps: the earliest of them leaves a register of the top or of the next
bank through an output buffer, and a DFFHQNx2 and a BUFx8 (LVT) take 47 ps at
the fast corner (FF, 0.77 V, 0 C) with the early derate. With 0 ps, hold
repair put 3,929 buffers into the bank, on every capture register and
pass-through. All other port delays have a minimum of 0 ps.

======================== ========= ========== =============================================
Port or path             Clock     Budget     Derivation
======================== ========= ========== =============================================
``msg_in_*`` (input)     link      380 ps     122 + 250 ps at the east bank, rounded up
                                              (section 1.4)
``msg_in_io_*`` (input)  core      290 ps     122 + 160 ps at the east bank, rounded up
``msg_out_*`` (output)   link      due at     380 ps arrival and 250 ps across the bank
                                   630 ps     (section 1.4)
``msg_out_io_*``         core      due at     290 ps arrival and 160 ps across the bank
(output)                           450 ps
``ret_in_*`` (input)     link,     110 ps     99 ps from the east bank's register
                         core
``ret_out_*`` (output)   link,     due at     110 ps arrival and 250 ps across the bank
                         core      360 ps     (section 1.4); the top register needs 60 ps
                                              after the west bank's pin
``ch_*`` (output),       core      450 ps     the top's 335 ps and 115 ps of route from
``ch_ready`` (input)                          the upper row's south pins (116 ps)
``scan_*``               link,     20% of     the top's shift budget (1.0 ns at 5 ns)
                         core      period
``cfg_inj_*``            none      one core   link-domain fields held around the toggle,
                                   period     through the bank's synchronizer
``bank_id``              none      one link   strap, tied off at the top
                                   period
``rst_*_n``              none      half a     sampled by the bank's synchronizers, and
                                   core       asynchronous at the channel valids only;
                                   period     the bank's share of two core periods
                                              (section 1.3)
======================== ========= ========== =============================================

The channel budget leaves the bank 740.74 - 450 - 22.3 = 268 ps from its
clock edge to its ``ch_*`` pins, which a register, the registered select
between the two output registers and an output buffer take. The upper row's
route to the bottom edge is one repeater in the row channel under the bank's
pin and 165 um of M7 straight down over the lower bank, which is the 116 ps
segment of section 1.1. ``ch_ready`` reaches only the valid bits, the select
and the delivered counts, because it arrives late in the cycle. At the top,
each ``chN_ready`` port buffer drives only the bank's way (an upper bank's
repeater, or a lower bank's pin) and a buffer beside it, behind which the
io path's registered copy of the readies takes the signal.

1.3 Resets
----------

A reset is held low for at least four cycles of the slowest clock it
reaches. The link and core resets are sampled by a two-stage synchronizer in
each domain, which asserts and releases the reset for the logic of that
domain, and clear only the port registers asynchronously (``flit_ready``,
the credit ports and the channel and io valids). The axi reset is asserted
asynchronously and released through its synchronizer. A route therefore
needs only a bound that keeps both edges within a known number of cycles,
and no hold check. The bound is two periods of the fastest clock that the
reset reaches, which a route across the top's die can meet with ordinary
repeaters. The link and core resets both reach clk_core (the link reset
through ``u_link_core_reset`` in the top and in each bank), the axi reset
only clk_axi.

The shares of each level are listed below.

================================ ============ ============ ============
Reset                            Whole bound  Top          Bank
================================ ============ ============ ============
``rst_link_n``, ``rst_core_n``   1481.5 ps    1111.1 ps    370.4 ps
``rst_axi_n``                    2963.0 ps    2963.0 ps    none
================================ ============ ============ ============

The bank's half core period covers its pin on the north edge to any
synchronizer in its 129.168 x 157.440 um outline. The top's route from the
west edge to the upper east bank took 847 ps at placement (20 repeaters, run
record 1), more than one core period, which is why the whole bound is two.

1.4 Pass-through
----------------

The broadcast and the returns cross the bank without a register. Their
outputs are therefore due a fixed time after the mean clock arrival: the
input's arrival plus the pass-through budget. Each is constrained as an
output delay of period - uncertainty - due time against the same clock as
its input, so that both ends count from the mean arrival. The uncertainty is
given back because the register that finally captures the signal takes its
own. A set_max_delay between the ports served before the tree only: once the
port delays have a reference pin, the timer adds that pin's latency to the
input's arrival but leaves it out of the bound's required time, and every
pass-through failed by the clock latency (154 ps on the broadcast, 286 ps on
the returns, in the sign-off timer as in the layout tool).

Counting both ends from a reference pin costs the clock derates on its
latency, late at the launch and early at the capture, with no credit for the
shared path: about 10% of the mean latency (16 ps on clk_link at 155 ps,
25 ps on clk_core at 250 ps, run record 2).

The pass-through chains were timed over 121.4 um pin to pin, a little less
than the bank's width, with the input driven by BUFx4 and 3 fF at the output,
as the bank's constraints have them. The results are listed below.

===================================== ============
Chain                                 Delay (ps)
===================================== ============
BUFx4, 121 um M6, BUFx4 (LVT)         125
BUFx8, 121 um M6, BUFx4 (LVT)         108
BUFx8, 121 um M5, BUFx4 (LVT)         117
BUFx12f, 121 um M6, BUFx4 (LVT)       95
BUFx8, 121 um M6, BUFx4 (SLVT)        91
BUFx4, 121 um, BUFx4, platform mean   149
===================================== ============

A routed pass-through takes more than its chain. The broadcast's passes an
input buffer, two inverters and an output buffer with the capture register's
branch (146 ps over 132 um at global route) and takes 32 ps of derate on
clk_link's 213 ps. The returns also pass the AO22 that puts the bank's own
fields into its slot (35 to 50 ps at SS), so even the fastest chain of the
table with the AO22 and the derate of clk_core comes to 91 + 35 + 25 =
151 ps. The side pins fill the south half of the west and
east edges, and the chunk words, the largest group, stand above the register
file columns' lower ends, where repeaters find room only in the channels.
Their pass-through took up to 320 ps at global route (run record 12). The
link fields have a 1 ns period and the east bank captures them with more
than half of it to spare, so the link broadcast and both return groups get
250 ps, and only the io fields of the broadcast, on clk_core, keep 160 ps.
They and the returns stand lowest on the edge, next to the logic band. The
link broadcast reaches the east bank at 122 + 250 = 372 ps (budget 380 ps,
due at 630 ps), the io fields at 122 + 160 = 282 ps (budget 290 ps, due at
450 ps), and the returns are due at 110 + 250 = 360 ps.

The top's budgets allow for these figures. The east bank's returns reach the
top register at 99 + 250 + 60 = 409 ps, inside the 718 ps that clk_core
leaves after its uncertainty, and the io fields reach the east bank's
capture registers by about 290 ps. A route on the lower
layers misses both pass-through budgets: with the platform's mean wire
(32 ohm/um) the chain alone takes 149 ps. The placement estimate uses that
mean, so the pass-through is judged at global route, where the nets have
their layers.

2 Floorplan sizes
=================

2.1 Bank
--------

The bank holds 22 register files of 8.36 x 33.6 um (6,180 um2). Its outline
is set in the bank's floorplan settings at 129.168 x 157.440 um, a starting
utilization of 57.9% of the synthesized cells and register files. At 63%
(123.120 x 150.144 um) three floorplans left 397 to 470 gcell edges over at
global route and the detailed router did not converge (run record 12). Over
the register file columns, which block M1 to M4 across 52% of the bank's
width, the broadcast crosses on M6 alone.

The top's outline fixes the bank's aspect. With bank width w and height h
(die), core margin m = 1.08 um, strips s_b and s_t, row channel c and gap g
between the banks of a row, the top's box is

    H = 2m + s_b + 2h + c + s_t,    W = 1.5 H,

its notch is 0.4 W wide, and the column between the notch and the west banks
is 0.6 W - m - 2w - g - e, where e is the strip between the east banks and
the right edge that holds their tie cells. With s_b = 7.56, s_t = 7.83,
c = 11.904, g = 1.08 and e = 2.16 um, a column of at least 45 um needs
w <= 0.9 h - 11.4 um, which 129.168 x 157.440 um meets (130.3 um allowed).
Width and height are multiples of 0.432 and 0.192 um, so that every copy
keeps its M4 and M6 pins on the top's tracks, which the flow sets at half a
pitch.

The bank's sizes are listed below.

======================== ===================
Figure                   Value
======================== ===================
die                      129.168 x 157.440 um
core                     127.008 x 155.280 um
utilization, starting    57.9%
utilization, routed      68.0% (run record 17)
register file columns    8, in back-to-back pairs
channels between pairs   five of 12.0 um
======================== ===================

2.2 Top
-------

The top's floorplan script rounds the height up to 0.27 um and the width to
0.054 um, and places the banks on the 0.432 x 0.192 um grid, rounding the
east banks' origin down from the east strip and the west banks' from the
gap. The column then comes to 46.872 um against the 47.41 um of the formula
above. The sizes are listed below.

======================== ======================================
Figure                   Value
======================== ======================================
box                      516.780 x 344.520 um
notch                    206.712 x 172.260 um
column                   46.872 um
row channel              11.904 um
bottom and top strips    7.56 and 8.016 um
gap between banks        1.296 um
strip east of the banks  2.484 um
======================== ======================================
