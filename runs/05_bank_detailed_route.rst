.. ---------------------------------------------------------------------------
.. 05_bank_detailed_route.rst : register file pin access in detailed routing
.. ---------------------------------------------------------------------------

=======================================
05 Bank detailed route at the pin edges
=======================================

1 Cause
=======

The first detailed routes of the bank stopped with several hundred to a few
thousand violations, nearly all on M4 at the pin edges of some register
file columns and none elsewhere:

::

    [WARNING DRT-9910] 851 violations are left after 6 rounds; this layout
    does not close.
    [INFO DRT-9984] Why: the count no longer falls. Cure: move what is fixed
    at the places above (obstructions, straps, pins), or give the pins there
    room.

    violation type: Short
        srcs: net:_11659_ net:VSS
        bbox = (25.2560, 7.2600) - (25.2730, 7.2840) on Layer M4

At the failing edges the router reached each pin (an M4 square of 24 nm at
the macro's edge) by a via from the M5 track that runs through it, and the
M4 patch that the via needs reached into the macro to its VSS and VDD bars,
48 nm from the edge. At the clean edges the pins were reached by plain M4
wires from the channel. Which edges failed followed neither the orientation,
the lane, the channel nor the halo, but the place of the pins within the M5
pitch. Measured as the fraction of the pitch by which the west edge of the
pins lies east of an M5 track, the sixteen column edges of two layouts were:

=================== ============================ =========================
Columns             Clean                        Failing
=================== ============================ =========================
R0 (pins west)      0.25, 0.375, 0.375, 0.42     0.50, 0.58, 0.75, 0.92
MY (pins east)      0.21, 0.21, 0.33, 0.42, 0.92 0.08, 0.58, 0.75
=================== ============================ =========================

2 Fix
=====

Each pair of columns is shifted by under half an M5 pitch so that its R0
column's pins lie at 0.38 of the pitch; the MY column abuts it and comes to
0.21. The columns stand back to back as before, with the short header
columns in the middle, and keep their halo of 1.08 um. A first try moved
each column on its own, which left 8 nm between the two columns of a pair,
and the router counted 114 spacing faults between their obstructions.

The runs are listed below (all after global routes with at most 30 edges in
the reserve, run record 04).

=== ============================================= ========== ============
Run Layout                                        Edges      Violations
=== ============================================= ========== ============
10  short columns at the outer edges              22         622
11  short columns in the middle                   8          851
12  columns face to face, backs at the core edges 27         3,963
13  as 12, R0 columns one M4 track higher         8          3,818
14  as 11, new RTL, halo 2.16 um                  14         1,003
15  as 14, halo 1.08 um, each column on the phase 21         120
16  as 15, pairs abutting on the phase            8          0
=== ============================================= ========== ============

Run 16 routed clean in 72 s:

::

    [INFO DRT-0199]   Number of violations = 0.
    router violations: 0

3 What is unchecked
===================

The rule rests on sixteen edges of one macro, and the MY column at 0.92 that
was clean stood at the core's edge with its logic beside it. The other
runs that changed layouts (12 to 14) are not kept. The top's io buffer
register files have not been placed by this rule yet.
