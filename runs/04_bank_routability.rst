.. ---------------------------------------------------------------------------
.. 04_bank_routability.rst : bank outline, pins and columns for routing
.. ---------------------------------------------------------------------------

=====================================
04 Bank routability at global route
=====================================

1 Cause
=======

The first bank to reach global route (121.4 x 148.0 um, sized at 63% of the
synthesized area) asked for 72.6% of all M2 to M6 tracks:

::

    [WARNING GRT-9012] 81% of the die asks for more than detailed routing
    can fill, up to 267% near (74.1, 86.6) um. ... 4925 gcell edges short
    of free tracks

Three things added up. Scan flops, repair, the tree and hold buffers took
the cells from 5,080 to 7,180 um2 (79% of the core). The register file
columns block M1 to M4 over 56% of the bank's width, and the broadcast and
returns (1,566 wires, west edge to east edge) crossed them in the upper half
on M6 alone. The two short header columns stood in the middle, so the logic
above them sat in a pocket walled in by the tall columns on both sides.

2 Fixes, run by run
===================

Each run changed what the one before showed, and was judged at global
route. The runs are listed below; "edges" counts the gcell edges over the
adjusted capacity in the router's report, before and after the repair on
global routes.

=== ================================================ ======== ============ ================
Run Change                                           Demand   Edges        Setup WNS / TNS
=== ================================================ ======== ============ ================
1   first outline, pins in the upper half            72.6%    4,925 short  -428 ps / -477 ns
2   pins over the whole edge height                  75.4%    12,955 short not judged
3   outline 132.2 x 159.9 um (63% of placed area)    57.5%    121 / 991    -389 ps / -104 ns
4   columns down to 5.4 um, pins in the band above   51.9%    233 tr / 110 -210 ps / -40 ns
5   M4 to M6 keep 5% of tracks back, not 10%         49.9%    122 / 108    not kept
6   short header columns at the outer edges          48.9%    72 / 67      -210 ps / -44 ns
7   soft blockages over the three channel mouths     48.9%    37 / 22      -191 ps / -16 ns
8   full route again after repair, not incremental   49.0%    37 / 37      not kept
9   as 7, 100 rounds against overflow                48.9%    38 / 22      -191 ps / -16 ns
=== ================================================ ======== ============ ================

Spreading the pins (run 2) made it worse: the broadcast then crossed every
column on M6 and its wires to the capture registers grew. The larger outline
(run 3) is the specification's own 132 x 160 um, sized on the placed area
(budget notes, section 2.1). With the columns low, the broadcast runs in a
band of 50 um above them, where M2, M4 and M6 are all free (run 4). What was
left sat in two columns of gcells at the pocket's walls (x 40 to 50 and 80
to 90 um, y 100 to 135 um), and moving the short columns out removed the
pocket (run 6). The last edges sat at the mouths of the channels between
the pairs, which the global placer no longer fills (run 7).

3 What failed or is unchecked
=============================

Every run from 4 on left a few dozen edges one track over the adjusted
capacity, each reported with free tracks left (GRT-9010), and no edge short
of tracks. Neither a full route after the repair (run 8) nor twice the
rounds (run 9) removed them. The stage therefore accepts up to 30 such
edges in the bank (``grt_reserve_edges``) and none at the top, and the
detailed route decides; run record 05 shows it closing. Run 1 stopped on a
script error after its route, so its final count is missing.

Setup at global route was dominated by ten clock gate enables fed from
``ch_ready`` through logic (-191 ps), which the budget notes rule out
(section 1.2) and which is for the RTL. The RTL of 16:52 moved ``ch_ready``
to the selects of about 1,300 output registers instead; that path now
misses by 66 ps after routing (run record 06).
