.. ---------------------------------------------------------------------------
.. 13_top_floorplan.rst : top floorplan for the resized bank, to global route
.. ---------------------------------------------------------------------------

==========================================
13 Top floorplan for the resized bank
==========================================

1 Floorplan
===========

Every bank is now placed R0. The resized bank (123.120 x 150.144 um) has its
message pins on the south part of its west and east edges, its channel pins
on its south edge and its clock pins as M6 areas near its centre, so the
upper row's message pins face the column just above the notch corner and
its channel pins face the row channel. The outline keeps the derivation of
the budget notes (section 2.1): the banks, the strips and the row channel set
the height, the aspect of 1.5 sets the width, and the notch takes 40% of
the width and 50% of the height. Its figures are listed below.

======================== ======================================
Figure                   Value
======================== ======================================
box                      494.910 x 329.940 um (163,290 um2)
notch                    197.964 x 164.970 um
column                   46.12 um
bank origins             x 244.080 and 368.496, y 8.640 and 170.688 um
row channel              11.904 um
gap between banks        1.296 um
bottom and top strips    7.56 and 8.03 um
strip east of the banks  2.21 um
======================== ======================================

The top strip is 0.2 um over its 7.83 um because the height is rounded to
0.27 um. The floorplan check allows strips up to 8.1 um for that reason.

The ports stand as listed below (die coordinates, um). The notch pins stand
just below the notch, whose bottom edge lies at y 164.970.

================ ====== ========= ========================= ================
Ports            Count  Layers    Place                     Span
================ ====== ========= ========================= ================
``io_*``         1,042  M5, M7    notch bottom edge         x 2.1 to 96.8
``credit_*``     15     M5, M7    notch bottom edge         x 97.0 to 98.2
``rst_link_n``   1      M7        notch bottom edge         x 98.3
``flit_*``       1,027  M5, M7    notch bottom edge         x 98.4 to 191.8
``clk_axi``,     3      M7        notch bottom edge, east   x 193.1, 194.4,
``clk_core``,                     end                       195.7
``clk_link``
``ch0_*``        1,281  M3, M5    bottom edge, under bank 0 x 246.8 to 364.5
``ch1_*``        1,281  M3, M5    bottom edge, under bank 1 x 371.2 to 488.9
``ch2_*``        1,281  M7        bottom edge, under bank 2 x 246.7 to 364.5
``ch3_*``        1,281  M7        bottom edge, under bank 3 x 371.2 to 488.9
``axi_*``        98     M4, M6    right edge, row channel   y 158.9 to 170.7
``rst_core_n``,  46     M4, M6    left edge, under the      y 4.8 to 161.2
``rst_axi_n``,                    notch
``test_mode``,
``scan_*``
================ ====== ========= ========================= ================

The io ports come first from the west, over the register files of the io
buffer, and the flit ports end at the corner, nearest the dispatch. Each
channel port stands straight under the bank pin that it serves. The lower
row's ports take the pin's own layer and track. The upper row's take M7,
and their routes come down from the row channel over the lower bank, about
165 um. Each gets a BUFx12f repeater in the row channel under its pin, and
the route from the repeater to the port's buffer is held to M7.

Each row's broadcast register (``u_dispatch.g_row[N]``, 1,422 flops) is
fixed by the global placement script in the column beside its west bank,
each flop at the height of the bank pin of its name, eight flops to a row
over the 194 rows of the pin band. Only the upper row's broadcast and
returns therefore pass the notch corner. The 17 register files of the io
buffer stand in two rows of back-to-back pairs under the io ports, 12 um
below the notch's edge, with their pins facing the channels between the
pairs.

2 Clock trees
=============

All three clocks enter on M7 at the east end of the notch's bottom edge.
Each bank column's two clock pins (lower and upper bank, 75 um either side
of the row channel) hang on a BUFx16f tap in the row channel right under
them. A BUFx24 root at the port drives the trunk along the channel to the
west tap and to a BUFx24 repeater beside it for the east tap. These nets
keep to M6 and M7 and the tree builder leaves them alone. The farthest way
from a port (to the east banks' pins) is about 310 um of trunk, and about
360 um to the farthest register of the hub.

The tree builder balances the registers against the taps and the banks'
insertion delay, but on its own estimate. On the global routes the
registers came out 40 to 50 ps later and the bank pins 25 to 45 ps earlier
(run 3), and the global route stage's hold repair then put in 12,295
buffers. The tree stage
therefore routes globally once after the tree and puts BUFx4 delay buffers
ahead of each tap until its bank pins lead the registers' mean by the
banks' own insertion delay (the views' longest clock path at SS, 172 ps on
clk_link and 258 ps on clk_core). clk_axi is clk_core divided outside and
timed against it, so its small tree gets buffers at its root up to
clk_core's mean. The hold repair of the tree stage then works on the same
global routes.

The targets and their cost at the port hold checks, where the derates take
5% of the latency, are listed below.

========== ========== ======================= ===============================
Clock      Target     OCV at port hold checks Derivation
========== ========== ======================= ===============================
clk_link   340 ps     17 ps                   trunk to the bank pins (about
                                              170 ps) and the bank's 172 ps
