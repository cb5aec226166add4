.. --------------------------------------------------------------------------
   16_bank_fixes_and_top_route.rst : run record 16
.. --------------------------------------------------------------------------

===================================================================
Run record 16: the bank's sign-off fixes and the top's router calls
===================================================================

Flows of working trees on ``77b1dc6`` with the changes named in each
section, run in stages: the bank at 6 threads, the top at 8. The reset
bypass (section 1) landed as ``e280a09``, the port buffers (section 2) as
``08ac08f`` and the row channel's M7 share with the router calls' changes
(sections 5 and 6) as ``00e0a96``; the register files' own straps
(section 3) did not. The hand-off figures of the integration notes come
from the flow of ``77b1dc6``, before these commits.

1 Reset crossings
=================

The bank's sign-off of ``06562f9`` reported 630 reset crossings with no
entry, from ``rst_link_n`` and ``rst_core_n`` to registers of both clocks.
Synthesis had merged each reset synchronizer's test bypass
(``test_mode ? rst_in_n : stage2``) with the reset gating after it into
OA222 gates, for example
``(~test_mode | rst_core_n) & (test_mode | stage2) & (rst_core_n | stage2)``.
The third term is redundant, but it keeps an arc from the port that case
analysis on ``test_mode = 0`` does not cut, so the port's reset reached
every register that the synchronizer resets (design review row RV3).

The bypass now passes the port through a gate of its own,
the kit's AND2x2 with ``test_mode``, whose output case analysis holds at 0
in the functional mode; the selection is ``bypass | (stage2 & ~test_mode)``.
The bank's full sign-off on that tree (section 4) passes its crossings
check.

2 Port buffers
==============

The same sign-off found ``msg_in_chunk_word[655]`` driving a pass-through
buffer and a register directly: setup repair on the placement had taken
its port buffer out (in the first trial of this record it removed 2,138
buffers). The bank of ``f2c75aa`` had the same fault at
``msg_in_chunk_word[20]`` (read off its final DEF). Now, after each setup
repair (placement repair, tree,
global route and every ECO round) an input port whose net reaches more than
one cell, or a cell other than a buffer or inverter, gets a buffer again.
The first trial's placement repair put 2 back; on the tree of section 4 no
stage found one to mend, and the sign-off's port buffer item passes.

3 IR drop: three attempts
=========================

The bank's static drop was 1.049% on VDD and 1.009% on VSS (limit 1%) at
the register file ``g_chunk_lane[0].u_lane.g_macro[7]``, 8.36 um wide,
which had two VDD straps and one VSS strap of the core's M5 grid (5.4 um
apart) over its M4 supply bars. The worst standard cell read 0.90%. Each
attempt gave the register files M5 straps of their own grid, connected to
the M4 bars and to the M6 straps. The drop is from ``signoff run --only ir``
on each flow.

=============================== ============ ============== ===============
Register files' own M5 straps   GRT overflow setup (route,  IR drop VDD /
                                 / setup      final)         VSS
=============================== ============ ============== ===============
none (kept)                     20 / +5.1    -2.4, +2.7     1.049% / 1.009%
2.7 um apart, grid halo 0       20 / -5.7    -48.6, -97.4   0.924% / 0.940%
4.0 um apart, grid halo 0       125 edges    not routed     not run
2.7 um apart, cells' halo       13 / -10.9   -18.7, +9.5    0.790% / 1.090%
=============================== ============ ============== ===============

