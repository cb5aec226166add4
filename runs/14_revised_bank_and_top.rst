.. --------------------------------------------------------------------------
   14_revised_bank_and_top.rst : run record 14
.. --------------------------------------------------------------------------

=============================================
Run record 14: the revised bank and the top
=============================================

Flows of commits ``de249ef`` and ``9705c87``, 8 threads, run in stages from
an empty build folder.

1 Bank at 57.9%
===============

At 63% starting utilization (123.120 x 150.144 um) three bank floorplans
left 397 to 470 gcell edges over at global route and the detailed router
did not converge (run record 12). The outline of commit ``de249ef``,
129.168 x 157.440 um, gives 57.9%. Its first trial left four router
violations, all Min Area and Width Table on M6 at the two clock area pins,
which were 0.256 um high, a height that M6's width table (0.032, 0.16,
0.288, 0.416, 0.544 um) does not hold. At 0.288 um the bank routed with no
violation.

=========================== =========================================
Figure                      flow of ``de249ef``
=========================== =========================================
global route overflow       11 edges over the adjusted capacity
setup at global route       -1.7 ps
router violations           0 after the first call
final setup (SS)            -34.0 ps, 4 ends
final hold                  +8.5 ps
insertion, port registers   clk_link 172.6 ps, clk_core 216.7 ps (slow,
                            tree stage)
hold buffers                4,147 at the tree stage
=========================== =========================================

The worst end, ``msg_out_chunk_word[402]``, is a pass-through: the input
reaches the output through a BUFx2 slew buffer driving 21.8 fF (93 ps)
and a BUFx3 (106 ps). The ECO stage repairs design rules and hold only, so
the setup misses stand.

2 Top on that bank
==================

============================================= ==============================
Change                                        global route overflow
============================================= ==============================
flow of ``de249ef``                           4,020 edges, worst in the
                                              bottom strip near
                                              (476.5, 9.1) um
bank insertion read from the bank's slow      1,303 edges, in the column
view (169.6 and 219.5 ps at a 20 ps slew,     west of ``u_bank0``, x 200 to
was 172 and 258); port buffer of each upper   280 um, y 80 to 160 um (699 of
row channel output made its repeater          them in x 200..240,
(``9705c87``)                                 y 120..160)
============================================= ==============================

The top stops at global route, so it has no routed layout on this bank.
The column is the one that run 10 of run record 13 found crowded.

The nets named by the congestion markers in that column (x 200 to 280 um,
y 80 to 160 um), read on the tree stage's database: of 300 names, 212
exist there (the rest came from the global route stage's repair), and 159
of those join cells of ``u_dispatch`` to slew buffers that placement
repair put in. Other modules' nets are single ones. So the crowding comes
from the steering's broadcast wires through their slew buffers, running
east and west across the column. Which registers they feed (the lower
row's broadcast registers beside the message pins, or the upper row's)
was not read.