clk_core   440 ps     22 ps                   trunk and the bank's 258 ps
clk_axi    440 ps     22 ps                   clk_core's
========== ========== ======================= ===============================

The figures of run 9 are listed below, from the tree stage on its global
routes at SS (``reports/4_1_cts.clocks.txt``): the mean, first and last
register latency, the spread at the registers on port paths and the
latency at the banks' clock pins, in ps.

========== ======= ========= ============= ================ =============
Clock      Target  Mean      Registers     Port registers   Bank pins
========== ======= ========= ============= ================ =============
clk_link   340     362.5     340.5 - 407.9 346.1 - 407.9    174.1 - 180.5
                                           (61.8 apart)
clk_core   440     505.9     496.4 - 601.4 501.1 - 524.2    235.9 - 243.4
                                           (23.1 apart)
clk_axi    440     487.3     482.7 - 489.8 486.0 - 488.9    none
                                           (2.9 apart)
========== ======= ========= ============= ================ =============

The targets are missed by 22 ps on clk_link and 66 ps on clk_core. The
trunk brings the bank pins to 236 to 243 ps on clk_core, not the 170 ps
assumed, and the registers lie 56 to 83 ps apart on the global routes
against 11 to 20 ps in the tree builder's own estimate. Pricing the
leaves on M3 (the setting ``cts_leaf_layer``) narrowed clk_link's spread
from 83 to 41 ps in run 5, and left clk_core's at about 65 ps. The port
hold checks pay about 25 ps of derate on clk_core's 506 ps. The last
sign-off layout had clk_core's registers at 516 ps in the tree builder's
estimate on placement wires, which reads 40 to 50 ps low against global
routes.

The hold repair put in 12,908 buffers at the tree stage and 6,666 at
global route, 19,574 in all, against 15,230 in run record 08. Most end at
scan inputs (1,870 chain ends in run 4), register data pins and the lower
row's channel outputs. The tree stage now repairs on global routes, where
the skew above shows, and no longer leaves half of the misses to the
global route stage.

3 Power grid
============

The grid keeps M5 and M6 straps at 5.4 um and M7 at 10.8 um, and M8 and M9
straps of 1.6 um now stand 10.8 um apart (21.6 um before). Over each
register file of the io buffer, M5 straps of 0.312 um 2.16 um apart reach
every M4 supply bar with long cuts, so that no point of a bar lies more than
about 1 um from a via. The last sign-off read its worst drop (3.25% on VDD)
at the middle of a register file, where only the core's 0.12 um M5 straps
5.4 um apart crossed the bars. The register files' grid has no halo, so the
core's straps reach the rows beside them (with the cells' halo there, the
row beside each pair had no via up, PDN-0257).

An IR estimate was made with the flow's own analysis (analyze_power_grid)
on the global route database of run 9: the platform's layer resistances,
M8 and M9 at 8.4e-3 and 8.9e-3 (set_layer_rc, as the flow sets them),
every M9 strap as a source, the typical corner at a uniform activity of
0.2, 1.5 mW in each register file and none in the banks, 91.6 mW in all on
the top's grid. The same estimate was made on the last sign-off layout.
The results are listed below.

==================== ============ ============ ==================================
Layout               VDD          VSS          Worst place
==================== ============ ============ ==================================
this run (run 9)     1.72%        1.56%        hub rows between the register
                                               file rows (x 68, y 106 um)
last sign-off layout 1.45%        1.63%        hub rows under the notch
(same estimate)
last sign-off layout 3.25%        3.02%        middle of a register file
(sign-off)
==================== ============ ============ ==================================

The estimate does not reproduce the sign-off figure. It spreads a register
file's current over all its pins (5.7 mV at the worst register file of the
old layout, 10.9 mV in run 9), while sign-off read 22.8 mV at one node in
the middle of a register file. The wide M5 straps over the register files
act on the sign-off's path, the bar from that node to the nearest via, so
only a sign-off IR run on a routed layout can show whether the 2% share
now holds. In run 5, with the cells' halo on the register files' grid,
the estimate read 2.19% on VSS at the rail beside a pair; without the halo
(runs 6 and 9) the worst VSS figure is 1.56 to 1.69%.

4 Results
=========

Each run went from the floorplan to global route with ``make THREADS=8
top-grt``. The runs are listed below. Edges are gcell edges over the
adjusted capacity, from the first global route and after the repair on
global routes (at most 60 pass). Setup is the stage's worst at SS after the
repair; the scan enable misses only in the flow's mode, where it is timed
as a functional input, and the worst functional end is given beside it.
Hold buffers are those of the tree stage and of the global route stage.
The clk_core mean is the tree stage's (placement wires up to run 3,
global routes from run 4), and n/r marks a figure that was not kept.

=== ========================================= ========= ============= ============== ========
Run Change                                    Edges     Setup (ps)    Hold buffers   clk_core
=== ========================================= ========= ============= ============== ========
1   R0 banks, abstract of the bank's first    40 / 196  -178.5        6,243 + 8,762  442
    floorplan, clocks at the corner, taps               (-151.9)
    reached by the tree builder