Without a halo the core's M5 straps ran up to the register files' west
edges, where their pins are. With 2.7 um the router then took nets round
the columns: a 2-pin net of 19 um between the columns came out at 149 um,
from (63.8, 67.9) down to y 19 um and back, and five nets of the route
were over three times their box (two with the core's grid alone). Its ECO repaired
235 ends in the first round and resized 2,000 cells in the second, whose
new routes left ``msg_out_chunk_word[1064]`` at -97.4 ps. With 4.0 um
(two straps of each supply over every register file) global routing left
125 edges over, at the register files' west edges (x 49.6 to 50.2 um).
With the cells' halo kept, the straps stop 1.08 um inside each register
file, VDD passes, and VSS reads 1.090% at ``clkbuf_leaf_101_clk_core``
(89.0, 154.4 um) by the north edge; the power grid stage also warned of
one row's VSS rail beside ``g_hdr_lane[1].u_lane.g_macro[1]`` with no via
up over two strap pitches. The first row, the core's grid alone, is the
one kept, and the drop stays a listed miss with its figures.

4 Bank sign-off
===============

``signoff run signoff/rx_bank.toml`` on the bank of sections 1 to 3 (the
core's grid alone, with the crossings and port buffer rows taken out of
the pending list): **SIGNOFF OPEN**, 26 checks passed, open on IR drop and
the die-area goal, nothing failed. The same bank, rebuilt from synthesis in
a second build folder, gave a final DEF equal to the first, and so did the
flow of ``00e0a96`` at 8 threads (section 6): the bank that the
repository builds is the one signed off here.

=============================== =============================================
Item                            Figure
=============================== =============================================
setup, SS                       +14.8 ps func (``ch_ready`` to the output
                                select), +326.6 ps shift
hold, FF                        +8.9 ps, both modes
port skew, SS                   clk_core 16.0 ps, clk_link 10.5 ps
power, TT                       197.9 mW
coverage                        lines 100%, branches 100%
mutants                         26 of 30 (86.7%), control 18 of 20 (90%)
crossings                       passes (was 630 unlisted)
port buffers                    passes (was 1 port)
IR drop                         VDD 1.049%, VSS 1.009% (open)
die area                        20,336 um2 against 18,650 (open)
=============================== =============================================

A new survivor, ``test_mode`` stuck at 0 in ``~test_mode`` of the reset
synchronizer, is equivalent by reasoning: with ``test_mode`` at 1 and the
port low, the port also resets ``stage2``, so both forms give 0; with the
port high both give 1. The sign-off did not prove it, and it stays listed.

5 Top: detailed route on the fixed bank
=======================================

Each run started from the global route of the top synthesized against the
bank of section 4 (16 edges over, setup -180.7 ps at global route, for the
first three; the fourth changed the global route).

======================================== ============= ======================
Change                                   router calls  result
======================================== ============= ======================
flow of ``77b1dc6``                      870, 1,799    stopped in call 3 at
                                                       12,651 (M7 shorts)
knots routed globally with the stage's   802, then     stopped in call 2 at
layer and region adjustments             13,000        11,632 M7 shorts
above 100 violations, the next call      869, 1,800    stopped in call 2
goes on from the wires
M7 share 0.05 (13 edges over, -168.1 ps) 1,439, 1,096  stopped in call 2
and only nets named 10 times reopened
======================================== ============= ======================

Between calls the flow of ``77b1dc6`` takes the wires off every net that a
violation names (947 nets after the first call) and routes them globally
again. That reroute ran without the stage's adjustments and left 4,950
tracks over; with them it left 2,314, and either way the next call began
near 35,000 violations.

The violations that stay are few nets. In the third run's second call, at
1,747 violations, 1,574 were M7 shorts of seven channel routes stacked
along three whole tracks over the lower banks (x 367.7, 375.1 and
466.0 um); in the fourth run's second call, at 1,096, 949 were shorts of
three pairs (x 266.1, 394.8 and 454.8 um, 315 reports a net). In each pair one net has
its port on that track; the other was sent there by global routing.
``ch2_chunk[108]``, whose bank pin stands at x 276 um and whose port at
275.664 um, was routed west on M6 along the row channel to the column at
x 265.62 um, down it on M7, and back east on M6 at y 3.4 um. Its own column
held 7 to 8 M7 routes in the row channel (y 166 to 171 um), against about
8 tracks, and 6 over the bank. Rerouted, it came back the same way, and the
detailed router laid it on its neighbour's track for the whole 160 um.

The upper-row channel routes drop to their repeaters in the row channel
and climb to M7 again there, and routes that shift sideways to their port
columns take short M7 hops in the channel besides: of the eight M7 routes
in the row channel at x 275.88 um, three were such hops.

6 Top: the row channel
======================

A fifth run, at 6 threads, added to the fourth a region adjustment of 0.3
on M7 over the row channel (from the lower west bank's west edge to the
die's east edge, between the rows' banks), so that the drops to the
repeaters and the hops take M5 there. Its global route left 34 edges over
(limit 60), setup -167.2 ps; the router left 1,150, 771 and then 0
violations in its first three calls, and the ECO, fill and GDS followed
with none. Final report (its own session): setup -187.3 ps, hold +1.3 ps,
0 antenna violations.

This run is at 6 threads, and CI runs the top at 8; at 8 threads the
router's third call gave 1,106, 1,187 and 1,039 in three runs of the flow
of ``77b1dc6``, so the counts are not repeatable past the second call. The
same settings at 8 threads, from synthesis in a clean build folder, left
1,079, 653 and 0 violations, and its ECO routed with none; its global
route equalled the 6-thread run's (34 edges, -167.2 ps), and its final
report read setup -185.8 ps and hold +1.2 ps. That flow is ``00e0a96``.
