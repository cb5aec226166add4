.. ---------------------------------------------------------------------------
.. 12_bank_floorplan.rst : bank at 63% with a south logic band
.. ---------------------------------------------------------------------------

=========================================
12 Bank floorplan with a south logic band
=========================================

1 Floorplan
===========

The bank is sized at 63% starting utilization of its synthesized area
(5,099 um2 of cells and 22 register files of 281 um2), and every bank is
placed R0 at the top. The register files hang from the core's north edge
in eight columns of back-to-back pairs, with their pins towards the five
logic channels, and the logic band runs under them along the south edge.
The pin-phase rule of run record 05 holds for every pair. The clock pins
are M6 area pins in the middle channel, between two pairs of M6 straps,
and the top reaches them from M7.

The outline and pins are listed below (bank coordinates).

=========================== ===========================================================
Item                        Value
=========================== ===========================================================
die                         123.120 x 150.144 um (18,486 um2)
core                        120.960 x 147.960 um, margin 1.08 um
starting utilization        63.0% (17,897 um2 of rows)
register file columns       y 48.204 to 149.004 um, header columns from 81.804 um
header columns              third and sixth from the west
logic channels              five of 10.82 um
``msg_in_*``, ``ret_out_*`` west, y 1.548 to 74.096 um, M4 and M6 below 47 um, M6 above
``msg_out_*``, ``ret_in_*`` east, the same heights and layers pin for pin
``ch_*``                    south, x 2.664 to 120.438 um, M3 and M5
resets, scan, ``cfg_*``     north, x 44.448 to 61.800 um, M5
``clk_link``                M6, (58.536, 74.528) to (60.264, 74.784) um
``clk_core``                M6, (62.856, 74.528) to (64.584, 74.784) um
supply pins                 M6 straps, 0.288 um wide, pitch 5.4 um
=========================== ===========================================================

The chunk bus leaves in beat pairs: ``ch_chunk[i]`` and ``ch_chunk[i+512]``
stand side by side, because both select between the same bit of the two
chunk lanes. The header and control bits stand in the middle of the edge.
Side pins never sit on an M6 strap's track. The placed bank of run 16 is
shown in ``doc/images/rx_bank_placed.png``.

2 Routability at global route
=============================

Each run went from the floorplan to global route with the flow of commit
``1ff8274`` and the netlist it was seeded with, and was judged there. The
maps are drawn by ``flow/bank_congestion.py`` from the router's report on
the global route's DEF and scaled down by ``flow/shrink_image.py``. The
runs are listed below. Edges count the gcell edges over the adjusted
capacity before and after the repair on global routes, overflow the
router's total before repair (in tracks), and timing is read after the
repair (setup at SS, hold at FF).

=== ============================================== ============= ======== ========================== =========
Run Change                                         Edges         Overflow Setup WNS / TNS            Hold (ps)
=== ============================================== ============= ======== ========================== =========
1   as planned, ``ch_*`` in bit order              8,533/10,176  13,617   -356.8 ps / -130.8 ns      -4.9
2   as 1, side pins up to 100 um, M6 above 48 um   8,295/8,568   11,131   -317.2 ps / -80.2 ns       -29.6
3   as 2, ``ch_*`` in beat pairs                   2,918/5,148   3,392    -305.0 ps / -72.4 ns       0.8
4   as 1, ``ch_*`` in beat pairs                   885/717       1,140    -196.1 ps / -47.3 ns       -23.0
5   as 3, header columns third and sixth           357/528       363      -195.8 ps / -71.8 ns       1.0
6   as 4, header columns third and sixth           1,470/2,045   1,778    -204.0 ps / -66.9 ns       1.2
7   as 4, write clocks one tree level earlier      stopped after the tree (section 4)
8   as 4, side pins up to 74 um, M6 above 44 um    1,133/1,241   1,495    -125.5 ps / -26.3 ns       0.6
9   as 4, channels by the files facing them        1,721/1,571   2,182    -198.5 ps / -31.1 ns       1.7
10  as 4, inner channels 12.2 um, middle 8.1 um    2,553/3,557   3,210    -165.7 ps / -43.9 ns       2.9
11  as 4, outer channels 12.3 um, middle 8.0 um    1,739/1,816   2,109    -182.3 ps / -68.8 ns       0.5
13  as 8, header columns third and sixth           443/470       456      -194.7 ps / -61.2 ns       1.6
16  as 13, M4 and M6 up to 47 um                   564/430       602      -153.4 ps / -39.2 ns       1.2
=== ============================================== ============= ======== ========================== =========