2   bank abstract with message pins to        253 / -   stopped       8,423 + -      531
    y 100 um (later withdrawn), density
    0.45, trunk repeater midway between taps
3   abstract of the bank's tree stage (pins   18 / 129  -203.1        5,561 + 12,496 447
    as in its notes), density 0.60, trunk
    repeater at the west tap, channel routes
    on M7
4   taps delayed on global routes in the      24 / 111  -246.6        12,847 + 5,553 485
    tree stage, hold repair there on them               (-246.6)
5   column held to 35% during placement,      25 / 42   -218.4        11,074 + 3,822 477
    leaves priced on M3 (commit ``3350fb9``)            (-151.1)
6   register files' grid without halo,        n/r / 56  -279.8        12,890 + 8,263 480
    BUFx16f channel repeaters                           (-152.0)
7   M7 channel ports kept off the M7 strap    29 / 78   -770.3        12,118 + 8,085 483
    tracks
8   column at 30% (hold missed by 10.4 ps)    n/r / 546 -198.6        12,920 + 8,705 506
9   run 5 with the register files' grid       28 / 35   -292.2        12,908 + 6,666 506
    without halo (this commit)                          (-146.6)
=== ========================================= ========= ============= ============== ========

Runs 5 to 9 differ little in the layout and much in the results: the
overflow after the repair lies between 35 and 546 edges and the hold
buffers between 14,896 (run 5) and 21,625 (run 8). The scan enable's
buffer tree and the hold repair move with every small change (in run 7 the scan enable reached the upper
banks 770 ps late and its flops' SE pins 203 ps late), and their cells land
in the column under the notch corner, where the overflow sits. Run 9 is the
layout of record. Its global route left 35 edges over the adjusted
capacity, all horizontal, 25 of them within 80 um of the notch corner and
none short of free tracks:

::

    global route overflow: 35 gcell edges over the adjusted capacity

Against the last sign-off layout, 4 upper-row channel outputs missed setup
at global route in run 5 and 7 in run 9 (worst -12.7 ps, ``ch2_chunk``),
where sign-off found 743 at up to -161.7 ps; ``ch2_ready`` and
``ch3_ready`` miss by 70 and 73 ps (-240.8 ps at sign-off); and no channel
repeater input is over the slew limit (352 at sign-off). The functional
misses left are the io fields of the broadcast (``msg_in_io_head_snap``
and ``msg_in_io_delivered`` of the east banks, up to -146.6 ps), which run
from the io path's registers in the hub through the west bank's
pass-through, and the io read path's clock-gate enables (-104.9 ps).

The pictures (``doc/images/rx_steer_placed.png``, the floorplan, and
``doc/images/rx_steer_congestion.png``, the edges over capacity within
80 um of the notch corner on the global route's placement) are of run 9
(``make pictures``).

5 Checks
========

``make top-check`` holds the placed top to the floorplan targets, now with
R0 banks, the clock ports at the notch corner (within 5 um of it) and each
row's broadcast registers within the height of its west bank's message
pins. On the placements of runs 3 and 9 it passed all 32 targets. A copy
of either DEF with ``u_bank2`` turned to MX failed it, as it must:

::

    FAIL  orientation_u_bank2: MX, target R0
    FAIL  broadcast_row1: 1422 of 1422 registers away from the message pins of u_bank2
    30 passed, 2 failed

6 What is open
==============

* The bank's timing views are still those of the previous bank (132 x 160
  um), and its abstract is provisional (the bank's tree stage, before
  routing). The top must be run again on the routed bank's views.
* Detailed routing, the ECO stage and sign-off were not run.
* The clock insertion targets are missed (section 2), and the hold
  buffers rose from 15,230 to 19,574.
* 63 pins are over the 320 ps slew limit at global route: 20 port buffers
  of upper-row channel routes that left M7 through the strips, the rest
  mostly data pins of the upper row's broadcast registers. Keeping the M7
  ports off the strap tracks (run 7) did not bring the 20 routes back onto
  M7. The bottom strip holds all 5,124 channel port buffers, and a channel
  repeater that drives its port without a port buffer of its own would
  empty half of it. This was not tried.
* The io fields of the broadcast to the east banks miss by up to 147 ps
  and the io read path's gate enables by up to 105 ps.
* The IR estimate does not reproduce the sign-off figure, so the 2% share
  is unconfirmed (section 3).
* The overflow after the repair varies widely between runs (section 4);
  run 9 passes with 25 edges to spare.
* The bank's message band has since grown from y 1.5 .. 56.8 um to
  y 1.5 .. 74.1 um, and its channel pins are now interleaved. The flow of
  this commit, run on an abstract of that bank's tree stage outside the
  build (run 10), left 116 edges over at the first global route and 2,088
  after the repair, nearly all in the column between the lower row's
  broadcast registers (now up to y 82 um) and the notch corner, with 10,663
  + 5,019 hold buffers and clk_core's registers at 505 ps. The column's use
  needs another look before the top follows that band.