2.1 Attempt 1, the plan (run 1)
-------------------------------

The first layout overflowed everywhere in the band
(``doc/images/rx_bank_congestion_first.png``):

::

    [WARNING GRT-9012] 67% of the die asks for more than detailed routing
    can fill, up to 186% near (44.5, 49.0) um. With 46628 tracks over 115%
    and 1637 gcell edges short of free tracks ...

The worst edges were the output stage's nets (``u_read.u_out.fill_data``)
at the south edge. Every chunk output bit selects between the same bit of
lane 0 (the western columns) and lane 1 (the eastern ones), and in bit order
the two beats of a bit stood 47 um apart. Each output register therefore
drew both lane bits across half the band, on top of the broadcast, which
takes most of the band's M4 and M6 tracks.

2.2 Attempt 2, beat pairs on the south edge (run 4)
---------------------------------------------------

With both beats of a bit side by side, and the header and control bits in
the middle, the edges fell from 8,533 to 885, and the overflow from 13,617
to 1,140 tracks (``doc/images/rx_bank_congestion_beats.png``). Raising the
side pins to 100 um alone (run 2) had gained little. What was left sat at
the top of the band beside the first pair, where side pins climb past the
column bottoms, and over the third column, whose wires from the ground
under the two short header columns cross it to the lanes.

2.3 Attempt 3, header columns and side pins (runs 13 and 16)
------------------------------------------------------------

The short header columns moved from the middle pair to the third and
sixth places, so that no pocket is walled in by tall columns, and the side
pins beside the columns moved to M6, which crosses them, with the band up
to 74 um (the south half). Either change alone made run 4 worse (runs 6
and 8), and together they gave 443 edges before the repair and 470 after
(run 13). With M4 and M6 up to the top of the band and M6 alone above it
(run 16), the repair left 430 edges and setup improved to -153 ps, the best
figures, with no edge short of free tracks
(``doc/images/rx_bank_congestion.png``):

::

    [WARNING GRT-9012] 62% of the die asks for more than detailed routing
    can fill, up to 139% near (67.3, 74.1) um. With 13641 tracks over 115%
    and 0 gcell edges short of free tracks (0.4 tracks a crowded gcell),
    most such dies close.

The timing of run 16 at each stage is listed below (setup at SS, hold at FF).

=============================== ============ ============ ============
Stage                           Setup WNS    Setup TNS    Hold WNS
=============================== ============ ============ ============
detailed placement              -41.6 ps     -0.42 ns     17.5 ps
placement repair                -4.8 ps      -0.02 ns     21.1 ps
clock tree and its repair       -94.5 ps     -2.09 ns     1.0 ps
global route, before repair     -365.9 ps    -31.6 ns     -34.9 ps
global route, after repair      -153.4 ps    -39.2 ns     1.2 ps
=============================== ============ ============ ============

After the tree the worst path is ``ch_ready`` into the output clock gate
enables (run record 04). On the global routes the pass-through outputs miss
by up to 153 ps (``ret_out_free_chunk[5]``, ``msg_out_io_head_snap[32]``),
where the congested routes take lower layers and detours.

The last edges lie over the two tall columns beside the middle channel,
from 50 to 82 um, where the side pins' M6 wires cross them beside the
lanes' own, and along two pairs of M5 straps in the band. Channel widths other than equal (runs 9 to
11) moved the crowding to the channels that lost width. Side pins up to
100 um with the header columns moved (run 5) gave 357 edges, but put the
pins in the north half.

3 Growth from synthesis to the tree
===================================

The standard cell area by cause is listed below, from
``flow/cell_growth.tcl`` on each stage of run 16 as repeated in the working
tree. Cells that synthesis made count at their synthesized size; the
change of master of a flop to its scan twin counts as scan, any other as
resizing, and new cells count by the step that made them.

================================ ========== ========== ========== ========== ========== ==========
Cause (um2)                      Synthesis  Floorplan  Scan       Placement  Repair     Tree
================================ ========== ========== ========== ========== ========== ==========
synthesized cells                5,099.2    5,099.2    5,099.2    5,099.2    5,099.2    5,099.2
scan flops for plain flops                             782.4      787.3      790.0      793.5
resizing                                                          56.4       57.6       91.1
synthesized cells removed                              -0.3       -3.5       -70.1      -91.9
port buffers                                                      359.6      371.8      427.4
repair buffers                                                    270.1      361.5      435.8
clock tree                                                                              142.1
hold buffers                                                                            282.3
tie cells                                                         64.6       64.6       64.6
taps                                        130.2      130.2      130.2      130.2      130.2
total                            5,099.2    5,229.4    6,011.4    6,764.1    6,804.8    7,374.2
with the register files, of core 63.0%      63.7%      68.1%      72.3%      72.6%      75.7%
================================ ========== ========== ========== ========== ========== ==========

Scan flops (794 um2) are the largest cause. The port buffers stand at
every switching port, as sign-off wants. The repair buffers are mostly the
broadcast's pass-through and the output stage's long nets: the beat pairs
took them from 564 um2 (run 1) to 489 um2 (run 4). The hold buffers serve
the register files, whose view asks 50 ps of hold at every input at every
corner, and nearly every write data pin takes one or two. The tie cells
are the register files' tied inputs, one tie cell for each pin.

4 Clock tree
============

The tree grows from the two area pins in the middle channel, with 685
buffers, and hold repair after it put in 3,597 buffers. The latencies of
run 16 as repeated are listed below, at the register clock pins on port
paths, the other registers and the register files, as the tree stage
reports them (spread is the latest less the earliest arrival).

========== ============== ======= ============ ============ ============ ============
Clock      Registers      Count   SS mean (ps) SS spread    FF mean (ps) FF spread
========== ============== ======= ============ ============ ============ ============
clk_link   on port paths  3,353   160.7        11.2         82.2         11.2
clk_link   other          193     161.1        11.0         82.9         11.1
clk_link   register files 22      166.7        11.8         86.4         8.3
clk_core   on port paths  7,459   216.3        23.0         109.9        16.8
clk_core   other          230     216.3        21.9         109.9        16.3
clk_core   register files 22      220.7        9.7          113.3        13.9
========== ============== ======= ============ ============ ============ ============

Run 7 moved each register file's write clock pin from its leaf net to the
net ahead of its leaf buffer, to clock the files earlier against their
50 ps of hold. The added loads slowed the nets above, the registers'
spread on ``clk_link`` rose from 12.6 to 89.3 ps, and hold repair still
put in 2,948 buffers (2,978 before). The move was taken out.

5 What failed or is unchecked
=============================

The bank does not route at 63%: the best layout (run 16) leaves 430 gcell
edges over the adjusted capacity against the 60 that the stage accepts,
and setup misses by 153 ps at global route on the pass-through outputs.
Detailed routing was therefore not run, nor any later stage. The side pins
now reach 74 um, above the 56.8 um first given to the top.

All runs used today's netlist: the two-register output stage, the reset
bypass and the scan muxes ahead of the asynchronous flops (about 470 small
cells) will add area. The overflow counts come from the router's report
only. Runs 4, 13 and 16 were repeated in the working tree with identical
figures.
